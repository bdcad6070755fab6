# ----------------------------------------------------------------------------
# yushan_est_1_3.faults.toml
# Faults planted to show the own checks failing on release 1.3
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drop-in abstract
# ----------------------------------------------------------------------------

# One pin of release 1.3's LEF one track away from the grade's
[[fault]]
name    = "r13_pin_moved"
build   = "python3 tests/faults/pin_moved.py build/yushan_est_1_3/views/yushan_est.lef"
command = "make THREADS=1 r13_lef"
says    = "LEF FAIL"
needs   = ["build/yushan_est_1_3/views/yushan_est.lef"]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The residual SRAM's clock pin past its gate: the tree stage stops
[[fault]]
name    = "r13_gate_bypassed_placed"
build   = "env BUILD_DIR=build/yushan_est_1_3 FAULT_STAGE=6_place tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=4 -o build/yushan_est_1_3/6_place.odb build/yushan_est_1_3/7_cts.odb"
says    = "is not driven by a clock gate of its own"
needs   = ["build/yushan_est_1_3/6_place.odb"]

# The same on the routed database: the own gate check fails
[[fault]]
name    = "r13_gate_bypassed_routed"
build   = "env BUILD_DIR=build/yushan_est_1_3 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=1 r13_sram_gates"
says    = "clock pin not driven by its own gate"
needs   = ["build/yushan_est_1_3/9_final.odb"]

# ----------------------------------------------------------------------------
# Bench and assertions
# ----------------------------------------------------------------------------

# The estimate stream takes read data one cycle late: with the gated SRAMs
# only the timed SRAM model turns that data unknown
[[fault]]
name    = "r13_est_read_late"
build   = "tests/faults/patch_source.sh build/yushan_est_1_3/src tests/faults/est_read_late.patch"
command = "make THREADS=1 r13_sim R13_TEST=short"
says    = "BENCH FAIL"
needs   = ["build/yushan_est_1_3/src/applied"]

# Image compensation's gate closes a cycle early
[[fault]]
name    = "r13_image_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_3/src tests/faults/image_gate_closed.patch"
command = "make THREADS=1 r13_sim R13_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_3/src/applied"]

# The update unit's gate closes a cycle early
[[fault]]
name    = "r13_update_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_3/src tests/faults/update_gate_closed.patch"
command = "make THREADS=1 r13_sim R13_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_3/src/applied"]

# The estimate stream's gate closes a cycle early, which shows only where the
# last word waits in a skid register
[[fault]]
name    = "r13_stream_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_3/src tests/faults/stream_gate_closed.patch"
command = "make THREADS=1 r13_sim R13_TEST=backpressure"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_3/src/applied"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Release 1.3's tables with the grade's SRAM table in place of its own: no
# SRAM clock is gated. The check passes on release 1.3's own tables, which
# sign-off runs first.
[[fault]]
name    = "r13_power_ungated"
build   = "cp tests/faults/power_grade/workload/tables/srams.tsv tests/faults/power_1_3/workload/tables/srams.tsv"
command = "python3 flow/power_check.py --release-workload tests/faults/power_1_3/workload --release-gaps tests/faults/power_1_3/gaps --grade-gaps tests/faults/power_grade/gaps"
says    = "POWER CHECK FAIL"
