# ----------------------------------------------------------------------------
# axi_root_weak.tcl
# Deliberate test bug: undersized clk_axi root buffer
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 9_final]
read_db [stage_file $stage odb]
set block [ord::get_db_block]
set weak  [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]

# The buffers right after the divider's clock gate
set gate [$block findInst u_clock_divider.u_gate.u_icg]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        puts "[$inst getName]: [[$inst getMaster] getName] swapped for [$weak getName]"
        $inst swapMaster $weak
    }
}

write_db [stage_file $stage odb]
