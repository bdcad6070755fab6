# ----------------------------------------------------------------------------
# eco_patch.tcl
# Functional ECO of the patched RTL on the routed database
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
read_db [stage_file 9_base odb]
set ::clock_tree_built 1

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

set db    [ord::get_db]
set block [ord::get_db_block]

# mode   setup scene  hold scene
set checks {
    func   slow        fast
    shift  shift_slow  shift_fast
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------

# Before and after are each timed on an extraction of the layout as it
# stands, one model for both corners, as the final stage writes it
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    foreach {mode setup_scene hold_scene} $::checks {
        read_spef -corner $setup_scene $spef
        read_spef -corner $hold_scene $spef
    }
}

# Worst slack, failing endpoints and their sum, with setup at the slow corner
# and hold at the fast one in each mode
proc timing_summary {stage} {
    puts "Timing $stage the patch"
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
        }
    }
}

extract_for_timing [file join $report_dir 10_patch_before.spef]
timing_summary before

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers

# Length, entries and box of a net's wire
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins  {}
set start_wires {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_wires [$net getName] [wire_shape $net]
}

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The cones come from the two syntheses, their leaves from the netlist of
# this database as it stands
set base_netlist    [flow_env ECO_BASE_NETLIST [file join $repo_dir build $design_name synth $design_name.v]]
set patched_netlist [flow_env ECO_PATCHED_NETLIST $netlist]
set cones_file      [flow_env ECO_CONES [file join $report_dir 10_patch_cones.tsv]]
set start_netlist   [file join $report_dir 10_patch_start.v]

write_verilog -remove_cells [list $tap_cell] $start_netlist
set liberty_options {}
foreach lib $lib_files {
    lappend liberty_options --liberty $lib
}
puts [exec python3 [file join $repo_dir flow eco_cones.py] $base_netlist $patched_netlist \
          $start_netlist $cones_file {*}$liberty_options 2>@1]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The clock trunk keeps to M5 to M7, as the route stage left it
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

global_route -start_incremental

set channel [open $cones_file]
set cone_lines [split [string trimright [read $channel]] \n]
close $channel

set added         {}
set old_nets      {}
set endpoint_pins {}
foreach line $cone_lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                error "ECO: net [lindex $fields 1] exists already"
            }
        }
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || [odb::dbInst_create $block $master $name] eq "NULL"} {
                error "ECO: cannot create $name of $master_name"
            }
            lappend added $name
        }
        pin - endpoint {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set net  [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "ECO: cannot connect $name/$pin to $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {$kind eq "endpoint"} {
                lappend endpoint_pins $name/$pin
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    lappend old_nets [$old getName]
                    $iterm disconnect
                }
            }
            $iterm connect $net
        }
        default {
            error "ECO: unparsed line in $cones_file: $line"
        }
    }
}
connect_supplies
puts [format "Cells added %d, endpoints moved to their new cones %d" [llength $added] [llength $endpoint_pins]]

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# Loads of a net: its input pins and ports
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Gates of 1.0 that drive nothing any more go, back from the endpoints'
# old nets. Registers, clock gates, clock-tree cells, taps, macros and port
# buffers stay, whatever they drive.
set swept   {}
set pending $old_nets
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [net_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set keep [expr {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
                        || [$master getName] eq $tap_cell}]
        set inputs  {}
        set outputs {}
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin_net getSigType] eq "CLOCK" || [llength [$pin_net getBTerms]] > 0
                || ([$pin isOutputSignal] && [net_loads $pin_net] > 0)} {
                set keep 1
            }
            if {[$pin isOutputSignal]} {
                lappend outputs [$pin_net getName]
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {$keep} {
            continue
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        foreach name $outputs {
            set dead [$block findNet $name]
            if {$dead ne "NULL" && [llength [$dead getITerms]] == 0} {
                odb::dbNet_destroy $dead
            }
        }
        foreach name $inputs {
            set input_net [$block findNet $name]
            if {$input_net eq "NULL"} {
                continue
            }
            if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
                odb::dbNet_destroy $input_net
            } else {
                lappend pending $name
            }
        }
        break
    }
}
puts "Cells swept: [llength $swept]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean place of the drivers of its inputs and the
# loads of its output, placed ones first, and the legalizer then moves it to
# free sites nearby. Inputs count only their driver, so that a reset or
# other wide net does not draw the cell to the middle of the die.
set unplaced $added
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]
                    || (![$iterm isOutputSignal] && ![$other isOutputSignal])} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $name
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "ECO: no placed neighbour for [join $waiting {, }]"
    }
    set unplaced $waiting
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Only endpoints that the patch makes fail are repaired, by sizes and new
# buffers, with the logic kept. A cell of 1.0 keeps a new size only where
# it is no wider than the old one, since it must not move.
set_opt_config -keep_logic 1
repair_timing -setup -skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_missed_only -skip_cell_moves -skip_placing_again

set kept_sizes {}
set undone     {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    set old_master [$db findMaster [lindex [dict get $start_cells $name] 0]]
    set new_master [$inst getMaster]
    if {$new_master eq $old_master} {
        continue
    }
    if {[$new_master getWidth] <= [$old_master getWidth]} {
        lappend kept_sizes $name
    } else {
        $inst swapMaster $old_master
        lappend undone $name
    }
}
puts "Sizes of 1.0 cells kept: [llength $kept_sizes], undone: [llength $undone]"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell of 1.0 is locked, so that only the new ones move
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set resized {}
set moved   {}
set removed {}
foreach name [dict keys $start_cells] {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {$name ni $added} {
            lappend added $name
        }
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}

# Nets that lost or gained a pin, the new ones among them, and those of the
# resized cells, whose pins lie elsewhere in the new master
set touched {}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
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
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set nets_removed 0
foreach name [dict keys $start_pins] {
    if {[$block findNet $name] eq "NULL"} {
        incr nets_removed
    }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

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
puts [format "Nets to route: %d, of which %d lost their wires" [dict size $touched] $wires_removed]

global_route -end_incremental
set drc_report [file join $report_dir 10_patch_drc.rpt]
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
set rerouted     {}
set clock_nets   {}
set new_rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_wires $name]} {
        lappend rerouted $name
        incr new_rerouted
    } elseif {[dict get $start_wires $name] ne [wire_shape $net]} {
        lappend rerouted $name
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $name
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies and checks
# ----------------------------------------------------------------------------

# Fill is left to the stage that follows
connect_supplies
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 10_patch netlist

extract_for_timing [file join $report_dir 10_patch.spef]
timing_summary after

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Patch of [stage_file 9_base odb]"
lappend lines "Cones from $base_netlist to $patched_netlist"
lappend lines [format "  %-6s %-6s %10s %8s %10s %8s" Mode Check "Before ps" Failing "After ps" Failing]
foreach {mode setup_scene hold_scene} $checks {
    foreach check {setup hold} {
        lassign [dict get $timing before $mode $check] worst_before failing_before
        lassign [dict get $timing after $mode $check] worst_after failing_after
        lappend lines [format "  %-6s %-6s %10.1f %8d %10.1f %8d" $mode $check \
            $worst_before $failing_before $worst_after $failing_after]
    }
}
lappend lines [format "Endpoints patched  %6d  with their slack after, in func" [llength $endpoint_pins]]
lappend lines [format "  %-60s %9s %9s" Pin "Setup ps" "Hold ps"]
foreach name $endpoint_pins {
    set slacks {}
    foreach {scene side} {slow max fast min} {
        set worst ""
        foreach path [find_timing_paths -to [get_pins $name] -scenes $scene -path_delay $side] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    lappend lines [format "  %-60s %9s %9s" $name {*}$slacks]
}
lappend lines [format "Cells added        %6d  %s" [llength $added] [join $added]]
lappend lines [format "Cells removed      %6d  %s" [llength $removed] [join $removed]]
lappend lines [format "Cells resized      %6d  %s" [llength $resized] [join $resized]]
lappend lines [format "Cells moved        %6d  %s" [llength $moved] [join $moved]]
lappend lines [format "Nets touched       %6d  (%d with their old wires removed, %d removed)" \
    [dict size $touched] $wires_removed $nets_removed]
lappend lines [format "Nets rerouted      %6d  (%d of them new)" [llength $rerouted] $new_rerouted]
lappend lines [format "Clock nets         %6d  %s" [llength $clock_nets] [join $clock_nets]]
lappend lines [format "Router violations  %6d" $route_violations]
lappend lines [format "Run time           %6d s" [expr {[clock seconds] - $start_time}]]

set channel [open [file join $report_dir 10_patch.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
