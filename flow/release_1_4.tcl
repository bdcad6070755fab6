# ----------------------------------------------------------------------------
# release_1_4.tcl
# Layout settings of release 1.4, after flow/settings.tcl
# ----------------------------------------------------------------------------

# Release 1.3's settings, SRAM gates and spare cells
source [file join $repo_dir flow/release_1_3.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in release 1.3's abstract
set pin_reference views/1_3/yushan_est.lef

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# Each unit gate's clock pin is tapped from the ungated tree so that its
# registers arrive with the ungated ones (flow/unit_gates.tcl)
set unit_gates 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree stage's and the routed repair aim further, for the 40 ps of setup
# at SS that release 1.4 keeps
set repair_setup_margin 25
set route_setup_margin  20

# Hold repair alone may take the HB delay cells in LVT, which give more delay
# than a buffer for less area. Port buffers and setup repair keep to the
# barred list, so that a parent sees release 1.3's port cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The wider setup margin's repair took a port's buffer out, so the cells that
# meet the ports are held from the tree stage on
set keep_port_buffers 1
