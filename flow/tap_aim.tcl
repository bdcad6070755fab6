# ----------------------------------------------------------------------------
# tap_aim.tcl
# Unit gate taps aimed again on the routed database
# ----------------------------------------------------------------------------

# The tree stage aims the unit gate taps on placement parasitics, and routing
# then moved the update unit's group 9 ps earlier than the other groups. Here
# each tap chain is sized again on extracted wires: the tap buffer and the
# delay buffer ahead of it take any size and flavour, and the delay buffer
# may be added or taken out. The few changed cells are legalized and their
# nets rerouted, and the groups are measured again. A second round follows
# where the rerouted wires left the spread over the aim.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set start_time [clock seconds]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set aim_input  [flow_env AIM_INPUT 8_route]
set aim_output [flow_env AIM_OUTPUT 8_aim]
read_db [stage_file $aim_input odb]

set ::clock_tree_built 1
read_constraints
functional_mode
set_wire_parasitics
set_dont_use $dont_use_cells
set rules_file [file join $platform_dir rcx_patterns.rules]

set db    [ord::get_db]
set block [ord::get_db_block]
set unit_gate_pattern {*u_clock_gate.u_icg}
set aim_window 8.0

# tap and delay buffer masters, SLVT and LVT
set aim_taps {}
foreach drive {2 3 4 4f 5 6f 8 12f} {
    lappend aim_taps BUFx${drive}_ASAP7_75t_SL BUFx${drive}_ASAP7_75t_L
}
set aim_delays {}
foreach drive {2 3 4 6f} {
    lappend aim_delays BUFx${drive}_ASAP7_75t_SL
}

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

# The unit_clock_* cells ahead of a gate, the gate's side first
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

# Every fourth register stands for its group
proc sample {iterms} {
    set kept {}
    for {set index 0} {$index < [llength $iterms]} {incr index 4} {
        lappend kept [sta::db_to_sta [lindex $iterms $index]]
    }
    return $kept
}

set groups {}
set gates  {}
set gated  {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $unit_gate_pattern [$inst getName]] || [llength [gate_taps $inst]] == 0} {
        continue
    }
    set registers [registers_below [output_net $inst]]
    dict set groups [$inst getName] [sample $registers]
    dict set gates [$inst getName] $inst
    foreach iterm $registers {
        dict set gated $iterm 1
    }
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
# Offsets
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

proc references {} {
    return [list [pins_mean slow $::ungated] [pins_mean fast $::ungated]]
}

proc group_offsets {name} {
    lassign $::reference slow fast
    set pins [dict get $::groups $name]
    return [list [expr {[pins_mean slow $pins] - $slow}] [expr {[pins_mean fast $pins] - $fast}]]
}

# Larger of the two corners' spreads, ungated included, with one group's
# offsets replaced by a trial
proc worst_spread {offsets {name ""} {trial {}}} {
    if {$name ne ""} {
        dict set offsets $name $trial
    }
    set worst 0.0
    foreach index {0 1} {
        set values {0.0}
        dict for {group pair} $offsets {
            lappend values [lindex $pair $index]
        }
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    }
    return $worst
}

proc report_offsets {title offsets} {
    puts $title
    dict for {name pair} $offsets {
        puts [format "  %-46s %+6.1f ps at SS  %+6.1f ps at FF" [string map {\\ {}} $name] {*}$pair]
    }
    set slow_values [concat 0.0 [lmap pair [dict values $offsets] {lindex $pair 0}]]
    set fast_values [concat 0.0 [lmap pair [dict values $offsets] {lindex $pair 1}]]
    puts [format "  spread %.1f ps at SS, %.1f ps at FF" \
        [expr {[tcl::mathfunc::max {*}$slow_values] - [tcl::mathfunc::min {*}$slow_values]}] \
        [expr {[tcl::mathfunc::max {*}$fast_values] - [tcl::mathfunc::min {*}$fast_values]}]]
}

proc all_offsets {} {
    set ::reference [references]
    set found {}
    foreach name [dict keys $::groups] {
        dict set found $name [group_offsets $name]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Tap chains
# ----------------------------------------------------------------------------

# A gate whose tap has no delay buffer gets one beside the tap while the
# sizes are tried. It stays only where it is chosen.
set delay_index 0
proc ensure_delay {gate} {
    lassign [gate_taps $gate] tap delay
    if {$delay ne ""} {
        return $delay
    }
    set input [clock_input $tap]
    set box [$tap getBBox]
    set location [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [sta::db_to_sta $input] -location $location \
        -buffer_name unit_clock_delay_aim_$::delay_index -net_name unit_clock_delay_aim_$::delay_index
    incr ::delay_index
    [$input getNet] setSigType CLOCK
    return [[[$input getNet] getFirstOutput] getInst]
}

# The tap's input on the delay buffer's output, or past it on the net ahead
proc bypass {tap delay on} {
    set input [clock_input $tap]
    if {$input eq ""} {
        set input [$tap findITerm A]
    }
    $input disconnect
    if {$on} {
        $input connect [[clock_input $delay] getNet]
    } else {
        $input connect [output_net $delay]
    }
}

proc remove_delay {tap delay} {
    bypass $tap $delay 1
    set net [output_net $delay]
    odb::dbInst_destroy $delay
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

# Worst setup at SS, in ps
proc setup_slack {} {
    return [worst_slack -max -scene slow]
}

# Each configuration of one gate's chain is tried, and the one with the
# smallest worst spread is kept, the one that moves the group least where
# two are within 0.2 ps, since every move costs setup on some path. The
# setup floor is the goal's 40 ps or the start's slack, whichever is lower.
# Where no configuration keeps the floor, the chain goes back as it was.
proc aim_gate {name offsets setup_floor} {
    set gate [dict get $::gates $name]
    lassign [gate_taps $gate] tap had_delay
    set delay [ensure_delay $gate]
    set start_tap   [[$tap getMaster] getName]
    set start_delay [[$delay getMaster] getName]

    set start [dict get $offsets $name]

    set trials {}
    foreach delay_master [concat none $::aim_delays] {
        if {$delay_master eq "none"} {
            bypass $tap $delay 1
        } else {
            bypass $tap $delay 0
            $delay swapMaster [$::db findMaster $delay_master]
        }
        foreach tap_master $::aim_taps {
            $tap swapMaster [$::db findMaster $tap_master]
            set trial [group_offsets $name]
            set spread [worst_spread $offsets $name $trial]
            set distance [expr {max(abs([lindex $trial 0] - [lindex $start 0]), abs([lindex $trial 1] - [lindex $start 1]))}]
            lappend trials [list $spread $distance $delay_master $tap_master $trial]
        }
    }

    # Best first, by spread in 0.2 ps steps, then by the move
    set trials [lsort -command {apply {{a b} {
        set step_a [expr {round([lindex $a 0] / 0.2)}]
        set step_b [expr {round([lindex $b 0] / 0.2)}]
        if {$step_a != $step_b} {
            return [expr {$step_a < $step_b ? -1 : 1}]
        }
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
    }}} $trials]

    set kept 0
    foreach trial $trials {
        lassign $trial spread distance delay_master tap_master offset
        if {$delay_master eq "none"} {
            bypass $tap $delay 1
        } else {
            bypass $tap $delay 0
            $delay swapMaster [$::db findMaster $delay_master]
        }
        $tap swapMaster [$::db findMaster $tap_master]
        if {[setup_slack] >= $setup_floor} {
            set kept 1
            break
        }
    }
    if {!$kept} {
        set delay_master [expr {$had_delay eq "" ? "none" : $start_delay}]
        set tap_master   $start_tap
        set offset       $start
        set spread       [worst_spread $offsets]
        if {$delay_master eq "none"} {
            bypass $tap $delay 1
        } else {
            bypass $tap $delay 0
            $delay swapMaster [$::db findMaster $delay_master]
        }
        $tap swapMaster [$::db findMaster $tap_master]
        puts [format "  %-46s no configuration keeps %.1f ps of setup at SS" [string map {\\ {}} $name] $setup_floor]
    }
    if {$delay_master eq "none"} {
        remove_delay $tap $delay
    }
    puts [format "  %-46s %s and %s to %s and %s, %+.1f ps at SS, %+.1f at FF, worst spread %.1f ps" \
        [string map {\\ {}} $name] $start_delay $start_tap $delay_master $tap_master {*}$offset $spread]
    return $offset
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set drc_report [file join $report_dir ${aim_output}_drc.rpt]
set trunk_layers {M5 M7}
set rounds {}

extract_parasitics -for_timing -ext_model_file $rules_file
set current [all_offsets]
set setup_start [setup_slack]
set setup_floor [expr {min($setup_start, 40.0)}]
report_offsets "Groups as routed" $current
lappend rounds [list routed [worst_spread $current] $setup_start 0 0]

for {set round 1} {$round <= 2} {incr round} {
    if {[worst_spread $current] <= $aim_window} {
        break
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
    eco_start
    global_route -start_incremental

    puts "Round $round"
    foreach name [dict keys $groups] {
        dict set current $name [aim_gate $name $current $setup_floor]
    }
    set changes [eco_finish $drc_report]

    extract_parasitics -for_timing -ext_model_file $rules_file
    set current [all_offsets]
    report_offsets "Groups after round $round, rerouted" $current
    puts [format "  cells added %d, resized %d, moved %d, nets rerouted %d, router violations %d" \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes rerouted]] [dict get $changes violations]]
    lappend rounds [list "round $round" [worst_spread $current] [setup_slack] \
        [llength [dict get $changes rerouted]] [dict get $changes violations]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Unit gate taps aimed on [stage_file $aim_input odb]"
lappend lines "Parasitics from the layout tool's extraction"
lappend lines ""
lappend lines [format "  %-10s %14s %12s %10s %11s" Step "Worst spread" "Setup, SS" Rerouted Violations]
foreach row $rounds {
    lappend lines [format "  %-10s %11.1f ps %9.1f ps %10d %11d" {*}$row]
}
lappend lines ""
lappend lines "Group offsets from the ungated registers' mean"
dict for {name pair} $current {
    lappend lines [format "  %-46s %+6.1f ps at SS  %+6.1f ps at FF" [string map {\\ {}} $name] {*}$pair]
}
lappend lines [format "Run time %d s" [expr {[clock seconds] - $start_time}]]
set channel [open [file join $report_dir $aim_output.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

check_placement -verbose
save_stage $aim_output netlist
