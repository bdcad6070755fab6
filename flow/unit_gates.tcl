# ----------------------------------------------------------------------------
# unit_gates.tcl
# Unit clock gates tapped from the ungated tree
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, ahead of the SRAM taps. The tree
# builder hangs a unit gate like any sink, so the registers behind it arrive
# one gate and one sub-tree away from the ungated ones. Each outermost unit
# gate is taken off its leaf and clocked through a tap buffer from the
# ungated net whose arrival, plus the tap, the gate and the gate's own
# sub-tree, lands its registers on the ungated registers' mean. Gates that
# synthesis put inside a unit's domain stay in their parent's sub-tree.

set unit_gate_pattern  {*u_clock_gate.u_icg}
set unit_aim           5.0
set unit_window        10.0
set unit_reach         250.0
set sram_fast_lead     45.0
# SLVT taps scale between SS and FF as the tree's own SLVT buffers do. An
# LVT tap that suited SS left its group up to 14 ps early at FF once routed.
set unit_tap_sizes {}
foreach drive {2 3 4 4f 5 6f 8 12f} {
    lappend unit_tap_sizes BUFx${drive}_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

# Register clock pins below a net, through tree buffers and nested gates
proc registers_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[clock_driver $inst] || [string match ICG* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found [sta::db_to_sta $iterm]
            }
        }
    }
    return $found
}

# A unit gate is outermost when no other unit gate lies on its clock path
proc gate_parent {gate} {
    set net [[clock_input $gate] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match $::unit_gate_pattern [$inst getName]] && [macro_gate $inst] eq ""} {
            return $inst
        }
        set input [clock_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The macro that a gate clocks, if any: SRAM gates are tapped later
proc macro_gate {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                    return [$load getInst]
                }
            }
        }
    }
    return ""
}

set unit_gates_found {}
foreach inst [$block getInsts] {
    if {[string match $unit_gate_pattern [$inst getName]] && [macro_gate $inst] eq ""} {
        lappend unit_gates_found $inst
    }
}
set unit_gates_found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates_found]

set outer_gates {}
foreach gate $unit_gates_found {
    set parent [gate_parent $gate]
    if {$parent eq ""} {
        lappend outer_gates $gate
    } else {
        puts "Unit gate [$gate getName] stays inside [$parent getName]'s sub-tree"
    }
}

# Every fourth register stands for its group while the taps are aimed
proc sample {pins} {
    set kept {}
    for {set index 0} {$index < [llength $pins]} {incr index 4} {
        lappend kept [lindex $pins $index]
    }
    return $kept
}

set group_pins {}
set aim_pins   {}
set gated_pins {}
foreach gate $outer_gates {
    set output ""
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set pins [registers_below $output]
    dict set group_pins [$gate getName] $pins
    dict set aim_pins [$gate getName] [sample $pins]
    foreach pin $pins {
        dict set gated_pins $pin 1
    }
}

proc pins_mean {corner pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [pin_arrival $corner $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clocked register among [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

# Ungated clk registers, measured before any gate is hung
set ungated_pins {}
dict for {pin arrival} [dict get [register_arrivals slow] clk] {
    if {![dict exists $gated_pins $pin]} {
        lappend ungated_pins $pin
    }
}
set ungated_aim    [sample $ungated_pins]
set unit_reference [pins_mean slow $ungated_pins]
puts [format "Ungated registers: %d, mean at SS %.1f ps" [llength $ungated_pins] $unit_reference]

# ----------------------------------------------------------------------------
# Ungated nets
# ----------------------------------------------------------------------------

# From the clock port down through tree buffers only
proc ungated_nets {} {
    set nets {}
    set front [list [[$::block findBTerm clk] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Ungated nets within reach of a point, each with its driver's arrival and
# the place of its pin nearest the point
proc tap_candidates {x y} {
    set found {}
    foreach net [ungated_nets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^(unit|sram)_clock_} [$net getName]]} {
            continue
        }
        set nearest 1e12
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] - pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $nearest} {
                set nearest  $distance
                set near_x   $pin_x
                set near_y   $pin_y
            }
        }
        set distance [expr {$nearest / double($::dbu)}]
        if {$distance > $::unit_reach} {
            continue
        }
        set arrival [pin_arrival slow [sta::db_to_sta $driver]]
        if {$arrival ne ""} {
            lappend found [list $net $arrival $distance $near_x $near_y]
        }
    }
    return $found
}

proc best_tap {candidates wanted} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival distance
        set cost [expr {abs($arrival - $wanted) + 0.05 * $distance}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no ungated clock net within $::unit_reach um"
    }
    return $best
}

# A tree buffer left without loads goes, and so on up the tree
proc prune_tree {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set input [[clock_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The tap buffer stands beside the tapped net's nearest pin, so that the
# upper tree gains a stub and one input, and the buffer drives the way to
# the gate. A long stub on a trunk net would delay every register below it.
proc move_tap {buffer input candidate {prune 1}} {
    lassign $candidate net - - x y
    set old_net [$input getNet]
    if {$old_net ne $net} {
        $input disconnect
        $input connect $net
        if {$prune} {
            prune_tree $old_net
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

proc group_offset {pins reference {corner slow}} {
    return [expr {[pins_mean $corner $pins] - $reference}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# A tap is a buffer that drives one clock pin, aimed so that the pins it
# stands for lie at an offset from the ungated registers' mean, at SS and
# at FF for a unit gate. An SRAM's lead is there for the hold time of its
# inputs, so it is aimed at FF alone, where the lead is shortest: 45 ps
# there kept release 1.3's SRAM inputs free of hold buffers.
set taps {}
proc add_tap {name buffer clock pins offset corners} {
    dict set ::taps $name [dict create buffer $buffer clock $clock pins $pins offset $offset corners $corners]
}

# Each gate gets a tap buffer on its leaf, which then moves to the ungated
# net nearest in arrival
set index 0
foreach gate $outer_gates {
    set name   [$gate getName]
    set clock  [clock_input $gate]
    set pins   [dict get $aim_pins $name]
    puts [format "Unit gate %s: %d registers, %+.1f ps as built" $name [llength [dict get $group_pins $name]] \
        [group_offset $pins [pins_mean slow $ungated_aim]]]

    lassign [$clock getAvgXY] - pin_x pin_y
    set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [sta::db_to_sta $clock] -location $location \
        -buffer_name unit_clock_$index -net_name unit_clock_$index
    add_tap $name [[[$clock getNet] getFirstOutput] getInst] $clock $pins 0.0 {slow fast}
    incr index
}
estimate_parasitics -placement

# The SRAM taps that cts.tcl has set join the unit taps
proc add_sram_taps {} {
    foreach iterm $::sram_pins buffer $::tap_buffers {
        set clock ""
        foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$pin isInputSignal]} {
                set clock $pin
            }
        }
        add_tap [[$iterm getInst] getName] $buffer $clock [list [sta::db_to_sta $iterm]] [expr {-$::sram_fast_lead}] fast
    }
}

# The tap's size and flavour whose pins land nearest their offset, with the
# larger miss of the corners that count
proc tap_size {buffer pins corners offset reference fast_reference} {
    set best_size ""
    set best_error 1e9
    foreach size $::unit_tap_sizes {
        $buffer swapMaster [$::db findMaster $size]
        estimate_parasitics -placement
        set error 0.0
        if {"slow" in $corners} {
            set error [expr {max($error, abs([group_offset $pins $reference] - $offset))}]
        }
        if {"fast" in $corners} {
            set error [expr {max($error, abs([group_offset $pins $fast_reference fast] - $offset))}]
        }
        if {$error < $best_error} {
            set best_size  $size
            set best_error $error
        }
    }
    return [list $best_size $best_error]
}

# Where one buffer misses the aim at a corner, the tap becomes two SLVT
# buffers, which scale between the corners as the tree's own buffers do. A
# weak LVT buffer that suits SS leaves its group early at FF.
set delay_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set delay_index 0

proc tap_pair {name buffer pins corners offset reference fast_reference single} {
    set input [clock_input $buffer]
    set box [$buffer getBBox]
    set location [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
    set kept_size [[$buffer getMaster] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [sta::db_to_sta $input] \
        -location $location -buffer_name unit_clock_delay_$::delay_index -net_name unit_clock_delay_$::delay_index
    incr ::delay_index
    [$input getNet] setSigType CLOCK
    set delay [[[$input getNet] getFirstOutput] getInst]

    set best {}
    set best_error [lindex $single 1]
    foreach delay_size $::delay_sizes {
        $delay swapMaster [$::db findMaster $delay_size]
        foreach size [lsearch -all -inline $::unit_tap_sizes *_SL] {
            $buffer swapMaster [$::db findMaster $size]
            estimate_parasitics -placement
            set error 0.0
            if {"slow" in $corners} {
                set error [expr {max($error, abs([group_offset $pins $reference] - $offset))}]
            }
            if {"fast" in $corners} {
                set error [expr {max($error, abs([group_offset $pins $fast_reference fast] - $offset))}]
            }
            if {$error < $best_error} {
                set best [list $delay_size $size]
                set best_error $error
            }
        }
    }

    # The pair stays only where it does better than one buffer
    if {$best eq {}} {
        set net [[clock_input $delay] getNet]
        $input disconnect
        set delay_net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        $input connect $net
        $buffer swapMaster [$::db findMaster $kept_size]
        estimate_parasitics -placement
        return ""
    }
    $delay swapMaster [$::db findMaster [lindex $best 0]]
    $buffer swapMaster [$::db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    return "[lindex $best 0] and [lindex $best 1]"
}

# Every tap loads the upper tree a little, so the taps are aimed again at
# the ungated mean as it then stands
proc aim_taps {passes} {
    foreach {name value} {db {} taps {} ungated_aim {} unit_tap_sizes {}} {
        upvar #0 $name $name
    }
    for {set pass 0} {$pass < $passes} {incr pass} {
        set reference      [pins_mean slow $ungated_aim]
        set fast_reference [pins_mean fast $ungated_aim]
        dict for {name tap} $taps {
            dict with tap {}
            set input [clock_input $buffer]
            lassign [$clock getAvgXY] - pin_x pin_y

            # Nets are chosen by their arrival at SS, so an aim at FF alone
            # is scaled by the tree's insertion at the two corners
            set select [expr {"slow" in $corners ? $offset : $offset * $reference / $fast_reference}]

            # The tap's own delay, with its real wire and load, is known
            # once it stands
            for {set round 0} {$round < 3} {incr round} {
                set candidates [tap_candidates $pin_x $pin_y]
                set driver [[$input getNet] getFirstOutput]
                set delay  [expr {[pin_arrival slow [sta::db_to_sta $clock]] - [pin_arrival slow [sta::db_to_sta $driver]]}]
                set depth  [expr {[pins_mean slow $pins] - [pin_arrival slow [sta::db_to_sta $clock]]}]
                set best   [best_tap $candidates [expr {$reference + $select - $depth - $delay}]]
                if {[lindex $best 0] eq [$input getNet]} {
                    break
                }
                move_tap $buffer $input $best
            }

            # Size and flavour take up what the choice of net leaves, at
            # both corners, since LVT and SLVT taps scale apart. Where no
            # size comes within the aim, the nets next nearest in arrival
            # are tried as well.
            set wanted [expr {$reference + $select - $depth - $delay}]
            set choice [tap_size $buffer $pins $corners $offset $reference $fast_reference]
            set choice [linsert $choice 0 $best]
            if {[lindex $choice 2] > $::unit_aim} {
                set others [lsort -real -index 1 [lmap candidate $candidates {
                    list $candidate [expr {abs([lindex $candidate 1] - $wanted) + 0.05 * [lindex $candidate 2]}]
                }]]
                set left [list [$input getNet]]
                foreach other [lrange $others 1 3] {
                    set candidate [lindex $other 0]
                    move_tap $buffer $input $candidate 0
                    lappend left [lindex $candidate 0]
                    set trial [linsert [tap_size $buffer $pins $corners $offset $reference $fast_reference] 0 $candidate]
                    if {[lindex $trial 2] < [lindex $choice 2]} {
                        set choice $trial
                    }
                }
                move_tap $buffer $input [lindex $choice 0] 0
                foreach net $left {
                    if {$net ne [$input getNet]} {
                        prune_tree $net
                    }
                }
            }
            $buffer swapMaster [$db findMaster [lindex $choice 1]]
            estimate_parasitics -placement
            set best_size [lindex $choice 1]
            if {[lindex $choice 2] > $::unit_aim} {
                set pair [tap_pair $name $buffer $pins $corners $offset $reference $fast_reference [lrange $choice 1 2]]
                if {$pair ne ""} {
                    set best_size $pair
                }
            }
            puts [format "Pass %d, %s: tapped from %s through %s, %+.1f ps at SS, %+.1f at FF (aim %+.1f)" \
                $pass $name [[$input getNet] getName] $best_size \
                [group_offset $pins $reference] [group_offset $pins $fast_reference fast] $offset]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

aim_taps 2

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# Group means against the ungated registers at both corners. Each group aims
# within 5 ps of the ungated mean at SS, and the stage stops where the
# means, ungated included, spread over more than 10 ps at either corner.
proc unit_gate_window {{stop 1}} {
    foreach {name value} {outer_gates {} group_pins {} ungated_pins {} unit_aim {} unit_window {}} {
        upvar #0 $name $name
    }
    set misses 0
    puts "Gated groups against the ungated registers"
    foreach corner {slow fast} {
        set reference [pins_mean $corner $ungated_pins]
        set offsets {0.0}
        puts [format "  %-6s %-44s %6d %8.1f ps" $corner ungated [llength $ungated_pins] $reference]
        foreach gate $outer_gates {
            set pins [dict get $group_pins [$gate getName]]
            set offset [expr {[pins_mean $corner $pins] - $reference}]
            lappend offsets $offset
            set note ""
            if {$corner eq "slow" && abs($offset) > $unit_aim} {
                set note "beyond the aim"
            }
            puts [format "  %-6s %-44s %6d %+8.1f ps  %s" $corner [$gate getName] [llength $pins] $offset $note]
        }
        set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
        set verdict pass
        if {$spread > $unit_window} {
            set verdict FAIL
            incr misses
        }
        puts [format "  %-6s spread %.1f ps  %s" $corner $spread $verdict]
    }
    if {$misses && $stop} {
        error "gated group means spread over more than $unit_window ps"
    }
}

# A first look: the taps are aimed again once the SRAMs are tapped
unit_gate_window 0
