# ----------------------------------------------------------------------------
# recover.tcl
# Post-route recovery of SLVT cells and cell size
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Database, modes and corners
# ----------------------------------------------------------------------------

# corner   library  scene in shift mode
set corners {
    slow     SS       shift_slow
    typical  TT       shift_typical
    fast     FF       shift_fast
}
define_corners {*}[lmap {corner tag shift_scene} $corners {set corner}]
set corner_libs {}
foreach lib $lib_files {
    foreach {corner tag shift_scene} $corners {
        set file [string map [list _SS_ _${tag}_] $lib]
        dict lappend corner_libs $corner $file
        read_liberty -corner $corner $file
    }
}
set recover_input  [flow_env RECOVER_INPUT 8_hold]
set recover_output [flow_env RECOVER_OUTPUT 8_recover]
read_db [stage_file $recover_input odb]
set ::clock_tree_built 1

set_mode func
read_constraints
foreach sdc [flow_env SHIFT_SDC_FILES [file join $repo_dir constraints shift.sdc]] {
    read_sdc -mode shift [file normalize $sdc]
}
foreach {corner tag shift_scene} $corners {
    define_scene $shift_scene -mode shift -liberty [dict get $corner_libs $corner]
}

set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db    [ord::get_db]

set setup_scenes {slow shift_slow}
set hold_scenes  {typical shift_typical fast shift_fast}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Fill is put back by the finish stage
remove_fillers

set rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules_file

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Every path through a changed cell keeps this setup slack at SS, in ps
set setup_floor 40.0

# No hold check below this slack may lose any, at TT or FF in either mode.
# Sign-off asks 10 ps, and the hold ECO left internal paths at 13 ps or more
# in the layout tool's reading.
set hold_floor  20.0

# Slack lost to rounding between one timing update and the next
set tolerance   0.01

# Share of a cell's delay that a change is taken to add, to pace the
# reverts along a failing path
set delay_share 0.3

# Most levels up a path's side inputs at which a changed cell is sought
# when the path lost slack with no changed cell on it
set side_depth  6

# ----------------------------------------------------------------------------
# Cells left alone
# ----------------------------------------------------------------------------

# The clock network is traced from the clock ports through the tree's
# buffers, inverters and gates (unit and SRAM gates, taps and the divider's
# gate). Registers, latches, clock gates and macros are left as they are, so
# that no clock pin changes its load, and so are the spare cells, the cells
# on a port's net, whose views the parent reads, and the tie cells.
set clock_cells {}
set nets {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets $net
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $clock_cells [$inst getName]]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
        } elseif {[$master isSequential] || [$master isBlock]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
}

proc left_alone {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::clock_cells [$inst getName]] || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]
        || [$master getType] ne "CORE" || [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP|SDF|DFF|DLL|DHL)} $name]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

# A changed cell keeps its outline and its pins, so that no wire changes. An
# SLVT master's LVT twin always does. A smaller size is a master of the same
# function and flavour with a weaker drive and no more area, barred by no
# dont-use pattern. A narrower master would need its nets routed again, and
# the router then also moves neighbouring nets and clock nets, which shifts
# slack on paths that the change never touched.
proc usable {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# Signal pins with their shapes, by layer
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [list [$mterm getName] [lsort $boxes]]
    }
    return [lsort -index 0 $shapes]
}

set outlines {}
proc same_outline {master other} {
    set key [$master getName]/[$other getName]
    if {![dict exists $::outlines $key]} {
        dict set ::outlines $key [expr {[$master getWidth] == [$other getWidth]
            && [$master getHeight] == [$other getHeight] && [pin_shapes $master] eq [pin_shapes $other]}]
    }
    return [dict get $::outlines $key]
}

# Function, drive and flavour from a master's name (AO221x2_ASAP7_75t_SL is
# AO221, 2 and SL, and NAND2x1p5 has a drive of 1.5)
proc master_kind {name} {
    if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)(p[0-9]+)?[a-zA-Z]*_ASAP7_75t_(L|SL)$} $name -> function whole fraction flavour]} {
        return ""
    }
    return [list $function [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}] $flavour]
}

set families {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set kind [master_kind [$master getName]]
        if {$kind ne "" && [usable [$master getName]] && [$master getType] eq "CORE"} {
            lassign $kind function drive flavour
            dict lappend families $function/$flavour [list $drive [$master getName] $master]
        }
    }
}

proc vt_twin {master} {
    if {![regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_L twin_name]} {
        return ""
    }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL" || ![usable $twin_name] || ![same_outline $master $twin]} {
        return ""
    }
    return $twin
}

# The next weaker master of the same outline
proc smaller_master {master} {
    set kind [master_kind [$master getName]]
    if {$kind eq ""} {
        return ""
    }
    lassign $kind function drive flavour
    if {![dict exists $::families $function/$flavour]} {
        return ""
    }
    set best ""
    foreach entry [lsort -real -index 0 [lsort -index 1 [dict get $::families $function/$flavour]]] {
        lassign $entry other_drive other_name other
        if {$other_drive < $drive && [master_area $other] <= [master_area $master] && [same_outline $master $other]} {
            set best $other
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Timing helpers
# ----------------------------------------------------------------------------

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}

# Worst setup slack of the paths through a cell
proc through_slack {inst} {
    set worst 1e9
    foreach pin [output_pins $inst] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slack of each endpoint under a limit, with its path
proc endpoint_paths {delay scenes limit} {
    set found {}
    foreach path [find_timing_paths -scenes $scenes -path_delay $delay -slack_max $limit \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
            dict set found $name [list $slack $path]
        }
    }
    return $found
}

proc endpoint_slacks {delay scenes limit} {
    set slacks {}
    dict for {name entry} [endpoint_paths $delay $scenes $limit] {
        dict set slacks $name [lindex $entry 0]
    }
    return $slacks
}

# Cells of a path with their delay on it, and the nets that it runs on
proc path_cells {path} {
    set cells {}
    set last_inst ""
    set last_arrival 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq $last_inst} {
                dict set cells [$inst getName] [expr {$arrival - $last_arrival}]
            }
            set last_inst $inst
        } else {
            set last_inst ""
        }
        set last_arrival $arrival
    }
    return $cells
}

proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return [dict values $nets]
}

# Changed cells that load the nets of a path, whose input pins set the
# load that the path's drivers see
proc changed_loads {path} {
    set found {}
    foreach net [path_nets $path] {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && [dict exists $::changed $name]} {
                dict set found $name 1
            }
        }
    }
    return [dict keys $found]
}

# Changed cells a few levels up the side inputs of a path's cells. The
# timer keeps the worst slew of all inputs at a pin, so a slower cell there
# can slow the path without lying on it.
proc side_changes {path depth} {
    set on_path {}
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set on_path [$iterm getId] 1
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    set found {}
    set seen {}
    set front [dict values $cells]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $on_path [$iterm getId]]} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $seen [$source getName]]} {
                    continue
                }
                dict set seen [$source getName] 1
                if {[dict exists $::changed [$source getName]]} {
                    dict set found [$source getName] 1
                }
                lappend next $source
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# The nearest level that holds any, so that far cells keep their change
proc nearest_side_changes {path} {
    for {set depth 1} {$depth <= $::side_depth} {incr depth} {
        set found [side_changes $path $depth]
        if {[llength $found]} {
            return $found
        }
    }
    return {}
}

proc electrical_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                 [sta::max_fanout_violation_count]]
}

# Pins over a slew, capacitance or fanout limit
proc electrical_pins {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Changes and reverts
# ----------------------------------------------------------------------------

# Each changed cell with the masters that it had before, oldest first. A
# revert takes one step back, so that a downsized SLVT cell that falls short
# keeps its LVT twin where that alone holds the floor.
set changed {}

proc change_cell {inst master} {
    dict lappend ::changed [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $master
}

proc revert_cells {names} {
    foreach name [lsort -unique $names] {
        if {![dict exists $::changed $name]} {
            continue
        }
        set history [dict get $::changed $name]
        [$::block findInst $name] swapMaster [$::db findMaster [lindex $history end]]
        if {[llength $history] == 1} {
            dict unset ::changed $name
        } else {
            dict set ::changed $name [lrange $history 0 end-1]
        }
    }
}

proc original_master {name} {
    return [$::db findMaster [lindex [dict get $::changed $name] 0]]
}

# Changed cells of a setup path under the floor, largest delay first, until
# their assumed share of delay covers the shortfall
proc setup_reverts {path slack} {
    set shortfall [expr {$::setup_floor - $slack}]
    if {$shortfall <= 0} {
        return {}
    }
    set on_path {}
    dict for {name delay} [path_cells $path] {
        if {[dict exists $::changed $name]} {
            lappend on_path [list $name $delay]
        }
    }
    set reverts {}
    set covered 0.0
    foreach entry [lsort -real -decreasing -index 1 [lsort -index 0 $on_path]] {
        lassign $entry name delay
        lappend reverts $name
        set covered [expr {$covered + $::delay_share * $delay}]
        if {$covered >= $shortfall} {
            break
        }
    }
    return $reverts
}

# Takes back changes until no setup, hold or electrical check is worse than
# the stage's rules allow: every path through a changed cell keeps the setup
# floor, no endpoint under the floor loses slack, no hold check under the
# hold floor loses slack, and no new pin breaks a limit
proc settle {label} {
    for {set round 1} {$round <= 60} {incr round} {
        set reverts {}

        dict for {name entry} [endpoint_paths max $::setup_scenes $::setup_floor] {
            lassign $entry slack path
            set before [expr {[dict exists $::setup_before $name] ? [dict get $::setup_before $name] : $::setup_floor}]
            set own [setup_reverts $path $slack]
            if {[llength $own]} {
                lappend reverts {*}$own
            } elseif {$slack < $before - $::tolerance} {
                lappend reverts {*}[changed_loads $path] {*}[nearest_side_changes $path]
            }
        }

        dict for {name entry} [endpoint_paths min $::hold_scenes $::hold_floor] {
            lassign $entry slack path
            set before [expr {[dict exists $::hold_before $name] ? [dict get $::hold_before $name] : $::hold_floor}]
            if {$slack < $before - $::tolerance} {
                foreach cell [dict keys [path_cells $path]] {
                    if {[dict exists $::changed $cell]} {
                        lappend reverts $cell
                    }
                }
                lappend reverts {*}[changed_loads $path] {*}[nearest_side_changes $path]
            }
        }

        # Paths through a changed cell that no endpoint's worst path shows
        if {[llength $reverts] == 0} {
            foreach name [lsort [dict keys $::changed]] {
                set inst [$::block findInst $name]
                set slack [through_slack $inst]
                if {$slack >= $::setup_floor} {
                    continue
                }
                set own {}
                foreach pin [output_pins $inst] {
                    foreach path [find_timing_paths -through $pin -scenes $::setup_scenes -path_delay max] {
                        lappend own {*}[setup_reverts $path [get_property $path slack]]
                    }
                }
                if {[llength $own] == 0} {
                    lappend own $name
                }
                lappend reverts {*}$own
            }
        }

        # Slew and load at the output of a changed cell and at its loads
        if {[llength $reverts] == 0} {
            set counts [electrical_violations]
            if {$counts ne $::electrical_before} {
                set pins [electrical_pins]
                foreach name [lsort [dict keys $::changed]] {
                    set inst [$::block findInst $name]
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                            continue
                        }
                        foreach other [[$iterm getNet] getITerms] {
                            set pin_name [get_full_name [sta::db_to_sta_pin $other]]
                            if {[dict exists $pins $pin_name] && ![dict exists $::pins_before $pin_name]} {
                                lappend reverts $name
                            }
                        }
                    }
                }
                if {[llength $reverts] == 0} {
                    error "recover: $label left electrical violations ($counts against $::electrical_before) at no changed cell"
                }
            }
        }

        set reverts [lsort -unique $reverts]
        puts [format "%s, round %d: %d changed, %d taken back" $label $round [dict size $::changed] [llength $reverts]]
        if {[llength $reverts] == 0} {
            return
        }
        revert_cells $reverts
    }
    error "recover: $label did not settle in 60 rounds"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# SLVT share as the own check counts it, over cells without fill, taps,
# decap and macros, and the area of those cells
proc cell_figures {} {
    set cells 0
    set slvt 0
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        incr area [master_area $master]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set dbu [$::block getDbUnitsPerMicron]
    return [list $cells $slvt [expr {double($area) / $dbu / $dbu}]]
}

proc leakage_mw {} {
    with_output_to_variable text {report_power -scene typical -digits 5}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
        error "recover: no total in the power report"
    }
    return [expr {$watts * 1e3}]
}

proc figures {} {
    lassign [cell_figures] cells slvt area
    set setup [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene shift_slow])}]
    set hold_fast [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene shift_fast])}]
    set hold_typical [expr {min([worst_slack -min -scene typical], [worst_slack -min -scene shift_typical])}]
    return [dict create cells $cells slvt $slvt area $area setup $setup hold_fast $hold_fast \
                hold_typical $hold_typical leakage [leakage_mw] electrical [electrical_violations]]
}

set before [figures]
set setup_before [endpoint_slacks max $setup_scenes $setup_floor]
set hold_before  [endpoint_slacks min $hold_scenes $hold_floor]
set electrical_before [electrical_violations]
set pins_before [expr {$electrical_before eq {0 0 0} ? {} : [electrical_pins]}]
puts [format "Start: %d endpoints under %.0f ps of setup, %d hold checks under %.0f ps" \
    [dict size $setup_before] $setup_floor [dict size $hold_before] $hold_floor]

# ----------------------------------------------------------------------------
# SLVT to LVT
# ----------------------------------------------------------------------------

# Every SLVT cell with the floor in hand goes to its twin at once, and the
# settling takes back those whose paths then fall short
set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set trials {}
foreach name $names {
    set inst [$block findInst $name]
    if {[left_alone $inst]} {
        continue
    }
    set twin [vt_twin [$inst getMaster]]
    if {$twin ne "" && [through_slack $inst] >= $setup_floor} {
        lappend trials [list $inst $twin]
    }
}
foreach trial $trials {
    change_cell {*}$trial
}
set vt_tried [llength $trials]
settle "SLVT to LVT"

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

# One size step for every cell with the floor in hand, settled alike
set trials {}
foreach name $names {
    set inst [$block findInst $name]
    if {[left_alone $inst]} {
        continue
    }
    set smaller [smaller_master [$inst getMaster]]
    if {$smaller ne "" && [through_slack $inst] >= $setup_floor} {
        lappend trials [list $inst $smaller]
    }
}
foreach trial $trials {
    change_cell {*}$trial
}
set size_tried [llength $trials]
settle "Downsizing"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The settling's rules once more on the final state, as the report states them
set after [figures]
set misses {}
foreach name [lsort [dict keys $changed]] {
    set slack [through_slack [$block findInst $name]]
    if {$slack < $setup_floor} {
        lappend misses [format "%s at %.1f ps of setup" $name $slack]
    }
}
dict for {name entry} [endpoint_paths max $setup_scenes $setup_floor] {
    set slack [lindex $entry 0]
    set was [expr {[dict exists $setup_before $name] ? [dict get $setup_before $name] : $setup_floor}]
    if {$slack < $was - $tolerance} {
        lappend misses [format "setup at %s fell from %.2f to %.2f ps" $name $was $slack]
    }
}
dict for {name entry} [endpoint_paths min $hold_scenes $hold_floor] {
    set slack [lindex $entry 0]
    set was [expr {[dict exists $hold_before $name] ? [dict get $hold_before $name] : $hold_floor}]
    if {$slack < $was - $tolerance} {
        lappend misses [format "hold at %s fell from %.2f to %.2f ps" $name $was $slack]
    }
}
if {[dict get $after electrical] ne $electrical_before} {
    lappend misses "slew, capacitance and fanout violations [dict get $after electrical], against $electrical_before"
}
foreach name [lsort [dict keys $changed]] {
    set inst [$block findInst $name]
    if {![same_outline [$inst getMaster] [original_master $name]] || [left_alone $inst]} {
        lappend misses "$name changed outline or is a cell to leave alone"
    }
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# A cell can count in both: an SLVT cell downsized to a weaker LVT master
set vt_changes   0
set size_changes 0
set changes {}
foreach name [lsort [dict keys $changed]] {
    set now [[[$block findInst $name] getMaster] getName]
    set was [[original_master $name] getName]
    if {[string match *_ASAP7_75t_L $now] && [string match *_ASAP7_75t_SL $was]} {
        incr vt_changes
    }
    if {[regsub {_ASAP7_75t_S?L$} $now ""] ne [regsub {_ASAP7_75t_S?L$} $was ""]} {
        incr size_changes
    }
    lappend changes [format "%-60s %-24s %s" $name $was $now]
}

set changes_report [file join $report_dir ${recover_output}_cells.rpt]
set channel [open $changes_report w]
puts $channel [join $changes \n]
close $channel

proc share_text {figures} {
    return [format "%d (%.1f%%)" [dict get $figures slvt] [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]]
}

set lines {}
lappend lines "Recovery of [stage_file $recover_input odb]"
lappend lines "Parasitics from the layout tool's extraction, unchanged by the stage"
lappend lines [format "Setup floor %.0f ps at SS through every changed cell" $setup_floor]
lappend lines [format "No setup endpoint under the floor and no hold check under %.0f ps at TT or FF loses slack" $hold_floor]
lappend lines ""
lappend lines [format "  %-34s %16s %16s" Figure Before After]
lappend lines [format "  %-34s %16s %16s" "SLVT cells" [share_text $before] [share_text $after]]
lappend lines [format "  %-34s %16d %16d" "Cells" [dict get $before cells] [dict get $after cells]]
lappend lines [format "  %-34s %16.1f %16.1f" "Cell area (um2)" [dict get $before area] [dict get $after area]]
lappend lines [format "  %-34s %16.1f %16.1f" "Worst setup at SS (ps)" [dict get $before setup] [dict get $after setup]]
lappend lines [format "  %-34s %16.1f %16.1f" "Worst hold at FF (ps)" [dict get $before hold_fast] [dict get $after hold_fast]]
lappend lines [format "  %-34s %16.1f %16.1f" "Worst hold at TT (ps)" [dict get $before hold_typical] [dict get $after hold_typical]]
lappend lines [format "  %-34s %16.4f %16.4f" "Leakage at TT (mW)" [dict get $before leakage] [dict get $after leakage]]
lappend lines [format "  %-34s %16s %16s" "Slew, load, fanout violations" [join [dict get $before electrical] /] \
    [join [dict get $after electrical] /]]
lappend lines ""
lappend lines [format "SLVT to LVT        %6d of %d tried" $vt_changes $vt_tried]
lappend lines [format "Downsized          %6d of %d tried" $size_changes $size_tried]
lappend lines [format "Cells changed      %6d  (listed in %s)" [dict size $changed] [file tail $changes_report]]
lappend lines [format "Run time           %6d s" [expr {[clock seconds] - $start_time}]]
if {[llength $misses] == 0} {
    lappend lines "Recovery: every rule held"
} else {
    lappend lines "Recovery FAIL: [llength $misses] rules broken, such as [lindex $misses 0]"
}

set channel [open [file join $report_dir $recover_output.rpt] w]
puts $channel [join [concat $lines $misses] \n]
close $channel
puts [join $lines \n]

if {[llength $misses]} {
    error "recover: [llength $misses] rules broken"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Every wire stays as the input left it, so the database needs no route
save_stage $recover_output netlist
