# ----------------------------------------------------------------------------
# axi_branch_late.tcl
# Deliberate test bug: delay cells behind the divider's gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 6_place]
read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# Six delay cells between the divider's gate and every clk_axi load, so
# that clk_axi's mean comes far after clk's whatever the tree does
set gate [$block findInst u_clock_divider.u_gate.u_icg]
set net  [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sta::db_to_sta $iterm]
    }
}
set x [[$gate getBBox] xCenter]
set y [[$gate getBBox] yCenter]
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < 6} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name fault_axi_delay_$index -net_name fault_axi_delay_net_$index
    set delay [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
    set loads [list [sta::db_to_sta [$delay findITerm A]]]
}
puts "[llength [$net getITerms]] pins left on [$net getName], six delay cells in line"
detailed_placement

write_db [stage_file $stage odb]
