# ----------------------------------------------------------------------------
# tap_trim.tcl
# Unit gate taps trimmed on the routed database
# ----------------------------------------------------------------------------

# The tree stage aims the unit gate taps on placement parasitics, and routing
# moves a group's mean by a few ps at one corner more than at the other. On
# the routed database each tap buffer, the gate and the gate's first buffers
# may take their other flavour, LVT or SLVT, which has the same outline and
# pins, so no wire changes. A swap is
# kept where it narrows the larger of the two corners' spreads of the group
# means, ungated included, and costs neither setup at SS nor hold at FF.

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set trim_input  [flow_env TRIM_INPUT 8_hold]
set trim_output [flow_env TRIM_OUTPUT 8_trim]
read_db [stage_file $trim_input odb]

set ::clock_tree_built 1
read_constraints
functional_mode
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set db    [ord::get_db]
set block [ord::get_db_block]
set unit_gate_pattern {*u_clock_gate.u_icg}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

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
            if {[clock_cell $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend front $next
                }
            } elseif {[[$inst getMaster] isSequential]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Cells whose flavour moves a group: its tap buffers (the chain of
# unit_clock_* cells ahead of the gate), the gate and the buffers that the
# gate drives
proc group_cells {gate} {
    set cells [concat [gate_taps $gate] [list $gate]]
    foreach iterm [[output_net $gate] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_cell $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc gate_taps {gate} {
    set taps {}
    set input [clock_input $gate]
    while {$input ne ""} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match unit_clock_* [[$driver getInst] getName]]} {
            break
        }
        lappend taps [$driver getInst]
        set input [clock_input [$driver getInst]]
    }
    return $taps
}

# Every fourth register stands for its group while swaps are tried
proc sample {iterms} {
    set kept {}
    for {set index 0} {$index < [llength $iterms]} {incr index 4} {
        lappend kept [sta::db_to_sta [lindex $iterms $index]]
    }
    return $kept
}

set groups    {}
set taps      {}
set gated     {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $unit_gate_pattern [$inst getName]] || [llength [gate_taps $inst]] == 0} {
        continue
    }
    set registers [registers_below [output_net $inst]]
    dict set groups [$inst getName] [sample $registers]
    foreach iterm $registers {
        dict set gated $iterm 1
    }
    set taps [concat $taps [group_cells $inst]]
}
if {[dict size $groups] == 0} {
    error "no unit gate with a tap: the tree stage did not tap the unit gates"
}

set ungated {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [clock_cell $inst] || [dict exists $gated $iterm]} {
        continue
    }
    if {[lsearch -exact [get_name [get_property $pin clocks]] clk] >= 0} {
        lappend ungated $iterm
    }
}
set ungated [sample $ungated]

# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

proc pins_mean {corner pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clocked register among [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

# Offsets of the groups from the ungated mean, by corner
proc offsets {} {
    set found {}
    foreach corner {slow fast} {
        set reference [pins_mean $corner $::ungated]
        dict for {name pins} $::groups {
            dict set found $corner $name [expr {[pins_mean $corner $pins] - $reference}]
        }
    }
    return $found
}

proc spread {offsets corner} {
    set values [concat 0.0 [dict values [dict get $offsets $corner]]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc worst {offsets} {
    return [expr {max([spread $offsets slow], [spread $offsets fast])}]
}

# Worst setup at SS and hold at FF, in ps
proc slacks {} {
    return [list [worst_slack -max -scene slow] [worst_slack -min -scene fast]]
}

proc twin {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc report_offsets {title offsets} {
    puts $title
    dict for {name value} [dict get $offsets slow] {
        puts [format "  %-46s %+6.1f ps at SS  %+6.1f ps at FF" [string map {\\ {}} $name] $value \
            [dict get $offsets fast $name]]
    }
    puts [format "  spread %.1f ps at SS, %.1f ps at FF" [spread $offsets slow] [spread $offsets fast]]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set current [offsets]
lassign [slacks] setup_before hold_before
report_offsets "Groups before the trim" $current

set kept 0
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach tap $taps {
        set master [[$tap getMaster] getName]
        set other  [twin $master]
        if {$other eq ""} {
            continue
        }
        $tap swapMaster [$db findMaster $other]
        set trial [offsets]
        lassign [slacks] setup hold
        set setup_ok [expr {$setup >= min($setup_before, 40.0)}]
        set hold_ok  [expr {$hold >= min($hold_before, 10.0)}]
        if {[worst $trial] < [worst $current] - 0.2 && $setup_ok && $hold_ok} {
            set current $trial
            incr changed
            incr kept
            puts [format "Round %d: %s %s to %s, worst spread %.1f ps" $round [$tap getName] $master $other [worst $trial]]
        } else {
            $tap swapMaster [$db findMaster $master]
        }
    }
    if {$changed == 0} {
        break
    }
}

lassign [slacks] setup_after hold_after
report_offsets "Groups after the trim" $current
puts [format "Cells swapped %d of %d, worst setup %.1f ps (was %.1f), worst hold %.1f ps (was %.1f), %d s" \
    $kept [llength $taps] $setup_after $setup_before $hold_after $hold_before [expr {[clock seconds] - $start_time}]]

save_stage $trim_output netlist
