# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Database, modes and corners
# ----------------------------------------------------------------------------

define_corners slow fast
set slow_libs {}
set fast_libs {}
foreach lib $lib_files {
    lappend slow_libs $lib
    lappend fast_libs [string map {_SS_ _FF_} $lib]
    read_liberty -corner slow $lib
    read_liberty -corner fast [lindex $fast_libs end]
}
read_db [stage_file 9_final odb]
set ::clock_tree_built 1

# Functional mode takes the flow's constraints, and shift mode its own file,
# each with a slow and a fast scene
set_mode func
read_constraints
set shift_sdc [flow_env SHIFT_SDC_FILES [file join $repo_dir constraints shift.sdc]]
foreach sdc $shift_sdc {
    read_sdc -mode shift [file normalize $sdc]
}
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs

set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# mode   setup scene  hold scene
set checks {
    func   slow        fast
    shift  shift_slow  shift_fast
}
set setup_scenes {}
set hold_scenes  {}
foreach {mode setup_scene hold_scene} $checks {
    lappend setup_scenes $setup_scene
    lappend hold_scenes $hold_scene
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final stage's SPEF, unless another is named, such as sign-off's own
# extraction of each corner
set final_spef [file join $build_dir final $design_name.spef]
set spef_slow  [flow_env ECO_SPEF_SLOW $final_spef]
set spef_fast  [flow_env ECO_SPEF_FAST $spef_slow]

proc read_parasitics {slow fast} {
    foreach {mode setup_scene hold_scene} $::checks {
        read_spef -corner $setup_scene $slow
        read_spef -corner $hold_scene $fast
    }
}

read_parasitics $spef_slow $spef_fast
puts "Parasitics at the slow corner from $spef_slow"
puts "Parasitics at the fast corner from $spef_fast"

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

# Worst slack, failing endpoints and their sum, with setup at the slow corner
# and hold at the fast one in each mode. Returns the failing endpoints.
proc timing_summary {stage} {
    set failing 0
    puts "Timing $stage the ECO"
    puts [format "  %-6s %-6s %-11s %10s %8s %12s" Mode Check Scene "Worst ps" Failing "Total ps"]
    foreach {mode setup_scene hold_scene} $::checks {
        foreach {check scene side} [list setup $setup_scene max hold $hold_scene min] {
            set worst ""
            foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set ends {}
            foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set pin [get_full_name [get_property $path endpoint]]
                if {$slack < 0 && (![dict exists $ends $pin] || $slack < [dict get $ends $pin])} {
                    dict set ends $pin $slack
                }
            }
            set total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
            puts [format "  %-6s %-6s %-11s %10.1f %8d %12.1f" $mode $check $scene $worst [dict size $ends] $total]
            dict set ::timing $stage $mode $check [list $worst [dict size $ends] $total]
            incr failing [dict size $ends]
        }
    }
    return $failing
}

set misses [timing_summary before]

set fill_cells {}
foreach flavour {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set drc_report [file join $report_dir 10_eco_drc.rpt]

# Length, entries and box of a net's wire
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$misses == 0} {
    puts "ECO: no setup miss at the slow corner and no hold miss at the fast one in either mode, so the database is written unchanged"
} else {

    # ------------------------------------------------------------------------
    # Start state
    # ------------------------------------------------------------------------

    remove_fillers

    # Every cell's master, place and status, and every net's pins and wire,
    # to tell afterwards what the repair and the router changed
    set start_cells {}
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set start_pins  {}
    set start_wires {}
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set start_pins [$net getName] [lsort $pins]
        dict set start_wires [$net getName] [wire_shape $net]
    }

    # ------------------------------------------------------------------------
    # Repair
    # ------------------------------------------------------------------------

    # The clock trunk keeps to M5 to M7, as the route stage left it
    set trunk_layers {M5 M7}
    set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

    global_route -start_incremental

    # Logic stays as synthesized and no cell is taken out, so that only sizes
    # and new buffers differ from the signed-off netlist. Cells are neither
    # moved nor placed again, and the clock tree stays as built.
    set_opt_config -keep_logic 1
    set setup_margin 5
    set hold_margin  2
    repair_timing -setup -setup_margin $setup_margin \
        -skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_placing_again
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
        -skip_cell_moves -skip_placing_again

    # Hold repair can leave a few endpoints short. Each gets a buffer right
    # ahead of its pin, in up to three rounds, where setup has room.
    set hold_buffer BUFx2_ASAP7_75t_L
    set setup_room  40
    set hand_fixes  0
    for {set round 0} {$round < 3} {incr round} {
        set pins {}
        foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $path slack] < 0 && ![$pin is_top_level_port]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {name pin} $pins {
            set room ""
            foreach path [find_timing_paths -to $pin -scenes $setup_scenes -path_delay max] {
                set slack [get_property $path slack]
                if {$room eq "" || $slack < $room} {
                    set room $slack
                }
            }
            if {$room ne "" && $room < $setup_room} {
                puts [format "Hold left at %s: setup has only %.1f ps" $name $room]
                continue
            }
            insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
                -buffer_name eco_hold_$hand_fixes -net_name eco_hold_$hand_fixes
            incr hand_fixes
        }
    }
    puts "Hold buffers put in by hand: $hand_fixes"

    # ------------------------------------------------------------------------
    # Legalization
    # ------------------------------------------------------------------------

    # Unchanged cells are locked, so that only new and resized ones move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]
            && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
    }

    # ------------------------------------------------------------------------
    # Changes
    # ------------------------------------------------------------------------

    set added      {}
    set resized    {}
    set moved      {}
    set moved_only {}
    set touched    {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend added $name
        } else {
            lassign [dict get $start_cells $name] master location orient
            set changed 0
            if {$master ne [[$inst getMaster] getName]} {
                lappend resized $name
                set changed 1
            }
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                lappend moved $name
                if {!$changed} {
                    lappend moved_only $name
                }
                set changed 1
            }
            if {!$changed} {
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
    set removed 0
    foreach name [dict keys $start_cells] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }

    # Nets that lost or gained a pin, such as those that a new buffer split
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            dict set touched $name $net
        }
    }

    # ------------------------------------------------------------------------
    # Incremental route
    # ------------------------------------------------------------------------

    # The old wires of every touched net go, since they no longer reach its
    # pins where they stand
    set wires_removed 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires_removed
        }
    }
    puts [format "Cells added %d, resized %d, moved %d, removed %d" \
        [llength $added] [llength $resized] [llength $moved] $removed]
    puts [format "Nets to route again: %d, of which %d lost their wires" [dict size $touched] $wires_removed]

    global_route -end_incremental
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -verbose 1

    set channel [open $drc_report]
    set route_violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "Router violations: $route_violations"

    # Nets whose wires differ from the start, the touched ones and any that
    # the router moved to make way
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

    # ------------------------------------------------------------------------
    # Fill and supplies
    # ------------------------------------------------------------------------

    filler_placement $fill_cells
    connect_supplies
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose

detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set final_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations after fill: $final_violations"
check_power_grid -net $power_net
check_power_grid -net $ground_net

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq $tap_cell || $master in $fill_cells} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_count
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

set final_dir [file join $build_dir final]
set eco_spef  [file join $final_dir ${design_name}_eco.spef]

# Copies keep their source's date, so each takes the time of this run to
# stand newer than its inputs for make
if {$misses == 0} {
    set copies {}
    foreach suffix {odb def v} {
        lappend copies [stage_file 9_final $suffix] [stage_file 10_eco $suffix]
    }
    foreach suffix {def v spef} {
        lappend copies [file join $final_dir $design_name.$suffix] [file join $final_dir ${design_name}_eco.$suffix]
    }
    foreach {source target} $copies {
        file copy -force $source $target
        file mtime $target [clock seconds]
    }
} else {

    # Written ahead of extraction, which drops the router's patches. Taps and
    # fill have no logic view.
    save_stage 10_eco
    write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [stage_file 10_eco v]
    file copy -force [stage_file 10_eco def] [file join $final_dir ${design_name}_eco.def]
    file copy -force [stage_file 10_eco v] [file join $final_dir ${design_name}_eco.v]

    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $eco_spef

    # Timed as before, with the rerouted nets alone extracted anew, so that
    # both reports rest on the same parasitics where the wires stayed. The
    # old files warn of pins that the ECO moved to new nets, whose values the
    # rerouted nets' own file then replaces.
    set rerouted_spef [file join $report_dir 10_eco_rerouted.spef]
    write_spef -nets $rerouted $rerouted_spef
    read_parasitics $spef_slow $spef_fast
    read_parasitics $rerouted_spef $rerouted_spef
    set misses_after [timing_summary after]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines "ECO of [stage_file 9_final odb]"
lappend lines "Parasitics before: $spef_slow (slow), $spef_fast (fast)"
if {$misses == 0} {
    lappend lines "Nothing fails, so 10_eco is a copy of the final database"
    lappend lines [format "  %-6s %-6s %10s" Mode Check "Worst ps"]
    foreach {mode setup_scene hold_scene} $checks {
        foreach check {setup hold} {
            lappend lines [format "  %-6s %-6s %10.1f" $mode $check [lindex [dict get $timing before $mode $check] 0]]
        }
    }
} else {
    lappend lines "Parasitics after: the same, with $rerouted_spef over them"
    lappend lines [format "  %-6s %-6s %10s %8s %10s %8s" Mode Check "Before ps" Failing "After ps" Failing]
    foreach {mode setup_scene hold_scene} $checks {
        foreach check {setup hold} {
            lassign [dict get $timing before $mode $check] worst_before failing_before
            lassign [dict get $timing after $mode $check] worst_after failing_after
            lappend lines [format "  %-6s %-6s %10.1f %8d %10.1f %8d" $mode $check \
                $worst_before $failing_before $worst_after $failing_after]
        }
    }
    lappend lines [format "Cells added        %6d  (%d of them hold buffers put in by hand)" [llength $added] $hand_fixes]
    lappend lines [format "Cells resized      %6d" [llength $resized]]
    lappend lines [format "Cells moved        %6d  (%d of them not resized)" [llength $moved] [llength $moved_only]]
    lappend lines [format "Cells removed      %6d" $removed]
    lappend lines [format "Nets touched       %6d  (%d with their old wires removed)" [dict size $touched] $wires_removed]
    lappend lines [format "Nets rerouted      %6d  (wires that differ from the start)" [llength $rerouted]]
    lappend lines [format "Router violations  %6d  after the route" $route_violations]
}
lappend lines [format "Router violations  %6d  after fill" $final_violations]
lappend lines [format "Run time           %6d s" [expr {[clock seconds] - $start_time}]]
if {$misses == 0} {
    lappend lines "ECO: nothing to repair, design unchanged"
} elseif {$misses_after == 0} {
    lappend lines "ECO: every miss repaired"
} else {
    lappend lines "ECO: $misses_after endpoint checks still fail"
}

set channel [open [file join $report_dir 10_eco.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
