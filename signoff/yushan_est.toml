# ----------------------------------------------------------------------------
# yushan_est.toml
# Sign-off configuration of yushan_est
# ----------------------------------------------------------------------------

# The bump feed points are written by flow/power_sources.tcl, and the faults
# stand in a file of their own
include = ["signoff/yushan_est.limits.toml", "signoff/yushan_est.sources.toml",
           "signoff/yushan_est.faults.toml"]
design  = "design.json"

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build/yushan_est"

[files]
synth = "$build/synth/yushan_est.v"
def   = "$build/final/yushan_est.def"
gds   = "$build/final/yushan_est.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The bench's model gives unknown read data except in the cycle after a read
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement, and test_mode also opens the clock gates that synthesis infers"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "outside resets, each taken through a two-flop synchronizer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file grants every access, whatever its protection type"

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
