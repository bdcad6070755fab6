# ----------------------------------------------------------------------------
# route.tcl
# Global route, repair on routes, antennas and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file 7_cts odb]
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry only the grid. The trunk keeps to M5 to M7, as the tree
# step priced it.
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# M2 holds the rails and most pin access, so it gives up the most capacity.

# layer  adjustment
set route_adjustments {
    M2     0.45
    M3     0.30
    M4     0.25
    M5     0.25
    M6     0.20
    M7     0.20
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion_report [file join $report_dir 8_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
puts "Timing on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routes
# ----------------------------------------------------------------------------

# Hold reads about 8 ps better on global routes than once extracted, and
# the repair here is the last one. An implementation's settings may ask for
# more setup margin (route_setup_margin).
set setup_margin 5
set hold_margin  15
if {[info exists ::route_setup_margin]} {
    set setup_margin $::route_setup_margin
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
}

# The hold buffers can take back setup that the repair above had won. Where
# an implementation asks for it (::route_setup_after_hold), setup is
# repaired once more to the same margin.
if {[info exists ::route_setup_after_hold]} {
    repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# The report above lists only edges over capacity, so every used gcell edge
# of this last global route is written as well, for the worst-edge table and
# the congestion picture.
set tech      [[ord::get_db] getTech]
set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set grid_y    [$grid getGridY]
set dbu       [$block getDbUnitsPerMicron]
set low_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

set channel [open [file join $report_dir 8_congestion.tsv] w]
puts $channel "layer\tx_um\ty_um\tcapacity\tusage"
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $top_level} {
        continue
    }
    set layer_name [$layer getName]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        set x_um [expr {[lindex $grid_x $column] / double($dbu)}]
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
            set usage [$grid getUsage $layer $column $row]
            if {$usage > 0} {
                set capacity [$grid getCapacity $layer $column $row]
                set y_um [expr {[lindex $grid_y $row] / double($dbu)}]
                puts $channel [format "%s\t%.3f\t%.3f\t%g\t%g" \
                    $layer_name $x_um $y_um $capacity $usage]
            }
        }
    }
}
close $channel

estimate_parasitics -global_routing
puts "Timing after repair on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no diode cell, so any violation is bridged to a higher layer
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    check_antennas
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file join $report_dir 8_route_drc.rpt]
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations: $violations"
check_antennas

# The port buffers held since the tree stage (::keep_port_buffers) are let
# go, so that the hold ECO may buffer behind them
if {[info exists ::keep_port_buffers]} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                    $inst setDoNotTouch 0
                    break
                }
            }
        }
    }
}

save_stage 8_route
