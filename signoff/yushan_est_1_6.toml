# ----------------------------------------------------------------------------
# yushan_est_1_6.toml
# Sign-off configuration of release 1.6
# ----------------------------------------------------------------------------

# The grade's locked limits, constraints and modes, release 1.0's scan,
# structure and feed points, the SRAM model that suits a gated SRAM, and
# release 1.6's faults
include = ["signoff/yushan_est_1125.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est_1_3.sram.toml", "signoff/yushan_est_1125.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est_1_6.faults.toml"]
name    = "yushan_est_1_6"
design  = "eco/design_1_6.json"

# Another build folder or power run: signoff run ... -D build=FOLDER, or
# -D workload=test=gaps for the idle-heavy case
[vars]
build    = "build/yushan_est_1_6"
workload = "test=workload"

[files]
synth = "$build/synth/yushan_est.v"
def   = "$build/final/yushan_est.def"
gds   = "$build/final/yushan_est.gds"

[power]
workload = "$workload"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Release 1.4's margin is kept: at least 40 ps at SS
[[goal]]
figure = "setup_slack_ns"
min    = 0.040

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# At least 10 ps after the 8 ps uncertainty on every path at FF, the scan
# and sample inputs included
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# At most release 1.3's 62.87 mW on the workload, as releases 1.4 and 1.5
[[goal]]
figure = "power_mw"
max    = 62.87

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make r16_copy_views
[[rebuilt]]
committed = "views/1_6/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/1_6/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/1_6/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
