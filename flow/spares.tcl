# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell groups at each unit's densest registers
# ----------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_tie_master TIELOx1_ASAP7_75t_L

# Square in which a unit's registers are counted, least distance between two
# groups of one unit, and the farthest a spare may leave its site
set spare_window_um 10.8
set spare_spread_um 30.0
set spare_move_um   20.0

# ----------------------------------------------------------------------------
# Registers by unit
# ----------------------------------------------------------------------------

# Synthesis keeps only the registers' names, so a unit's registers are the
# flip-flops whose names start with its prefix
set unit_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {prefix label groups} $spare_units {
        if {[string first $prefix. $name] == 0} {
            dict lappend unit_registers $prefix $inst
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Spots
# ----------------------------------------------------------------------------

# Windows of the square's size at half-square steps, ranked by the registers
# whose centres they hold. A group goes to the centre of those registers, and
# takes their placement group, since the legalizer keeps every other cell out
# of a fence.
set half_window [expr {round($spare_window_um * $dbu / 2)}]
set spots {}
foreach {prefix label groups} $spare_units {
    if {![dict exists $unit_registers $prefix]} {
        error "spares: no registers of $prefix"
    }
    set windows {}
    foreach inst [dict get $unit_registers $prefix] {
        set box [$inst getBBox]
        set column [expr {[$box xCenter] / $half_window}]
        set row    [expr {[$box yCenter] / $half_window}]
        foreach {dx dy} {0 0 1 0 0 1 1 1} {
            dict lappend windows [list [expr {$column - $dx}] [expr {$row - $dy}]] $inst
        }
    }
    set ranked {}
    dict for {window members} $windows {
        lappend ranked [list [llength $members] $members]
    }

    set chosen {}
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        lassign $entry count members
        set sum_x 0
        set sum_y 0
        set fences {}
        foreach inst $members {
            set box [$inst getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
            dict incr fences [$inst getGroup]
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set near 0
        foreach spot $chosen {
            if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < $spare_spread_um * $dbu} {
                set near 1
            }
        }
        if {$near} {
            continue
        }
        set fence [lindex [lsort -integer -decreasing -stride 2 -index 1 $fences] 0]
        lappend chosen [list $x $y $count $fence]
        if {[llength $chosen] == $groups} {
            break
        }
    }
    if {[llength $chosen] < $groups} {
        error "spares: $prefix has room for [llength $chosen] of $groups groups"
    }

    set index 0
    foreach spot $chosen {
        lappend spots [list $label$index $prefix {*}$spot]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Row segments that the macros leave, by row from the bottom
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [[$block getCoreArea] yMin]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $row_bottom) / $row_height}] \
        [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each group is laid in three rows centred on its spot, on sites but over the
# placed cells, and the legalizer makes room later. Every input is tied low
# through the group's tie cell, and outputs stay open.
set tie_cell [$db findMaster $spare_tie_master]
set spares      {}
set spare_names {}
set tie_names   {}
foreach spot $spots {
    lassign $spot group prefix x y count fence

    set cells [list tie $tie_cell]
    set width 0
    foreach {kind master_name number} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set i 0} {$i < $number} {incr i} {
            lappend cells ${kind}_$i $master
            incr width [$master getWidth]
        }
    }
    set span [expr {($width + [$tie_cell getWidth]) / 3}]

    set sites {}
    set first_row [expr {round(double($y - $row_bottom) / $row_height)}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5} {
        if {[llength $sites] * 2 == [llength $cells]} {
            break
        }
        set row_index [expr {$first_row + $offset}]
        if {![dict exists $rows $row_index]} {
            continue
        }
        set row_y [expr {$row_bottom + $row_index * $row_height}]
        foreach segment [dict get $rows $row_index] {
            lassign $segment row_x0 row_x1 site orient
            set at [expr {$row_x0 + $site * round(double($x - $span / 2 - $row_x0) / $site)}]
            if {$at < $row_x0 || $at + $span > $row_x1} {
                continue
            }
            set edge $at
            foreach {kind master} [lrange $cells [expr {2 * [llength $sites]}] end] {
                if {$edge > $at && $edge + [$master getWidth] > $at + $span} {
                    break
                }
                lappend sites [list $edge $row_y $orient]
                incr edge [$master getWidth]
            }
            break
        }
    }
    if {[llength $sites] * 2 != [llength $cells]} {
        error "spares: no rows for group $group near [expr {$x / $dbu}], [expr {$y / $dbu}] um"
    }

    set tie_net [odb::dbNet_create $block spare_${group}_low]
    lappend tie_names spare_${group}_low
    foreach {kind master} $cells site $sites {
        lassign $site site_x site_y orient
        set name spare_${group}_$kind
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        set pin_type [expr {$kind eq "tie" ? "OUTPUT" : "INPUT"}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $pin_type} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }
        lappend spares [list $group $prefix $name $site_x $site_y $count]
        lappend spare_names $name
    }
    puts [format "Spare group %-10s %-28s %2d cells at %7.2f %7.2f um, %3d registers in the window%s" \
        $group $prefix [llength $sites] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count \
        [expr {$fence ne "NULL" ? " (fence [$fence getName])" : ""}]]
}

# Supplies first, since a dont_touch cell takes no new connection. The
# repairs then leave the spares, and their tie nets get no buffer.
connect_supplies
set_dont_touch [get_cells $spare_names]
set_dont_touch [get_nets $tie_names]

# ----------------------------------------------------------------------------
# Check at the end of the stage
# ----------------------------------------------------------------------------

# The check runs as place.tcl saves its database, after the repairs and the
# legalizer. It fails the stage on a spare missing or resized, an input off
# its group's tie net, a tie net with another driver or load, a lost
# dont_touch or a spare moved past the limit.
proc check_spares {command operation} {
    global block dbu spares spare_mix spare_tie_master spare_move_um report_dir

    set groups {}
    foreach spare $spares {
        dict set groups [lindex $spare 0] [lindex $spare 1]
    }
    set expected [dict create tie [list $spare_tie_master [dict size $groups]]]
    foreach {kind master number} $spare_mix {
        dict set expected $kind [list $master [expr {$number * [dict size $groups]}]]
    }
    set faults {}

    # Count by kind
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([^_]+)_([^_]+)(_\d+)?$} $name -> group kind]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $expected $kind] || [lindex [dict get $expected $kind] 0] ne $master} {
            lappend faults "$name is $master"
            continue
        }
        dict incr found $kind
    }
    set by_kind {}
    dict for {kind entry} $expected {
        lassign $entry master number
        set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        lappend by_kind "$kind $count"
        if {$count != $number} {
            lappend faults "$count of $number $kind spares ($master)"
        }
    }

    # Tie nets
    set tie_nets {}
    dict for {group prefix} $groups {
        set net [$block findNet spare_${group}_low]
        if {$net eq "NULL"} {
            lappend faults "spare_${group}_low is gone"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                lappend drivers $name
            } elseif {![string match spare_${group}_* $name]} {
                lappend faults "spare_${group}_low reaches $name"
            }
        }
        if {$drivers ne [list spare_${group}_tie]} {
            lappend faults "spare_${group}_low is driven by '[join $drivers {, }]'"
        }
        if {![$net isDoNotTouch]} {
            lappend faults "spare_${group}_low lost its dont_touch"
        }
        dict set tie_nets $group $net
    }

    # Inputs, dont_touch and moves
    set channel [open [file join $report_dir 6_spares.tsv] w]
    puts $channel "group\tunit\tinstance\tmaster\tx_um\ty_um\tregisters\tmove_um"
    set tied     0
    set untied   0
    set largest  0.0
    set farthest ""
    set moves    {}
    foreach spare $spares {
        lassign $spare group prefix name site_x site_y count
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name lost its dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $tie_nets $group] && [$iterm getNet] eq [dict get $tie_nets $group]} {
                incr tied
            } else {
                incr untied
                lappend faults "$name/[[$iterm getMTerm] getName] is off spare_${group}_low"
            }
        }

        lassign [$inst getLocation] x y
        set move [expr {hypot($x - $site_x, $y - $site_y) / $dbu}]
        if {$move > $spare_move_um} {
            lappend faults [format "%s moved %.2f um" $name $move]
        }
        if {$move >= $largest} {
            set largest  $move
            set farthest $name
        }
        if {![dict exists $moves $group] || $move > [dict get $moves $group]} {
            dict set moves $group $move
        }
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%d\t%.3f" $group $prefix $name \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $move]
    }
    close $channel

    dict for {group move} $moves {
        puts [format "Spare group %-10s %-28s largest move %5.2f um" $group [dict get $groups $group] $move]
    }
    puts "Spares by kind: [join $by_kind {, }]"
    puts "Spare inputs: $tied tied, $untied not"
    puts [format "Largest spare move: %.2f um (%s), limit %.1f um" $largest $farthest $spare_move_um]
    if {[llength $faults] > 0} {
        puts "Spare faults:"
        foreach fault [lrange $faults 0 19] {
            puts "  $fault"
        }
        error "spares: [lindex $faults 0] ([llength $faults] faults in all)"
    }
    puts "Spares: pass"
}
trace add execution save_stage enter check_spares
