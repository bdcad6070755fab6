# ----------------------------------------------------------------------------
# yushan_est_1_2.faults.toml
# Faults planted to show the own checks failing on release 1.2
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

[[fault]]
name    = "base_1_1_changed"
build   = "python3 tests/faults/base_changed.py build/yushan_est_eco/13_final.def"
command = "make -o build/yushan_est_eco/13_final.odb THREADS=1 r12_base"
says    = "Release 1.2 stopped"
needs   = ["build/yushan_est_eco/13_final.odb", "build/yushan_est_eco/13_final.def", "build/yushan_est_eco/13_final.v",
           "build/yushan_est_eco/final/yushan_est.spef", "build/yushan_est_eco/final/yushan_est.v",
           "build/yushan_est_eco/reports/12_spares.tsv", "build/yushan_est_eco/scan_chains.tsv"]

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The bench expects release 1.2's ID, in the first access after rst_n too
[[fault]]
name  = "id_release_1_1"
build = "python3 tests/faults/id_release_1_1.py build/yushan_est_1_2/src/rtl/axi_regs.sv"
fails = "bench"

# ----------------------------------------------------------------------------
# Floorplan and scan targets, with fill in place
# ----------------------------------------------------------------------------

[[fault]]
name    = "r12_die_widened"
build   = "env BUILD_DIR=build/yushan_est_1_2 FAULT_STAGE=14_metal tools/edit_database.sh tests/faults/die_widened.tcl"
command = "make THREADS=1 r12_check"
says    = "FAIL  outline"
needs   = ["build/yushan_est_1_2/14_metal.odb", "build/yushan_est_1_2/scan_chains.tsv"]

[[fault]]
name    = "r12_scan_link_skip"
build   = "env BUILD_DIR=build/yushan_est_1_2 FAULT_STAGE=14_metal tools/edit_database.sh tests/faults/scan_link_skip.tcl"
command = "make THREADS=1 r12_check"
says    = "SI not on the chain"
needs   = ["build/yushan_est_1_2/14_metal.odb", "build/yushan_est_1_2/scan_chains.tsv"]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

[[fault]]
name    = "r12_spef_heavy"
build   = "python3 tests/faults/spef_heavy.py build/yushan_est_1_2"
command = "make THREADS=1 r12_stage_slack"
says    = "FAIL stage_slack"
needs   = ["build/yushan_est_1_2/14_metal.odb", "build/yushan_est_1_2/final/yushan_est.spef"]

[[fault]]
name    = "r12_slvt_flood"
build   = "env BUILD_DIR=build/yushan_est_1_2 FAULT_STAGE=14_metal tools/edit_database.sh tests/faults/slvt_flood.tcl"
command = "make THREADS=1 r12_slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/yushan_est_1_2/14_metal.odb"]

[[fault]]
name    = "r12_axi_root_weak"
build   = "env BUILD_DIR=build/yushan_est_1_2 FAULT_STAGE=14_metal tools/edit_database.sh tests/faults/axi_root_weak.tcl"
command = "make THREADS=1 r12_clock"
says    = "FAIL (limit 30)"
needs   = ["build/yushan_est_1_2/14_metal.odb"]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

[[fault]]
name    = "r12_scan_in_tied"
build   = "python3 tests/faults/scan_in_tied.py build/yushan_est_1_2"
command = "make THREADS=1 r12_scan_shift"
says    = "SCAN FAIL"
needs   = ["build/yushan_est_1_2/final/yushan_est.v"]

[[fault]]
name    = "r12_bvalid_no_reset"
patch   = "tests/faults/bvalid_no_reset.patch"
command = "make r12_four_state"
says    = "unknown AXI output"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[fault]]
name    = "r12_view_pin_dropped"
build   = "python3 tests/faults/view_pin_dropped.py views/1_2/yushan_est_fast.lib"
command = "make THREADS=1 r12_read_views"
says    = "1 missing: est_last"
needs   = ["build/yushan_est_1_2/final/yushan_est.v"]

# ----------------------------------------------------------------------------
# Supply wiring and rerouted nets
# ----------------------------------------------------------------------------

[[fault]]
name    = "r12_strap_moved"
build   = "python3 tests/faults/strap_moved.py build/yushan_est_1_2/final/yushan_est.def"
command = "make r12_supply"
says    = "FAIL supply"
needs   = ["build/yushan_est_1_2/base/yushan_est.def", "build/yushan_est_1_2/final/yushan_est.def"]

[[fault]]
name    = "r12_net_rerouted"
build   = "python3 tests/faults/net_rerouted.py build/yushan_est_1_2/final/yushan_est.def build/yushan_est_1_2/reports/14_metal_nets.tsv"
command = "make r12_rerouted"
says    = "FAIL rerouted"
needs   = ["build/yushan_est_1_2/base/yushan_est.def", "build/yushan_est_1_2/final/yushan_est.def",
           "build/yushan_est_1_2/reports/14_metal_nets.tsv"]
