# ----------------------------------------------------------------------------
# yushan_est_eco.toml
# Sign-off configuration of release 1.1, the ECO
# ----------------------------------------------------------------------------

# Release 1.0's limits, modes and feed points, with the ECO's own faults,
# goals, frozen start and views
include = ["signoff/yushan_est.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est.sram.toml", "signoff/yushan_est.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est_eco.faults.toml"]
name    = "yushan_est_eco"
design  = "eco/design.json"

# Another build folder or power run: signoff run ... -D build=FOLDER, or
# -D workload=test=gaps for the idle-heavy case
[vars]
build    = "build/yushan_est_eco"
workload = "test=workload"

# The patched copy's synthesis is the reference of the equivalence check
[files]
synth = "$build/synth/yushan_est.v"
def   = "$build/final/yushan_est.def"
gds   = "$build/final/yushan_est.gds"

[power]
workload = "$workload"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Release 1.0's routed DEF, copied by make eco_base once its sum matches. The
# functional patch sweeps the 19 gates of release 1.0 that fed only the
# changed drain counts and gate enables (flow/eco_patch.tcl lists them in
# reports/10_patch.rpt). The check leaves fill out, so the 999 fill cells
# that the new cells displaced need no entry.
[frozen]
start  = "$build/base/yushan_est.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_062177_", "_062615_", "_062616_", "_062617_", "_062618_", "_062619_",
          "_064463_", "_072308_", "_072413_", "_072414_", "_072415_", "_072416_",
          "_072417_", "_072418_", "_072419_", "_072420_", "_072431_", "_072436_",
          "_073527_"]
reason = "gates of release 1.0 left without a load by the functional patch, and swept"

# ----------------------------------------------------------------------------
# Hold and setup after the ECO
# ----------------------------------------------------------------------------

# Every hold path at least 10 ps after the 8 ps uncertainty, which leaves the
# 4 to 6 ps that the parent's flat timing reads worse inside a block
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

# No more than 5 ps below release 1.0's +33.2 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.028

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make eco_copy_views, apart from release 1.0's views
[[rebuilt]]
committed = "views/eco/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/eco/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/eco/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
