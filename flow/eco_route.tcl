# ----------------------------------------------------------------------------
# eco_route.tcl
# Legalization and incremental route of an ECO
# ----------------------------------------------------------------------------

# eco_start records the routed database before any change, and eco_finish
# legalizes what was added or resized, reroutes every net whose pins or
# cells changed and returns the counts. Sourced by the ECO stages of the
# routed database, inside a global_route -start_incremental session.

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}

proc eco_start {} {
    set block [ord::get_db_block]
    set ::eco_cells {}
    foreach inst [$block getInsts] {
        dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set ::eco_pins  {}
    set ::eco_wires {}
    foreach net [$block getNets] {
        dict set ::eco_pins  [$net getName] [net_pins $net]
        dict set ::eco_wires [$net getName] [wire_shape $net]
    }
}

# Returns a dict of added, resized, moved, touched, rerouted and violations
proc eco_finish {drc_report} {
    set block [ord::get_db_block]

    # Only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_cells $name] && [lindex [dict get $::eco_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $::eco_cells [$inst getName]] 3]
    }

    # Changes
    set added   {}
    set resized {}
    set moved   {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_cells $name]} {
            lappend added $name
        } else {
            lassign [dict get $::eco_cells $name] master location orient
            if {$master ne [[$inst getMaster] getName]} {
                lappend resized $name
            } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                lappend moved $name
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }

    # Old wires of the touched nets go, since they no longer reach their pins
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers 1] \
        -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel

    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_wires $name] || [dict get $::eco_wires $name] ne [wire_shape $net]} {
            lappend rerouted $name
        }
    }
    connect_supplies

    return [dict create added $added resized $resized moved $moved touched [dict keys $touched] \
        rerouted $rerouted violations $violations]
}
