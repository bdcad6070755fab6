# ----------------------------------------------------------------------------
# yushan_est_1_2.toml
# Sign-off configuration of release 1.2, metal only
# ----------------------------------------------------------------------------

# Release 1.0's limits, modes and feed points, with release 1.2's own faults,
# goals, frozen start and views
include = ["signoff/yushan_est.limits.toml", "signoff/yushan_est.common.toml",
           "signoff/yushan_est.sram.toml", "signoff/yushan_est.modes.toml",
           "signoff/yushan_est.sources.toml", "signoff/yushan_est_1_2.faults.toml"]
name    = "yushan_est_1_2"
design  = "eco/design_1_2.json"

# Another build folder or power run: signoff run ... -D build=FOLDER, or
# -D workload=test=gaps for the idle-heavy case
[vars]
build    = "build/yushan_est_1_2"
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

# Release 1.1's routed DEF, copied by make r12_base once its sum matches.
# The change only reconnects spare cells, so every cell, fill included,
# keeps its master and place, and the layers that carry only the grid keep
# every shape. The grid's shapes on M1, M2 and M5 to M7 are held by the own
# supply comparison (flow/compare_supply.py).
[frozen]
start  = "$build/base/yushan_est.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Hold and setup after the change
# ----------------------------------------------------------------------------

# Release 1.1's goals: every hold path at least 10 ps after the 8 ps
# uncertainty, setup no more than 5 ps below release 1.0's +33.2 ps
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_ns"
min    = 0.028

# No net rerouted beyond the 11 that make r12_metal touched and lists in
# reports/14_metal_nets.tsv
[[goal]]
figure = "nets_rerouted"
max    = 11

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Renewed only by make r12_copy_views, apart from the earlier releases' views
[[rebuilt]]
committed = "views/1_2/yushan_est.lef"
built     = "$build/views/yushan_est.lef"

[[rebuilt]]
committed = "views/1_2/yushan_est_*.lib"
built     = "$build/views/yushan_est_*.lib"

[[rebuilt]]
committed = "views/1_2/yushan_est.sdc"
built     = "$build/views/yushan_est.sdc"
