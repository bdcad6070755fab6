# ----------------------------------------------------------------------------
# release_1_5.tcl
# Layout settings of release 1.5, after flow/settings.tcl
# ----------------------------------------------------------------------------

# Release 1.4's settings, gates, taps and repair margins
source [file join $repo_dir flow/release_1_4.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in release 1.4's abstract
set pin_reference views/1_4/yushan_est.lef

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold buffers of the route stage took the correlation multiplier's path
# from +42 to +26 ps on global routes, and the final database kept +33 ps
# against the goal's 40. The route stage repairs setup again after hold, to
# a margin that leaves the goal met once the wires are extracted.
set route_setup_margin     35
set route_setup_after_hold 1
