# ----------------------------------------------------------------------------
# release_1_3.tcl
# Layout settings of release 1.3, after flow/settings.tcl
# ----------------------------------------------------------------------------

# The grade's settings, pins and spare cells
source [file join $repo_dir flow/grade_1125.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in the grade's abstract
set pin_reference views/1125/yushan_est.lef

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each macro's clock pin stays on its own gate, and the gate's clock pin is
# tapped from the ungated tree (flow/sram_gates.tcl)
set sram_gates 1
