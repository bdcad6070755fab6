# ----------------------------------------------------------------------------
# yushan_est_1_4.faults.toml
# Faults planted to show the own checks failing on release 1.4
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drop-in abstract
# ----------------------------------------------------------------------------

# One pin of release 1.4's LEF one track away from release 1.3's
[[fault]]
name    = "r14_pin_moved"
build   = "python3 tests/faults/pin_moved.py build/yushan_est_1_4/views/yushan_est.lef"
command = "make THREADS=1 r14_lef"
says    = "LEF FAIL"
needs   = ["build/yushan_est_1_4/views/yushan_est.lef"]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The residual SRAM's clock pin past its gate: the tree stage stops
[[fault]]
name    = "r14_gate_bypassed_placed"
build   = "env BUILD_DIR=build/yushan_est_1_4 FAULT_STAGE=6_place tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=4 -o build/yushan_est_1_4/6_place.odb build/yushan_est_1_4/7_cts.odb"
says    = "is not driven by a clock gate of its own"
needs   = ["build/yushan_est_1_4/6_place.odb"]

# The same on the routed database: the own gate check fails
[[fault]]
name    = "r14_gate_bypassed_routed"
build   = "env BUILD_DIR=build/yushan_est_1_4 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=1 r14_sram_gates"
says    = "clock pin not driven by its own gate"
needs   = ["build/yushan_est_1_4/9_final.odb"]

# ----------------------------------------------------------------------------
# Bench and assertions
# ----------------------------------------------------------------------------

# The estimate stream takes read data one cycle late: with the gated SRAMs
# only the timed SRAM model turns that data unknown
[[fault]]
name    = "r14_est_read_late"
build   = "tests/faults/patch_source.sh build/yushan_est_1_4/src tests/faults/est_read_late.patch"
command = "make THREADS=1 r14_sim R14_TEST=short"
says    = "BENCH FAIL"
needs   = ["build/yushan_est_1_4/src/applied"]

# Image compensation's gate closes a cycle early
[[fault]]
name    = "r14_image_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_4/src tests/faults/image_gate_closed.patch"
command = "make THREADS=1 r14_sim R14_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_4/src/applied"]

# The update unit's gate closes a cycle early
[[fault]]
name    = "r14_update_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_4/src tests/faults/update_gate_closed.patch"
command = "make THREADS=1 r14_sim R14_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_4/src/applied"]

# The estimate stream's gate closes a cycle early, which shows only where the
# last word waits in a skid register
[[fault]]
name    = "r14_stream_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_4/src tests/faults/stream_gate_closed.patch"
command = "make THREADS=1 r14_sim R14_TEST=backpressure"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_4/src/applied"]

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------

# Image compensation's gate clocked from the tree's leaf beside it, as the
# tree builder hangs it: its group falls out of the window
[[fault]]
name    = "r14_group_late"
build   = "env BUILD_DIR=build/yushan_est_1_4 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/unit_gate_rehung.tcl"
command = "make THREADS=1 r14_groups"
says    = "GROUPS FAIL"
needs   = ["build/yushan_est_1_4/9_final.odb"]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# A thousand more buffers named as the hold repair names its own, ahead of
# the data pins of as many flip-flops
[[fault]]
name    = "r14_hold_buffers_over"
build   = "env BUILD_DIR=build/yushan_est_1_4 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/hold_buffers_added.tcl"
command = "make THREADS=1 r14_hold_buffers"
says    = "HOLD BUFFERS FAIL"
needs   = ["build/yushan_est_1_4/9_final.odb"]

# One hold buffer turned into an inverter: the check finds a cell of no
# known cause
[[fault]]
name    = "r14_hold_buffer_inverted"
build   = "env BUILD_DIR=build/yushan_est_1_4 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/hold_buffer_inverted.tcl"
command = "make THREADS=1 r14_hold_buffers"
says    = "of no known cause"
needs   = ["build/yushan_est_1_4/9_final.odb"]

# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

# Release 1.4's unit table of a copy of the tables cut off in mid-line: the
# comparison stops
[[fault]]
name    = "r14_power_table_truncated"
build   = "cp tests/faults/power_tables/units_truncated.tsv tests/faults/power_tables/1_4/workload/workload/tables/units.tsv"
command = "python3 flow/power_tables.py --release-1-3 tests/faults/power_tables/1_3 --release-1-4 tests/faults/power_tables/1_4 --cases workload --output power_tables_fault.rst"
says    = "POWER TABLES FAIL"
