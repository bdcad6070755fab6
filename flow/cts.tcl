# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock taps and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Both corners are loaded, so that repair sees setup at SS and hold at FF
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db [stage_file 6_place odb]
read_constraints
set_wire_parasitics
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, the trunk's M5 has 19
set_wire_rc -clock -layer M5
set trunk_layers {M5 M7}
set_routing_layers -clock [join $trunk_layers -]

set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer  BUFx24_ASAP7_75t_SL
set gate_cell    ICGx2_ASAP7_75t_SL
set tap_buffer   BUFx4_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL

set max_skew     60
set tap_lead     50.0
set tap_reach    100.0
set axi_window   10.0

# Every clock gate drives its registers at the end of the tree, and the RVT
# x1 gate from synthesis is slow there. The SLVT x2 gate of the same function
# took 40 ps off the insertion at SS (255 against 296 ps).
set gate_master [$db findMaster $gate_cell]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "Clock gates swapped to $gate_cell: $gate_count"
detailed_placement

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# A fence keeps every cell outside its group out, the tree's and the repair's
# buffers too. Leaves of the south units were then driven from the fence's
# edge over 35 um of wire (100 ps of slew, 380 ps of insertion), so the fences
# are dissolved once placement has put their cells in place.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Where each SRAM has its own clock gate (::sram_gates), the gate's clock pin
# goes to the tap in place of the macro's, which stays on the gate's output.
# The gate then stands beside the macro's clock pin.
if {[info exists ::sram_gates]} {
    source [file join [file dirname [info script]] sram_gates.tcl]
}

# The tree builder would put the nine SRAMs on a macro tree of their own,
# clocked well before the registers. Their pins leave the clock net here and
# are hung on the register tree once it is built.
set sram_pins {}
set tap_pins  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
            lappend sram_pins $iterm
            if {[info exists ::sram_gates]} {
                lappend tap_pins [sram_gate_clock $iterm]
            } else {
                lappend tap_pins $iterm
            }
        }
    }
}
foreach pin $tap_pins {
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $root_buffer \
    -buf_list $tree_buffers \
    -max_skew $max_skew \
    -apply_ndr none

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latency of each register clock pin at one corner, midway between early and
# late, by clock. Macros and clock gates are no registers here.
proc register_arrivals {corner} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [clock_driver $inst]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            dict set found $clock $pin [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc pin_arrival {corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Tree buffers are the one-input cells on clock nets. Nets that drive only
# tree buffers form the trunk, and everything else is a leaf.
proc tree_buffer {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && ![[$inst getMaster] isSequential] && [clock_driver $inst]}]
}

create_ndr -name clock_trunk -width [list [join $trunk_layers :] *2] -spacing [list [join $trunk_layers :] *2]

set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] == 0} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![tree_buffer [$iterm getInst]]} {
            set trunk 0
            break
        }
    }
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend trunk_nets $net
    }
}
puts "Trunk nets with the double rule: [llength $trunk_nets]"

# ----------------------------------------------------------------------------
# Unit gate taps
# ----------------------------------------------------------------------------

# Where the unit gates are tapped from the ungated tree (::unit_gates), they
# are hung ahead of the SRAMs, whose taps then count from the mean that
# results (flow/unit_gates.tcl)
if {[info exists ::unit_gates]} {
    source [file join [file dirname [info script]] unit_gates.tcl]
}

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

# Ungated nets of the register tree, from the clock port down through tree
# buffers only
set ungated {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[string match unit_clock_* [$net getName]]} {
        continue
    }
    lappend ungated $net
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

# Each SRAM gets its own buffer near its clock pin, fed from the ungated net
# whose arrival plus the buffer's delay comes nearest the register mean less
# the planned advance. The early clock gives the SRAM inputs hold margin at FF, and their
# paths have setup slack to spare.
set arrivals    [register_arrivals slow]
set clock_mean  [mean [dict values [dict get $arrivals clk]]]
set tap_target  [expr {$clock_mean - $tap_lead}]
puts [format "Register tree mean at SS %.1f ps, SRAM tap target %.1f ps" $clock_mean $tap_target]

# The ungated net within reach of a point whose arrival comes nearest the one
# wanted; a far net costs a little more than a near one
proc nearest_tap {x y wanted} {
    set best ""
    set best_cost 1e9
    foreach net $::ungated {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($::dbu)}]
        if {$distance > $::tap_reach} {
            continue
        }
        set arrival [pin_arrival slow [sta::db_to_sta $driver]]
        if {$arrival eq ""} {
            continue
        }
        set cost [expr {abs($arrival - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no ungated clock net within $::tap_reach um of ($x, $y)"
    }
    return $best
}

set tap_buffers {}
set index 0
foreach iterm $sram_pins tap_pin $tap_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set side [expr {[$inst getOrient] in {R0 MX} ? -1.5 : 1.5}]
    set lead 22.0
    if {$tap_pin ne $iterm} {
        place_sram_gate [$tap_pin getInst] $pin_x $pin_y $side
        set side [expr {3.0 * $side}]
        set lead [expr {$lead + $sram_gate_delay}]
    }
    $tap_pin connect [nearest_tap $pin_x $pin_y [expr {$tap_target - $lead}]]
    set location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell $tap_buffer -load_pins [sta::db_to_sta $tap_pin] -location $location \
        -buffer_name sram_clock_$index -net_name sram_clock_$index
    lappend tap_buffers [[[$tap_pin getNet] getFirstOutput] getInst]
    incr index
}
detailed_placement
estimate_parasitics -placement

# The delay from the tap net's driver to the SRAM pin, with the real wires and
# load, is known only once the buffer stands, so each tap is chosen again with
# the delay measured
for {set round 0} {$round < 3} {incr round} {
    foreach iterm $sram_pins buffer $tap_buffers {
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} {
                set input $pin
            }
        }
        set driver [[$input getNet] getFirstOutput]
        set delay [expr {[pin_arrival slow [sta::db_to_sta $iterm]] - [pin_arrival slow [sta::db_to_sta $driver]]}]
        lassign [$input getAvgXY] - x y
        set net [nearest_tap $x $y [expr {$tap_target - $delay}]]
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
        }
    }
    estimate_parasitics -placement
}

# A gated SRAM's gate is sized first, to the arrival nearest the target
if {[info exists ::sram_gates]} {
    foreach iterm $sram_pins tap_pin $tap_pins {
        set gate [$tap_pin getInst]
        set best ""
        set best_error 1e9
        foreach name $sram_gate_sizes {
            $gate swapMaster [$db findMaster $name]
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival slow [sta::db_to_sta $iterm]] - $tap_target)}]
            if {$error < $best_error} {
                set best $name
                set best_error $error
            }
        }
        $gate swapMaster [$db findMaster $best]
    }
}

# The tree's arrivals near a macro lie 20 to 40 ps apart, so the tap buffer's
# size and flavour take up what the choice of net leaves
set tap_sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
foreach iterm $sram_pins buffer $tap_buffers {
    set best ""
    set best_error 1e9
    foreach name $tap_sizes {
        $buffer swapMaster [$db findMaster $name]
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival slow [sta::db_to_sta $iterm]] - $tap_target)}]
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    $buffer swapMaster [$db findMaster $best]
}
detailed_placement
estimate_parasitics -placement

puts "SRAM clock arrivals at SS"
foreach iterm $sram_pins {
    set arrival [pin_arrival slow [sta::db_to_sta $iterm]]
    puts [format "  %-44s %6.1f ps  (%+.1f from the register mean)" [[$iterm getInst] getName] $arrival [expr {$arrival - $clock_mean}]]
}
if {[info exists ::sram_gates] && [check_sram_gates] > 0} {
    error "a macro clock pin is not driven by its own gate"
}

# ----------------------------------------------------------------------------
# clk_axi alignment
# ----------------------------------------------------------------------------

# The AXI budgets count from clk_axi's mean arrival while the master runs on
# clk, so both means must agree. Where clk_axi comes early, the leaf net with
# the earliest registers gets one more buffer ahead of its loads, one net at a
# time, until the means lie within the window.
set arrivals [register_arrivals slow]
for {set round 0} {$round < 40} {incr round} {
    set clock_mean [mean [dict values [dict get $arrivals clk]]]
    set axi_pins   [dict get $arrivals clk_axi]
    set offset     [expr {[mean [dict values $axi_pins]] - $clock_mean}]
    puts [format "clk_axi mean %+.1f ps from clk" $offset]
    if {$offset >= -$axi_window} {
        break
    }

    set earliest [lindex [lsort -real -stride 2 -index 1 $axi_pins] 0]
    set loads {}
    foreach iterm [[[sta::sta_to_db_pin $earliest] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sta::db_to_sta $iterm]
        }
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
        -buffer_name axi_delay_$round -net_name axi_delay_$round
    estimate_parasitics -placement
    set arrivals [register_arrivals slow]
}
if {$offset > $axi_window} {
    puts [format "Warning: clk_axi lies %.1f ps after clk, and delay cannot take that back" $offset]
}

# The AXI budgets hold only with the two means within 30 ps
set axi_limit 30.0
set offset [expr {[mean [dict values [dict get $arrivals clk_axi]]] - [mean [dict values [dict get $arrivals clk]]]}]
if {abs($offset) > $axi_limit} {
    error [format "clk_axi mean lies %+.1f ps from clk's, more than %.0f ps" $offset $axi_limit]
}
detailed_placement

# The SRAM taps and the clk_axi delays load the upper tree, so the unit
# gates and the SRAM taps are aimed again together
if {[info exists ::unit_gates]} {
    add_sram_taps
    aim_taps 3
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin $repair_setup_margin
set hold_margin  $repair_hold_margin

# Where an implementation asks for it (::keep_port_buffers), the buffers that
# meet the ports are held, so that no repair takes one out
if {[info exists ::keep_port_buffers]} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair alone may take the cells that an implementation names
# (::hold_cells)
if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
}
detailed_placement
check_placement -verbose

if {[info exists ::unit_gates]} {
    estimate_parasitics -placement
    unit_gate_window
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set timing_report [file join $report_dir 7_cts_timing.rpt]
file delete $timing_report
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

save_stage 7_cts netlist
