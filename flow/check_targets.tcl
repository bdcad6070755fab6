# ----------------------------------------------------------------------------
# check_targets.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set placed [flow_env CHECK_DB [stage_file 6_place odb]]
read_libraries
read_db $placed
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fails 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc verdict {name ok figure} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
    if {!$ok} {
        incr ::fails
    }
}

set core   [$block getCoreArea]
set die    [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fill is told apart as in slvt_share.tcl and left out of the cell area, so
# that a database which keeps its fill reads the same as before fill.
set cell_area  0.0
set macro_area 0.0
set fill_count 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        incr fill_count
    } elseif {[$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The die and core were frozen with the RTL. They are held here apart from
# the floorplan's settings, so that a changed setting fails too.
set frozen_die  {0 0 292.14 225.72}
set frozen_core {2.16 2.16 289.98 223.56}
set die_um  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {um $value}]
set outline_ok 1
foreach value [concat $die_um $core_um] frozen [concat $frozen_die $frozen_core] {
    if {round($value * $dbu) != round($frozen * $dbu)} {
        set outline_ok 0
    }
}
verdict outline $outline_ok [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f, %.2f (aspect %.3f)" \
    [um [$die dx]] [um [$die dy]] $core_w $core_h [um [$core xMin]] [um [$core yMin]] [expr {$core_w / $core_h}]]

# In the frozen outline a smaller netlist only leaves more room, so the bound
# is an upper one. Runs 4 and 5 placed at 53.2% and routed cleanly at 54.1%.
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
verdict utilization [expr {$utilization <= 56.0}] \
    [format "%.1f%% of the core after placement, at most 56%%, %d fill cells left out" $utilization $fill_count]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The pin edge is found from the clk pin, so the check does not lean on the
# orientation table of the floorplan.
set rows [dict create]
foreach inst $macros {
    set name [plain_name $inst]
    set box  [$inst getBBox]
    set clk  [[$inst findITerm clk] getBBox]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {$mid_x < $centre ? "west" : "east"}]
    set row  [expr {$mid_y > ([$core yMin] + [$core yMax]) / 2.0 ? "north" : "south"}]
    dict lappend rows $side,$row $name

    set want_side [expr {[string match *sample_ram* $name] ? "west" : "east"}]
    set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set clk_x [expr {([$clk xMin] + [$clk xMax]) / 2.0}]
    set clk_y [expr {([$clk yMin] + [$clk yMax]) / 2.0}]
    set pins_inward  [expr {abs($clk_x - $centre) < abs($mid_x - $centre)}]
    set control_band [expr {$row eq "north" ? $clk_y < $mid_y : $clk_y > $mid_y}]
    set orient [$inst getOrient]
    verdict "macro $name" [expr {[[$inst getMaster] getName] eq $macro_master && $side eq $want_side
        && $flush && $orient in {R0 MX MY R180} && $pins_inward && $control_band}] \
        "$side $row $orient flush=$flush pins_to_centre=$pins_inward control_to_band=$control_band"

    # Channel at the pin edge, free of macros, with a soft blockage at its mouth
    set edge [expr {$clk_x < $mid_x ? [$box xMin] : [$box xMax]}]
    set step [expr {round($pin_channel * $dbu)}]
    set cx0  [expr {$clk_x < $mid_x ? $edge - $step : $edge}]
    set cx1  [expr {$cx0 + $step}]
    set mouth [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
    set clear 1
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < $cx1 && [$obox xMax] > $cx0
            && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
            set clear 0
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$blockage isSoft] && [$bbox xMin] <= $cx0 && [$bbox xMax] >= $cx1
            && [$bbox yMin] < $mouth && [$bbox yMax] > $mouth} {
            set covered 1
        }
    }
    verdict "channel $name" [expr {$clear && $covered}] \
        [format "%.0f um at x=%.2f, clear=%d, soft blockage at the mouth=%d" $pin_channel [um $edge] $clear $covered]
}
set counts [lmap key {west,north west,south east,north east,south} {
    expr {[dict exists $rows $key] ? [llength [dict get $rows $key]] : 0}
}]
verdict "macro rows" [expr {$counts eq {2 2 3 2}}] "NW NS EN ES = $counts"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_sides {
    sample_*    west
    est_*       east
    s_axi_*     south
    frame_*     south
    axi_phase   south
    test_mode   south
    scan_*      south
    clk         south
    rst_n       south
}
set misplaced {}
set top_pin_layer 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set edges [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    set want {}
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq "" || ![dict get $edges $want]} {
        lappend misplaced $name
    }
    if {$name in {clk rst_n} && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) > 5 * $dbu} {
        lappend misplaced $name
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set top_pin_layer [expr {max($top_pin_layer, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] off their edge [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech  [$db getTech]
set m7    [[$tech findLayer M7] getRoutingLevel]
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set top_clock  [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]
set supply_pins {}
foreach net [list $power_net $ground_net] {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend supply_pins [[$shape getTechLayer] getName]
            }
        }
    }
}
verdict "routing layers" [expr {$top_signal <= $m7 && $top_clock <= $m7 && $top_pin_layer <= $m7
    && [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq $supply_pin_layer}] \
    "signal $signal_layers, clock $clock_layers, supply pins on [lsort -unique $supply_pins]"

# ----------------------------------------------------------------------------
# Register fanout
# ----------------------------------------------------------------------------

set worst 0
set over 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            set worst [expr {max($worst, $loads)}]
            incr over [expr {$loads > $max_fanout}]
        }
    }
}
verdict "register fanout" [expr {$over == 0}] "largest $worst, $over over $max_fanout"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Links are followed back through the buffers and inverter pairs that repair
# may have added. An odd count of inverters is reported as a different net.
proc source_net {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list $net [expr {$inversions % 2}]]
}

proc port_of {net} {
    set bterms [$net getBTerms]
    return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
}

set chain_file [file join [file dirname $placed] scan_chains.tsv]
set chains [dict create]
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match chain\t* $line]} {
        continue
    }
    lassign [split $line \t] chain position name cell clock
    dict lappend chains $chain $name
}
close $channel

set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_flops [plain_name $inst] $inst
    }
}

set chain_faults {}
set lengths {}
set listed 0
dict for {chain names} $chains {
    set previous_net [$block findNet "$scan_in_port\[$chain\]"]
    set expected [source_net $previous_net]
    set previous {}
    set length 0
    foreach name $names {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            lappend chain_faults "$chain: no instance $name"
            break
        }
        set is_flop [dict exists $scan_flops $name]
        set in_pin [expr {$is_flop ? "SI" : "D"}]
        if {[source_net [[$inst findITerm $in_pin] getNet]] ne $expected} {
            lappend chain_faults "$chain: $name/$in_pin not on the chain"
        }
        set clock [get_name [get_property [get_pins $name/CLK] clocks]]
        if {$previous ne {} && $is_flop && [dict get $previous clock] ne $clock
            && [dict get $previous kind] ne "latch"} {
            lappend chain_faults "$chain: no lockup latch before $name"
        }
        if {$previous ne {} && !$is_flop && [dict get $previous clock] ne $clock} {
            lappend chain_faults "$chain: lockup latch $name off the launching clock"
        }
        if {$is_flop} {
            incr length
            incr listed
            if {[source_net [[$inst findITerm SE] getNet]] ne [source_net [$block findNet $scan_enable_port]]} {
                lappend chain_faults "$chain: $name/SE off $scan_enable_port"
            }
            set expected [source_net [[$inst findITerm QN] getNet]]
        } else {
            set expected [source_net [[$inst findITerm Q] getNet]]
        }
        set previous [dict create name $name clock $clock kind [expr {$is_flop ? "flop" : "latch"}] inst $inst]
    }
    if {[source_net [$block findNet "$scan_out_port\[$chain\]"]] ne $expected} {
        lappend chain_faults "$chain: $scan_out_port\[$chain\] not driven by the last element"
    }

    # The last flip-flop must not be a synchronizer's first stage
    set data [lindex [source_net [[[dict get $previous inst] findITerm D] getNet]] 0]
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"
                    && [port_of [lindex [source_net [$input getNet]] 0]] in $reset_ports} {
                    lappend chain_faults "$chain: ends on a synchronizer's first stage"
                }
            }
        }
    }
    if {[port_of $data] in $reset_ports} {
        lappend chain_faults "$chain: ends on a synchronizer's first stage"
    }
    lappend lengths $length
}
set lengths [lsort -integer $lengths]
verdict "scan chains" [expr {[dict size $chains] == $scan_chain_count && [llength $chain_faults] == 0
    && $listed == [dict size $scan_flops] && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
    "[dict size $chains] chains of $lengths, $listed of [dict size $scan_flops] flip-flops listed, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

puts "$fails of the targets missed"
if {$fails > 0} {
    exit 1
}
