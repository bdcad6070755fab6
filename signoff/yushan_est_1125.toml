# ----------------------------------------------------------------------------
# yushan_est_1125.toml
# Sign-off configuration of the 1.125 GHz grade
# ----------------------------------------------------------------------------

# The grade's locked limits and modes, release 1.0's SRAM, scan, structure
# and feed points, which the drop-in floorplan keeps, and the grade's faults
include = ["signoff/yushan_est_1125.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est.sram.toml", "signoff/yushan_est_1125.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est_1125.faults.toml"]
name    = "yushan_est_1125"
design  = "eco/design_1125.json"

# Another build folder or power run: signoff run ... -D build=FOLDER, or
# -D workload=test=gaps for the idle-heavy case
[vars]
build    = "build/yushan_est_1125"
workload = "test=workload"

[files]
synth = "$build/synth/yushan_est.v"
def   = "$build/final/yushan_est.def"
gds   = "$build/final/yushan_est.gds"

[power]
workload = "$workload"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# At least 10 ps after the 8 ps uncertainty on every path at FF, the scan
# and sample inputs included
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make grade_copy_views
[[rebuilt]]
committed = "views/1125/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/1125/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/1125/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
