# ----------------------------------------------------------------------------
# congestion_base.tcl
# Gcell tracks taken before any signal is routed
# ----------------------------------------------------------------------------

# The router's gcell usage counts blocked and adjusted tracks as used, so
# macros, straps and pin rows read as full without a wire. Routing a single
# two-pin net on the route stage's input, with the route stage's layers and
# adjustments, leaves that share alone. Its wires are not subtracted and
# count at most one track on a few edges.

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_file 7_cts odb]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Layers and adjustments are taken from the route stage's script, so that
# the two cannot drift apart
set route_script [file join [file dirname [info script]] route.tcl]
set channel [open $route_script]
set route_text [read $channel]
close $channel
if {![regexp {set trunk_layers\s+\{([^\}]*)\}} $route_text -> trunk_layers]
    || ![regexp {set route_adjustments\s+\{([^\}]*)\}} $route_text -> route_adjustments]} {
    error "no trunk layers or adjustment table in $route_script"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# One short net
# ----------------------------------------------------------------------------

set probe_net ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2
        && [llength [$net getBTerms]] == 0} {
        set probe_net [$net getName]
        break
    }
}
if {$probe_net eq ""} {
    error "no two-pin signal net to route"
}
set_nets_to_route $probe_net
global_route -allow_congestion
puts "routed $probe_net alone"

# ----------------------------------------------------------------------------
# Gcell edges with tracks taken
# ----------------------------------------------------------------------------

set grid      [$block getGCellGrid]
set grid_x    [$grid getGridX]
set grid_y    [$grid getGridY]
set dbu       [$block getDbUnitsPerMicron]
set low_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]

set base_file [file join $report_dir 8_congestion_base.tsv]
set channel [open $base_file w]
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
puts "wrote $base_file"
