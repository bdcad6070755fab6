# ----------------------------------------------------------------------------
# yushan_est_1_3.toml
# Sign-off configuration of release 1.3
# ----------------------------------------------------------------------------

# The grade's locked limits, constraints and modes, release 1.0's scan,
# structure and feed points, the SRAM model that suits a gated SRAM, and
# release 1.3's faults
include = ["signoff/yushan_est_1125.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est_1_3.sram.toml", "signoff/yushan_est_1125.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est_1_3.faults.toml"]
name    = "yushan_est_1_3"
design  = "eco/design_1_3.json"

# Another build folder or power run: signoff run ... -D build=FOLDER, or
# -D workload=test=gaps for the idle-heavy case
[vars]
build    = "build/yushan_est_1_3"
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
# Power
# ----------------------------------------------------------------------------

# At most 10% below the grade's 91.02 mW on the workload (run 10), and at most
# the figure that the SRAMs' measured duties give: 91.02 mW less 3.03 mW times
# each SRAM's idle fraction (24.23 mW over the nine), plus 1 mW (specification
# section 11.3)
[[goal]]
figure = "power_mw"
max    = 81.9

[[goal]]
figure = "power_mw"
max    = 67.8

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make r13_copy_views
[[rebuilt]]
committed = "views/1_3/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/1_3/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/1_3/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
