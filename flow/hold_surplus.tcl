# ----------------------------------------------------------------------------
# hold_surplus.tcl
# Hold buffers that routed timing no longer needs
# ----------------------------------------------------------------------------

# The tree stage repairs hold on placement parasitics and the route stage on
# global routes, each with a margin. Once extracted, many of their buffers
# give more delay than the path needs. A repair buffer goes where every path
# through it keeps its hold target plus a guard without it, in every mode at
# every corner. The hold ECO that follows buffers any endpoint that ends
# under its target.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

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
set surplus_input  [flow_env SURPLUS_INPUT 8_aim]
set surplus_output [flow_env SURPLUS_OUTPUT 8_unbuffer]
read_db [stage_file $surplus_input odb]
set ::clock_tree_built 1

set_mode func
read_constraints
set shift_sdc [flow_env SHIFT_SDC_FILES [file join $repo_dir constraints shift.sdc]]
foreach sdc $shift_sdc {
    read_sdc -mode shift [file normalize $sdc]
}
foreach {corner tag shift_scene} $corners {
    define_scene $shift_scene -mode shift -liberty [dict get $corner_libs $corner]
}

set_wire_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set hold_scenes {}
foreach {corner tag shift_scene} $corners {
    lappend hold_scenes $corner $shift_scene
}

set rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules_file

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The hold ECO's targets (flow/eco_hold.tcl), and a guard for the wire that
# the driver takes over from the buffer
set hold_target 13
set port_target 17
set axi_target  6
set guard       2.0

# port pattern  class
set port_classes {
    s_axi_*      s_axi
    *            port
}

proc target_of {path} {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        return $::hold_target
    }
    set name [get_full_name $start]
    foreach {pattern class} $::port_classes {
        if {[string match $pattern $name]} {
            return [expr {$class eq "s_axi" ? $::axi_target : $::port_target}]
        }
    }
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Repair buffers with one input and one output, away from the ports, whose
# nets the port cells and the scan check rely on
proc port_net {net} {
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} {
        continue
    }
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [port_net [$input getNet]] || [port_net [$output getNet]]} {
        continue
    }
    lappend candidates $inst
}

# Each candidate's least margin over the hold scenes, and the other repair
# buffers on its worst paths
set margins {}
set neighbours {}
set unconstrained 0
foreach inst $candidates {
    set name [$inst getName]
    set margin ""
    set others {}
    foreach scene $hold_scenes {
        set path [find_timing_paths -through [get_pins $name/Y] -scenes $scene -path_delay min]
        if {$path eq ""} {
            continue
        }
        set arrival_in  ""
        set arrival_out ""
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A"} {
                set arrival_in [get_property $point arrival]
            } elseif {$pin_name eq "$name/Y"} {
                set arrival_out [get_property $point arrival]
            } elseif {[regexp {^(hold[0-9]+)/Y$} $pin_name -> other]} {
                lappend others $other
            }
        }
        if {$arrival_in eq "" || $arrival_out eq ""} {
            error "hold_surplus.tcl: no arrival at $name in the path of $scene"
        }
        set left [expr {[get_property $path slack] - ($arrival_out - $arrival_in) - [target_of $path]}]
        if {$margin eq "" || $left < $margin} {
            set margin $left
        }
    }
    if {$margin eq ""} {
        incr unconstrained
        continue
    }
    dict set margins $name $margin
    dict set neighbours $name [lsort -unique $others]
}

# Widest margin first. A buffer on a path that another chosen buffer shares
# stays, since both delays would leave that path.
set chosen  {}
set blocked {}
foreach {name margin} [lsort -stride 2 -index 1 -real -decreasing $margins] {
    if {$margin < $guard} {
        break
    }
    if {[dict exists $blocked $name]} {
        continue
    }
    dict set chosen $name $margin
    foreach other [dict get $neighbours $name] {
        dict set blocked $other 1
    }
    dict for {other list} $neighbours {
        if {$name in $list} {
            dict set blocked $other 1
        }
    }
    # Buffers that drive or load this one share its paths too
    set inst [$block findInst $name]
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
        dict set blocked [[$iterm getInst] getName] 1
    }
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
eco_start
global_route -start_incremental

set removed_by_master {}
dict for {name margin} $chosen {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    set net_in  [[$inst findITerm A] getNet]
    set net_out [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net_out getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net_in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net_out
    dict incr removed_by_master $master
}

set drc_report [file join $report_dir ${surplus_output}_drc.rpt]
set changes [eco_finish $drc_report]

check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Written ahead of extraction, which drops the router's patches
save_stage $surplus_output netlist

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rules_file

# Endpoints now under their target, left to the hold ECO
set under 0
set worst {}
foreach scene $hold_scenes {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $port_target \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[get_property $path endpoint] is_top_level_port]} {
            continue
        }
        if {[get_property $path slack] < [target_of $path]} {
            incr under
        }
    }
    dict set worst $scene [worst_slack -min -scene $scene]
}

set lines {}
lappend lines "Hold buffers removed from [stage_file $surplus_input odb]"
lappend lines "Parasitics from the layout tool's extraction, targets $hold_target ps, $port_target ps from ports, $axi_target ps from AXI inputs, guard $guard ps"
lappend lines ""
lappend lines [format "Repair buffers           %6d" [llength $candidates]]
lappend lines [format "  on no timed path       %6d" $unconstrained]
lappend lines [format "  with room to go        %6d" [llength [lmap {name margin} $margins {expr {$margin >= $guard ? 1 : [continue]}}]]]
lappend lines [format "  removed                %6d" [dict size $chosen]]
dict for {master count} $removed_by_master {
    lappend lines [format "    %-22s %6d" $master $count]
}
lappend lines [format "Nets rerouted            %6d" [llength [dict get $changes rerouted]]]
lappend lines [format "Router violations        %6d" [dict get $changes violations]]
lappend lines ""
lappend lines "Worst hold after removal, in ps"
foreach scene $hold_scenes {
    lappend lines [format "  %-16s %8.1f" $scene [dict get $worst $scene]]
}
lappend lines [format "Endpoint checks under target, left to the hold ECO: %d" $under]
lappend lines [format "Run time %d s" [expr {[clock seconds] - $start_time}]]

set channel [open [file join $report_dir $surplus_output.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
