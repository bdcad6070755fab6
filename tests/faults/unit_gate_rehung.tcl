# ----------------------------------------------------------------------------
# unit_gate_rehung.tcl
# Deliberate test bug: one unit gate clocked late
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 9_final]
read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# Three slow buffers ahead of image compensation's gate put its registers
# about 40 ps after the ungated ones, as a gate hung at the end of a leaf
set gate [$block findInst u_image_comp.u_clock_gate.u_icg]
set pin  [$gate findITerm CLK]
lassign [$pin getAvgXY] - x y
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 3} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name fault_late_$index -net_name fault_late_$index
}
puts "[$gate getName]/CLK behind three buffers"

write_db [stage_file $stage odb]
