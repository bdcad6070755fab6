# ----------------------------------------------------------------------------
# eco_spares.tcl
# Spare cell groups beside each unit's logic
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

read_libraries
read_db [stage_file 11_hold odb]

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Groups and mix
# ----------------------------------------------------------------------------

# Units by the prefix of their register names, since synthesis keeps only
# the registers' names. Larger units get a group at each of their densest
# spots.

# prefix                       label      groups
set units {
    g_lane[0].u_user_lane        lane       2
    g_lane[0].u_tone_estimator   tone       1
    u_resid_estimator            resid      1
    u_image_comp                 image      1
    u_update_unit                update     2
    u_sequencer                  sequencer  1
    u_axi_regs                   axi        1
    u_sample_reader              reader     2
    u_sample_ingest              ingest     1
    u_est_stream                 stream     1
}

# The kit has no multiplexer, so AO22 with a spare inverter on the select
# takes its place. No flip-flop is kept: an unclocked one fails the
# constrained check, one hung on a leaf of the signed-off tree adds a sink
# and a load to it, and neither could join a scan chain.

# kind    master                count
set mix {
    inv     INVx2_ASAP7_75t_L     2
    nand2   NAND2x1_ASAP7_75t_L   2
    nor2    NOR2x1_ASAP7_75t_L    2
    nand3   NAND3x1_ASAP7_75t_L   1
    nor3    NOR3x1_ASAP7_75t_L    1
    ao22    AO22x1_ASAP7_75t_L    2
    aoi21   AOI21x1_ASAP7_75t_L   1
    oai21   OAI21x1_ASAP7_75t_L   1
    buf     BUFx2_ASAP7_75t_L     1
}
set tie_master TIELOx1_ASAP7_75t_L

# Size of the square in which a unit's registers are counted and the
# router's load is read, and the least distance between two groups of one
# unit
set window_um  10.8
set spread_um  30.0

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Length, entries and box of a net's wire
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shape $net]
}

# The clock trunk keeps to M5 to M7, as the route stage left it
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# The incremental session also fills the gcell grid with the routes'
# usage, which ranks the candidate spots below
global_route -start_incremental

# ----------------------------------------------------------------------------
# Router load
# ----------------------------------------------------------------------------

set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set low_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set route_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low_level && $level <= $top_level} {
        lappend route_layers $layer
    }
}

# Share of the tracks taken over all signal layers, in the gcells of a
# square around a point. Blocked and adjusted tracks count as taken, so
# spots beside macros and straps read full.
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
proc route_load {x y} {
    set half [expr {$::window_um * $::dbu / 2}]
    set first_column [expr {max(0, int(($x - $half) / $::gcell_x))}]
    set last_column  [expr {min([llength $::grid_x] - 1, int(($x + $half) / $::gcell_x))}]
    set first_row    [expr {max(0, int(($y - $half) / $::gcell_y))}]
    set last_row     [expr {min([llength $::grid_y] - 1, int(($y + $half) / $::gcell_y))}]
    set used  0.0
    set total 0.0
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            foreach layer $::route_layers {
                set used  [expr {$used + [$::grid getUsage $layer $column $row]}]
                set total [expr {$total + [$::grid getCapacity $layer $column $row]}]
            }
        }
    }
    return [expr {$total > 0 ? $used / $total : 1.0}]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Rows from the bottom up, each a list of the segments that macros leave,
# and the spans taken in each by placed cells, macros with their halos, and
# placement blockages, soft ones too, which keep the channels' mouths free
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [[$block getCoreArea] yMin]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $row_bottom) / $row_height}] \
        [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + 1}]

proc row_range {y0 y1} {
    set first [expr {max(0, ($y0 - $::row_bottom) / $::row_height)}]
    set last  [expr {min($::row_count - 1, ($y1 - 1 - $::row_bottom) / $::row_height)}]
    return [list $first $last]
}

set taken {}
proc take {x0 y0 x1 y1} {
    lassign [row_range $y0 $y1] first last
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend ::taken $index [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest free span for a cell of the given width, searched over twelve
# rows above and below the point. Returns x, y and the row's orientation.
proc free_spot {x y width} {
    set reach [expr {12 * $::row_height}]
    lassign [row_range [expr {$y - $reach}] [expr {$y + $reach}]] first last
    set best {}
    set best_cost ""
    for {set index $first} {$index <= $last} {incr index} {
        if {![dict exists $::rows $index]} {
            continue
        }
        set row_y [expr {$::row_bottom + $index * $::row_height}]
        set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
        set spans [lsort -integer -index 0 $spans]
        foreach segment [dict get $::rows $index] {
            lassign $segment row_x0 row_x1 site orient
            set edge $row_x0
            foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                lassign $span x0 x1
                set gap_end [expr {min($x0, $row_x1)}]
                if {$gap_end - $edge >= $width} {
                    set at [expr {max($edge, min($x - $width / 2, $gap_end - $width))}]
                    set at [expr {$row_x0 + $site * int(ceil(double($at - $row_x0) / $site))}]
                    if {$at + $width <= $gap_end} {
                        set cost [expr {abs($at + $width / 2 - $x) + abs($row_y - $y)}]
                        if {$best_cost eq "" || $cost < $best_cost} {
                            set best_cost $cost
                            set best [list $at $row_y $orient]
                        }
                    }
                }
                set edge [expr {max($edge, $x1)}]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spots
# ----------------------------------------------------------------------------

# Each unit's registers counted in squares of the window's size; the
# squares with at least half the count of the fullest are candidates, and
# the one whose gcells are least used wins
set step [expr {round($window_um * $dbu)}]
set spots {}
foreach {prefix label groups} $units {
    set counts {}
    foreach inst [$block getInsts] {
        if {[string first $prefix. [string map {\\ ""} [$inst getName]]] != 0} {
            continue
        }
        lassign [$inst getLocation] x y
        dict incr counts [list [expr {$x / $step}] [expr {$y / $step}]]
    }
    if {[dict size $counts] == 0} {
        error "no cells of $prefix"
    }
    set fullest [tcl::mathfunc::max {*}[dict values $counts]]
    set candidates {}
    dict for {square count} $counts {
        if {2 * $count >= $fullest} {
            lassign $square column row
            set x [expr {$column * $step + $step / 2}]
            set y [expr {$row * $step + $step / 2}]
            lappend candidates [list [route_load $x $y] $x $y $count]
        }
    }
    set chosen {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate load x y count
        set near 0
        foreach spot $chosen {
            if {hypot([lindex $spot 1] - $x, [lindex $spot 2] - $y) < $spread_um * $dbu} {
                set near 1
            }
        }
        if {!$near} {
            lappend chosen $candidate
        }
        if {[llength $chosen] == $groups} {
            break
        }
    }
    set index 0
    foreach spot $chosen {
        lappend spots [list $prefix $label$index {*}$spot]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each group sits round its tie cell. Every input is tied low through it,
# and outputs stay open.
set tie_cell [$db findMaster $tie_master]
set spares   {}
set tie_nets {}
foreach spot $spots {
    lassign $spot prefix group load x y count
    set cells [list tie $tie_cell]
    foreach {kind master_name number} $mix {
        for {set i 0} {$i < $number} {incr i} {
            lappend cells ${kind}_$i [$db findMaster $master_name]
        }
    }
    set tie_net ""
    foreach {kind master} $cells {
        set name spare_${group}_$kind
        set width [$master getWidth]
        lassign [free_spot $x $y $width] spot_x spot_y orient
        if {$spot_x eq ""} {
            error "no free site for $name near [expr {$x / $dbu}], [expr {$y / $dbu}] um"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        take $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $row_height}]
        if {$kind eq "tie"} {
            set tie_net [odb::dbNet_create $block spare_${group}_low]
            lappend tie_nets $tie_net
            [$inst findITerm L] connect $tie_net
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
        }
        lappend spares [list $group $prefix $inst [list $spot_x $spot_y]]
    }
}

# Kept from later repairs, once wired, since a kept cell takes no new net
foreach spare $spares {
    [lindex $spare 2] setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
connect_supplies

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The sites were chosen free, so the legalizer only confirms them, with
# every cell of the hold stage locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 1]
}

set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $start_cells [$inst getName]] 0]} {
        incr moved
    }
}
set shifted 0
foreach spare $spares {
    lassign $spare group prefix inst site
    if {[$inst getLocation] ne $site} {
        incr shifted
    }
}

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

global_route -end_incremental

set drc_report [file join $report_dir 12_spares_drc.rpt]
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

set channel [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations: $route_violations"

# Nets whose wires differ from the start
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} {
        lappend rerouted $name
    }
}
set moved_wires [llength [lsearch -all -inline -not -glob $rerouted spare_*]]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 12_spares netlist

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Every spare with its place, for the engineer of the next change
set channel [open [file join $report_dir 12_spares.tsv] w]
puts $channel "group\tunit\tinstance\tmaster\tx_um\ty_um"
foreach spare $spares {
    lassign $spare group prefix inst
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $group $prefix [$inst getName] \
        [[$inst getMaster] getName] [um $x] [um $y]]
}
close $channel

set lines {}
lappend lines "Spare cells of [stage_file 11_hold odb]"
lappend lines ""
lappend lines "Groups, each centred on its tie cell, with the unit's registers in its square and the square's track use"
lappend lines [format "  %-10s %-28s %8s %8s %9s %10s" Group Unit "x um" "y um" Registers "Track use"]
foreach spot $spots {
    lassign $spot prefix group load x y count
    set tie [$block findInst spare_${group}_tie]
    lassign [$tie getLocation] tie_x tie_y
    lappend lines [format "  %-10s %-28s %8.2f %8.2f %9d %9.0f%%" $group $prefix [um $tie_x] [um $tie_y] $count [expr {100 * $load}]]
}
lappend lines ""
lappend lines "Mix"
set masters {}
foreach spare $spares {
    dict incr masters [[[lindex $spare 2] getMaster] getName]
}
set area 0.0
dict for {master count} $masters {
    set cell [$db findMaster $master]
    set area [expr {$area + $count * [um [$cell getWidth]] * [um [$cell getHeight]]}]
    lappend lines [format "  %-24s %5d" $master $count]
}
lappend lines [format "  %-24s %5d  (%.1f um2)" total [llength $spares] $area]
lappend lines ""
lappend lines [format "Cells of 11_hold moved   %5d" $moved]
lappend lines [format "Spares off their site    %5d  (moved by the legalizer)" $shifted]
lappend lines [format "Nets rerouted            %5d  (%d tie nets, %d others)" \
    [llength $rerouted] [expr {[llength $rerouted] - $moved_wires}] $moved_wires]
lappend lines [format "Router violations        %5d" $route_violations]
lappend lines [format "Run time                 %5d s" [expr {[clock seconds] - $start_time}]]

set channel [open [file join $report_dir 12_spares.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
