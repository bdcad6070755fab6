# ----------------------------------------------------------------------------
# yushan_est_1_6.faults.toml
# Faults planted to show the own checks failing on release 1.6
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drop-in abstract
# ----------------------------------------------------------------------------

# One pin of release 1.6's LEF one track away from release 1.5's
[[fault]]
name    = "r16_pin_moved"
build   = "python3 tests/faults/pin_moved.py build/yushan_est_1_6/views/yushan_est.lef"
command = "make THREADS=1 r16_lef"
says    = "LEF FAIL"
needs   = ["build/yushan_est_1_6/views/yushan_est.lef"]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# The residual SRAM's clock pin past its gate: the tree stage stops
[[fault]]
name    = "r16_gate_bypassed_placed"
build   = "env BUILD_DIR=build/yushan_est_1_6 FAULT_STAGE=6_place tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=4 -o build/yushan_est_1_6/6_place.odb build/yushan_est_1_6/7_cts.odb"
says    = "is not driven by a clock gate of its own"
needs   = ["build/yushan_est_1_6/6_place.odb"]

# The same on the routed database: the own gate check fails
[[fault]]
name    = "r16_gate_bypassed_routed"
build   = "env BUILD_DIR=build/yushan_est_1_6 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/sram_gate_bypassed.tcl"
command = "make THREADS=1 r16_sram_gates"
says    = "clock pin not driven by its own gate"
needs   = ["build/yushan_est_1_6/9_final.odb"]

# ----------------------------------------------------------------------------
# Bench and assertions
# ----------------------------------------------------------------------------

# The estimate stream takes read data one cycle late: with the gated SRAMs
# only the timed SRAM model turns that data unknown
[[fault]]
name    = "r16_est_read_late"
build   = "tests/faults/patch_source.sh build/yushan_est_1_6/src tests/faults/est_read_late.patch"
command = "make THREADS=1 r16_sim R16_TEST=short"
says    = "BENCH FAIL"
needs   = ["build/yushan_est_1_6/src/applied"]

# Image compensation's gate closes a cycle early
[[fault]]
name    = "r16_image_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_6/src tests/faults/image_gate_closed.patch"
command = "make THREADS=1 r16_sim R16_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_6/src/applied"]

# Every update holds the next pass until it ends, as in release 1.5
[[fault]]
name    = "r16_pass_wait"
build   = "tests/faults/patch_source.sh build/yushan_est_1_6/src tests/faults/pass_wait.patch"
command = "make THREADS=1 r16_pass_time"
says    = "expected 7783 (7783 per further user)"
needs   = ["build/yushan_est_1_6/src/applied"]

# The update unit's gate closes a cycle early
[[fault]]
name    = "r16_update_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_6/src tests/faults/update_gate_closed.patch"
command = "make THREADS=1 r16_sim R16_TEST=short"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_6/src/applied"]

# The estimate stream's gate closes a cycle early, which shows only where the
# last word waits in a skid register
[[fault]]
name    = "r16_stream_gate_closed"
build   = "tests/faults/patch_source.sh build/yushan_est_1_6/src tests/faults/stream_gate_closed.patch"
command = "make THREADS=1 r16_sim R16_TEST=backpressure"
says    = "a_gate_open"
needs   = ["build/yushan_est_1_6/src/applied"]

# ----------------------------------------------------------------------------
# Gated groups
# ----------------------------------------------------------------------------

# Image compensation's gate clocked from the tree's leaf beside it, as the
# tree builder hangs it: its group falls out of the window
[[fault]]
name    = "r16_group_late"
build   = "env BUILD_DIR=build/yushan_est_1_6 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/unit_gate_rehung.tcl"
command = "make THREADS=1 r16_groups"
says    = "GROUPS FAIL"
needs   = ["build/yushan_est_1_6/9_final.odb"]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# A thousand more buffers named as the hold repair names its own, ahead of
# the data pins of as many flip-flops
[[fault]]
name    = "r16_hold_buffers_over"
build   = "env BUILD_DIR=build/yushan_est_1_6 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/hold_buffers_added.tcl"
command = "make THREADS=1 r16_hold_buffers"
says    = "HOLD BUFFERS FAIL"
needs   = ["build/yushan_est_1_6/9_final.odb"]

# One hold buffer turned into an inverter: the check finds a cell of no
# known cause
[[fault]]
name    = "r16_hold_buffer_inverted"
build   = "env BUILD_DIR=build/yushan_est_1_6 FAULT_STAGE=9_final tools/edit_database.sh tests/faults/hold_buffer_inverted.tcl"
command = "make THREADS=1 r16_hold_buffers"
says    = "of no known cause"
needs   = ["build/yushan_est_1_6/9_final.odb"]
