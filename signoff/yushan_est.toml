# ----------------------------------------------------------------------------
# yushan_est.toml
# Sign-off configuration of yushan_est
# ----------------------------------------------------------------------------

# The bump feed points are written by flow/power_sources.tcl, and the modes,
# the SRAM, scan and structure are shared with release 1.1's configuration
include = ["signoff/yushan_est.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est.sram.toml", "signoff/yushan_est.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est.faults.toml"]
design  = "design.json"

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build/yushan_est"

[files]
synth = "$build/synth/yushan_est.v"
def   = "$build/final/yushan_est.def"
gds   = "$build/final/yushan_est.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make copy_views from the views that make views builds
[[rebuilt]]
committed = "views/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
