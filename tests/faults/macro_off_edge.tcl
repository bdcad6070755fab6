# ----------------------------------------------------------------------------
# macro_off_edge.tcl
# Deliberate test bug: SRAM off the core edge
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 6_place]
read_db [stage_file $stage odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Two rows down from the north edge of the core
set macro [$block findInst u_sample_ram_0.u_macro]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y - round(2 * 1.08 * $dbu)}]
$macro setPlacementStatus $status
puts "moved [$macro getName] to [$macro getLocation]"

write_db [stage_file $stage odb]
