# ----------------------------------------------------------------------------
# hold_buffer_inverted.tcl
# Deliberate test bug: a hold buffer becomes an inverter
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 9_final]
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# The first of the repair's buffers by name takes an inverter's master, so
# that the count keeps its total and loses one cause
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set master [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
puts "[$inst getName]: $master swapped for INVx2_ASAP7_75t_L"

write_db [stage_file $stage odb]
