# ----------------------------------------------------------------------------
# place.tcl
# Design repair, detailed placement and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch
read_constraints 1
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
if {[info exists ::spare_units]} { source [file join [file dirname [info script]] spares.tcl] }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The fanout limit also gives the scan enable and test mode their buffer
# trees, and keeps every register at 32 loads or fewer.
set_max_fanout $max_fanout [current_design]

# Every port that switches meets a buffer of its own, so the parent's load
# and driver see one known cell.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

functional_mode
repair_timing -setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing_report [file join $report_dir 6_place_timing.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area

set flavours [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts [format "Cells: %d, SLVT %.1f%%, by flavour %s" $cells [expr {100.0 * $slvt / $cells}] $flavours]

set fanout_report [file join $report_dir 6_place_fanout.tsv]
set fanout_file [open $fanout_report w]
puts $fanout_file "register\tcell\tpin\tnet\tloads"
set register_count 0
set worst_fanout 0
set over_limit {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    incr register_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set name [string map {\\ ""} [$inst getName]]
        puts $fanout_file "$name\t[$master getName]\t[[$iterm getMTerm] getName]\t[string map {\\ ""} [$net getName]]\t$loads"
        set worst_fanout [expr {max($worst_fanout, $loads)}]
        if {$loads > $max_fanout} {
            lappend over_limit "$name $loads"
        }
    }
}
close $fanout_file
puts "Register fanout: $register_count registers, largest fanout $worst_fanout, [llength $over_limit] over $max_fanout"
foreach entry [lrange $over_limit 0 19] {
    puts "  $entry"
}

save_stage 6_place netlist
