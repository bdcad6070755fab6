# ----------------------------------------------------------------------------
# yushan_est_1125.faults.toml
# Faults planted to show the own checks failing on the grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drop-in abstract
# ----------------------------------------------------------------------------

# One pin of the grade's LEF one track away from release 1.2's
[[fault]]
name    = "g_pin_moved"
build   = "python3 tests/faults/pin_moved.py build/yushan_est_1125/views/yushan_est.lef"
command = "make THREADS=1 grade_lef"
says    = "LEF FAIL"
needs   = ["build/yushan_est_1125/views/yushan_est.lef"]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The grade's synthesis without its own constraints reads release 1.0's
[[fault]]
name    = "g_synth_base_sdc"
patch   = "tools/faults/grade_synth_base_sdc.patch"
build   = "rm -f build/yushan_est_1125/stamps/grade_synth.md5"
command = "make THREADS=4 grade_synth"
says    = "grade synthesis did not read constraints/1125/func.sdc"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clk_axi's loads behind six delay cells: the tree stage stops
[[fault]]
name    = "g_axi_branch_late"
build   = "env BUILD_DIR=build/yushan_est_1125 FAULT_STAGE=6_place tools/edit_database.sh tests/faults/axi_branch_late.tcl"
command = "make THREADS=4 -o build/yushan_est_1125/6_place.odb build/yushan_est_1125/7_cts.odb"
says    = "more than 30 ps"
needs   = ["build/yushan_est_1125/6_place.odb"]
