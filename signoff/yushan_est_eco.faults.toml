# ----------------------------------------------------------------------------
# yushan_est_eco.faults.toml
# Faults planted to show the own checks failing on release 1.1
# ----------------------------------------------------------------------------

# Each fault damages the copy's build/yushan_est_eco, the ECO's own folder,
# and its command runs the own check on the ECO's database: the floorplan
# and scan targets on the one before fill, the others on the final one. The
# own checks remake nothing, so the damaged file stands.

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

[[fault]]
name    = "base_changed"
build   = "python3 tests/faults/base_changed.py build/yushan_est/9_final.def"
command = "make -o build/yushan_est/9_final.odb THREADS=1 eco_base"
says    = "ECO stopped"
needs   = ["build/yushan_est/9_final.odb", "build/yushan_est/9_final.def", "build/yushan_est/9_final.v",
           "build/yushan_est/final/yushan_est.def", "build/yushan_est/final/yushan_est.v",
           "build/yushan_est/final/yushan_est.spef", "build/yushan_est/scan_chains.tsv"]

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

[[fault]]
name    = "eco_macro_off_edge"
build   = "env BUILD_DIR=build/yushan_est_eco FAULT_STAGE=12_spares tools/edit_database.sh tests/faults/macro_off_edge.tcl"
command = "make THREADS=1 eco_check"
says    = "flush=0"
needs   = ["build/yushan_est_eco/12_spares.odb", "build/yushan_est_eco/scan_chains.tsv"]

[[fault]]
name    = "eco_die_widened"
build   = "env BUILD_DIR=build/yushan_est_eco FAULT_STAGE=12_spares tools/edit_database.sh tests/faults/die_widened.tcl"
command = "make THREADS=1 eco_check"
says    = "FAIL  outline"
needs   = ["build/yushan_est_eco/12_spares.odb", "build/yushan_est_eco/scan_chains.tsv"]

[[fault]]
name    = "eco_scan_link_skip"
build   = "env BUILD_DIR=build/yushan_est_eco FAULT_STAGE=12_spares tools/edit_database.sh tests/faults/scan_link_skip.tcl"
command = "make THREADS=1 eco_check"
says    = "SI not on the chain"
needs   = ["build/yushan_est_eco/12_spares.odb", "build/yushan_est_eco/scan_chains.tsv"]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

[[fault]]
name    = "eco_spef_heavy"
build   = "python3 tests/faults/spef_heavy.py build/yushan_est_eco"
command = "make THREADS=1 eco_stage_slack"
says    = "FAIL stage_slack"
needs   = ["build/yushan_est_eco/13_final.odb", "build/yushan_est_eco/final/yushan_est.spef"]

[[fault]]
name    = "eco_slvt_flood"
build   = "env BUILD_DIR=build/yushan_est_eco FAULT_STAGE=13_final tools/edit_database.sh tests/faults/slvt_flood.tcl"
command = "make THREADS=1 eco_slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/yushan_est_eco/13_final.odb"]

[[fault]]
name    = "eco_axi_root_weak"
build   = "env BUILD_DIR=build/yushan_est_eco FAULT_STAGE=13_final tools/edit_database.sh tests/faults/axi_root_weak.tcl"
command = "make THREADS=1 eco_clock"
says    = "FAIL (limit 30)"
needs   = ["build/yushan_est_eco/13_final.odb"]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

[[fault]]
name    = "eco_scan_in_tied"
build   = "python3 tests/faults/scan_in_tied.py build/yushan_est_eco"
command = "make THREADS=1 eco_scan_shift"
says    = "SCAN FAIL"
needs   = ["build/yushan_est_eco/final/yushan_est.v"]

[[fault]]
name    = "eco_bvalid_no_reset"
patch   = "tests/faults/bvalid_no_reset.patch"
command = "make eco_four_state"
says    = "unknown AXI output"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[fault]]
name    = "eco_view_pin_dropped"
build   = "python3 tests/faults/view_pin_dropped.py views/eco/yushan_est_fast.lib"
command = "make THREADS=1 eco_read_views"
says    = "1 missing: est_last"
needs   = ["build/yushan_est_eco/final/yushan_est.v"]
