# ----------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan_swap
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 4_global_place
