# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final checks, parasitics and hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
# The routed database, or the grade's after its hold repair
read_db [stage_file [flow_env FINISH_INPUT 8_route] odb]
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set final_dir [file join $build_dir final]
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only: decap cells placed after routing can break spacing to the
# wires. Each flavour needs its own, since a gap takes the implant of the
# cells beside it, and the half-site filler closes the one-site gaps.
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

set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
    }
}
puts [format "Instances: %d cells, %d taps, %d fill, %d macros" \
    [dict get $counts cell] [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
puts [format "SLVT cells: %d of %d (%.1f%%)" [dict get $counts slvt] [dict get $counts cell] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]

set drc_report [file join $report_dir 9_final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations after fill: $violations"
check_antennas
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches. Taps and fill
# have no logic view, so the netlist leaves them out.
save_stage 9_final
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [stage_file 9_final v]
file copy -force [stage_file 9_final def] [file join $final_dir $design_name.def]
file copy -force [stage_file 9_final v] [file join $final_dir $design_name.v]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

set spef_file [file join $final_dir $design_name.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file

set timing_report [file join $report_dir 9_final_timing.rpt]
file delete $timing_report
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
    puts "Worst paths at $corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_design_area
