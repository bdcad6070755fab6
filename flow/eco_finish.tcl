# ----------------------------------------------------------------------------
# eco_finish.tcl
# Fill, final checks and parasitics after the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file 12_spares odb]
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set final_dir [file join $build_dir final]
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The same plain fill as release 1.0, in every gap that the ECO left
set fill_cells {}
foreach flavour {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose

set counts [dict create macro 0 tap 0 fill 0 cell 0 slvt 0 spare 0 eco 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getName] eq $tap_cell} {
        dict incr counts tap
    } elseif {[$master getName] in $fill_cells} {
        dict incr counts fill
    } else {
        dict incr counts cell
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr counts slvt
        }
        if {[string match spare_* $name]} {
            dict incr counts spare
        } elseif {[string match eco_* $name]} {
            dict incr counts eco
        }
    }
}

set drc_report [file join $report_dir 13_final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. Taps and fill
# have no logic view.
save_stage 13_final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [stage_file 13_final v]
file copy -force [stage_file 13_final def] [file join $final_dir $design_name.def]
file copy -force [stage_file 13_final v] [file join $final_dir $design_name.v]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

set spef_file [file join $final_dir $design_name.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file

set timing_report [file join $report_dir 13_final_timing.rpt]
file delete $timing_report
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set setup_worst [worst_slack -scene slow -max]
set hold_worst  [worst_slack -scene fast -min]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines "ECO final of [stage_file 12_spares odb]"
lappend lines [format "Cells              %6d  (%d ECO cells, %d spares, %d SLVT, %.1f%%)" \
    [dict get $counts cell] [dict get $counts eco] [dict get $counts spare] [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]
lappend lines [format "Taps, fill, macros %6d, %d, %d" \
    [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
lappend lines [format "Router violations  %6d  after fill" $violations]
lappend lines [format "Setup, func, slow  %6.1f ps" [expr {$setup_worst * 1.0}]]
lappend lines [format "Hold, func, fast   %6.1f ps" [expr {$hold_worst * 1.0}]]

set channel [open [file join $report_dir 13_final.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$violations > 0} {
    error "eco_finish.tcl: $violations router violations after fill"
}
