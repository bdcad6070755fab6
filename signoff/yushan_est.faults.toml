# ----------------------------------------------------------------------------
# yushan_est.faults.toml
# Faults planted to show the own checks failing
# ----------------------------------------------------------------------------

# Each fault damages the copy's build/yushan_est, which sign-off copies from
# the project's build folder and not from -D build. A command names with -o
# the database that its check reads, so that make leaves the layout as built
# where the stage scripts no longer match their stamps. Faults run side by
# side, one thread each.

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

[[fault]]
name    = "macro_off_edge"
build   = "tools/edit_database.sh tests/faults/macro_off_edge.tcl"
command = "make -o build/yushan_est/6_place.odb THREADS=1 check"
says    = "flush=0"
needs   = ["build/yushan_est/6_place.odb"]

[[fault]]
name    = "die_widened"
build   = "tools/edit_database.sh tests/faults/die_widened.tcl"
command = "make -o build/yushan_est/6_place.odb THREADS=1 check"
says    = "FAIL  outline"
needs   = ["build/yushan_est/6_place.odb"]

[[fault]]
name    = "scan_link_skip"
build   = "tools/edit_database.sh tests/faults/scan_link_skip.tcl"
command = "make -o build/yushan_est/6_place.odb THREADS=1 check"
says    = "SI not on the chain"
needs   = ["build/yushan_est/6_place.odb"]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

[[fault]]
name    = "spef_heavy"
build   = "python3 tests/faults/spef_heavy.py"
command = "make -o build/yushan_est/9_final.odb THREADS=1 stage_slack"
says    = "FAIL stage_slack"
needs   = ["build/yushan_est/9_final.odb", "build/yushan_est/final/yushan_est.spef"]

[[fault]]
name    = "slvt_flood"
build   = "tools/edit_database.sh tests/faults/slvt_flood.tcl"
command = "make -o build/yushan_est/9_final.odb THREADS=1 slvt_share"
says    = "FAIL slvt_share"
needs   = ["build/yushan_est/9_final.odb"]

[[fault]]
name    = "axi_root_weak"
build   = "tools/edit_database.sh tests/faults/axi_root_weak.tcl"
command = "make -o build/yushan_est/9_final.odb THREADS=1 clock"
says    = "FAIL (limit 30)"
needs   = ["build/yushan_est/9_final.odb"]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

[[fault]]
name    = "scan_in_tied"
build   = "python3 tests/faults/scan_in_tied.py"
command = "make -o build/yushan_est/9_final.odb -o build/yushan_est/5_scan_stitch.odb THREADS=1 scan_shift"
says    = "SCAN FAIL"
needs   = ["build/yushan_est/final/yushan_est.v"]

[[fault]]
name    = "bvalid_no_reset"
patch   = "tests/faults/bvalid_no_reset.patch"
command = "make four_state"
says    = "unknown AXI output"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[fault]]
name    = "view_pin_dropped"
build   = "python3 tests/faults/view_pin_dropped.py"
command = "make -o build/yushan_est/final/yushan_est.v THREADS=1 read_views"
says    = "1 missing: est_last"
needs   = ["build/yushan_est/final/yushan_est.v"]
