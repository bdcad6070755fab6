# ----------------------------------------------------------------------------
# sram_gate_bypassed.tcl
# Deliberate test bug: one SRAM clocked past its gate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [flow_env FAULT_STAGE 6_place]
read_libraries
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# The residual SRAM's clock pin moved from its gate's output to the net that
# clocks the gate, as a plain macro sink of the tree
set macro [$block findInst u_resid_ram.u_macro]
set pin   [$macro findITerm clk]
set gate  [[[$pin getNet] getFirstOutput] getInst]
set net   [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $net
puts "[$macro getName]/clk on [$net getName], past [$gate getName]"

write_db [stage_file $stage odb]
