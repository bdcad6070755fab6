# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of yushan_est at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
set platform  $env(PLATFORM_DIR)
# The functional constraints come from SYNTH_SDC, release 1.0's by default
set sdc_file  [file join [file dirname [info script]] .. constraints func.sdc]
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc_file [file normalize $env(SYNTH_SDC)]
}
if {![file exists $sdc_file]} {
    error "synth.tcl: no constraints at '$sdc_file'"
}
puts "synth.tcl: constraints $sdc_file"

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, in the order that tools.mk gives
foreach library $env(SLOW_LIBS) {
    read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# Every flop must have a scan twin (SDFH has DFFHQN's pins), so DFFHQx4 and
# the other flops with Q are barred, as are scan cells, latches, flops with
# asynchronous controls and the fractional drives that the platform bars.
# Of RVT only the clock gate is taken.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and are never joined or dropped for being
# constant or equal, so that the netlist pairs with the RTL register by
# register, and each holds its own value, not its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n s_axi_aresetn}

# Enabled banks get the same clock gate as the RTL's own wrappers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top yushan_est {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/mapped.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results      > $out_dir/results.txt
report_estimate     > $out_dir/estimate.txt
report_cell_usage   > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check   > $out_dir/self_check.txt

# Counts as sign-off takes them: logic cells leave out buffers and ties
set counts [dict create all 0 logic 0 slvt 0 flops 0 gates 0 macros 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    dict incr counts all
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match TIE* $master]} {
        dict incr counts logic
    }
    if {[string match *_SL $master]} { dict incr counts slvt }
    if {[string match DFF* $master]}  { dict incr counts flops }
    if {[string match ICG* $master]}  { dict incr counts gates }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-16s %s" cells        [dict get $counts all]]
puts $summary [format "%-16s %s" logic_cells  [dict get $counts logic]]
puts $summary [format "%-16s %s" flops        [dict get $counts flops]]
puts $summary [format "%-16s %s" clock_gates  [dict get $counts gates]]
puts $summary [format "%-16s %.1f" slvt_pct   [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $summary [format "%-16s %s" macros       [dict get $counts macros]]
puts $summary [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %.1f" ideal_wns_ps  [worst_slack -max]]
close $summary
