# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold margin ECO on the patched database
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
# Release 1.1 repairs its patched database, the grade its routed one
set hold_input  [flow_env HOLD_INPUT 10_patch]
set hold_output [flow_env HOLD_OUTPUT 11_hold]
read_db [stage_file $hold_input odb]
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

# Setup at the slow corner, hold at every corner, in both modes
set setup_scenes {slow shift_slow}
set hold_scenes  {}
foreach {corner tag shift_scene} $corners {
    lappend hold_scenes $corner $shift_scene
}

# ----------------------------------------------------------------------------
# Fill and parasitics
# ----------------------------------------------------------------------------

# Fill is put back by the fill stage, after the spare cells
remove_fillers

set rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules_file

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Sign-off asks 10 ps of hold in every mode at every corner. The layout
# tool reads internal paths up to 1.5 ps above sign-off, and paths from
# input ports up to 3.5 ps above it at FF and 7 ps at SS.
set hold_target 13
set port_target 17

# The tool gives the AXI inputs no reconvergence credit for the clk_axi
# branch that their reference register shares with the capturing registers,
# and reads their hold 11 to 14 ps below sign-off. Their target is lowered
# by the smaller figure.
set axi_credit  11
set axi_target  [expr {$port_target - $axi_credit}]

# A hold buffer beside its load costs about 25 ps of setup at SS, and more
# where it drives a long wire. The tool reads setup about 5 ps below
# sign-off, whose worst path may lose no more than 5 ps, so a pin or port
# needs this much setup slack to take one.
set setup_room  70

set hold_buffer BUFx2_ASAP7_75t_L

# port pattern  class
set port_classes {
    scan_in*     scan_in
    sample_*     sample
    frame_*      frame
    s_axi_*      s_axi
    est_ready    est_ready
}
set class_names {scan_in sample frame s_axi est_ready internal}

proc start_class {path} {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
        return internal
    }
    set name [get_full_name $start]
    foreach {pattern class} $::port_classes {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return other
}

proc target_of {class} {
    switch $class {
        internal { return $::hold_target }
        s_axi    { return $::axi_target }
        default  { return $::port_target }
    }
}

# ----------------------------------------------------------------------------
# Timing tables
# ----------------------------------------------------------------------------

# Worst hold slack by the class of the start point, and the endpoints under
# their target, in each hold scene. Returns the count of those endpoints.
proc hold_table {stage} {
    set under_total 0
    foreach scene $::hold_scenes {
        set worst {}
        set under {}
        foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max 150 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            if {[[get_property $path endpoint] is_top_level_port]} {
                continue
            }
            set class [start_class $path]
            set slack [get_property $path slack]
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
            }
            if {$slack < [target_of $class]} {
                dict incr under $class
                incr under_total
            }
        }
        dict set ::hold $stage $scene [list $worst $under]
    }
    return $under_total
}

# Worst setup slack of a scene, from the given start points or from all
proc worst_setup {scene {from {}}} {
    set options [list -scenes $scene -path_delay max]
    if {$from ne {}} {
        lappend options -from $from
    }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc setup_table {stage} {
    foreach scene $::setup_scenes {
        dict set ::setup $stage $scene all [worst_setup $scene]
    }
    dict set ::setup $stage slow scan_in [worst_setup slow [get_ports scan_in*]]
    dict set ::setup $stage slow sample  [worst_setup slow [get_ports sample_*]]
}

set misses_before [hold_table before]
setup_table before

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Length, entries and box of a net's wire
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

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

# The clock trunk keeps to M5 to M7, as the route stage left it
set trunk_layers {M5 M7}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Input delay
# ----------------------------------------------------------------------------

# One buffer behind every scan input and every input of the sample
# interface, after the port buffer and any hold buffer already in line, so
# that the scan check still traces each chain to its port
set input_ports [get_ports {scan_in[*] sample_data[*] sample_valid sample_first}]
set input_buffers 0
foreach port $input_ports {
    set name [get_full_name $port]
    set net [$block findNet $name]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            break
        }
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    set room [worst_setup slow $port]
    if {$room ne "" && $room < $setup_room} {
        puts [format "No input buffer at %s: setup has only %.1f ps" $name $room]
        continue
    }
    insert_buffer -buffer_cell $hold_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -buffer_name eco_hold_input_ -net_name eco_hold_input_net_
    incr input_buffers
}
puts "Input buffers: $input_buffers"

# ----------------------------------------------------------------------------
# Hold rounds
# ----------------------------------------------------------------------------

# Each endpoint still under its target gets a buffer right ahead of its pin,
# where setup has room
set pin_buffers 0
set short_of_room {}
for {set round 0} {$round < 4} {incr round} {
    set pins {}
    foreach path [find_timing_paths -scenes $hold_scenes -path_delay min -slack_max $port_target \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port] || [get_property $path slack] >= [target_of [start_class $path]]} {
            continue
        }
        dict set pins [get_full_name $pin] $pin
    }
    set fixed 0
    dict for {name pin} $pins {
        if {$name in $short_of_room} {
            continue
        }
        set room ""
        foreach path [find_timing_paths -to $pin -scenes $setup_scenes -path_delay max] {
            set slack [get_property $path slack]
            if {$room eq "" || $slack < $room} {
                set room $slack
            }
        }
        if {$room ne "" && $room < $setup_room} {
            puts [format "Hold left at %s: setup has only %.1f ps" $name $room]
            lappend short_of_room $name
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold_pin_ -net_name eco_hold_pin_net_
        incr pin_buffers
        incr fixed
    }
    puts "Hold round $round: [dict size $pins] endpoints under target, $fixed buffered"
    if {$fixed == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell of the patched database is locked, so that only the new
# buffers move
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

set added   {}
set resized {}
set moved   {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added $name
    } else {
        lassign [dict get $start_cells $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
        } else {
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

# Nets that lost or gained a pin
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

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The old wires of every touched net go, since they no longer reach its pins
set wires_removed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires_removed
    }
}
puts [format "Cells added %d, resized %d, moved %d" [llength $added] [llength $resized] [llength $moved]]
puts [format "Nets to route again: %d, of which %d lost their wires" [dict size $touched] $wires_removed]

global_route -end_incremental

set drc_report [file join $report_dir ${hold_output}_drc.rpt]
detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

set channel [open $drc_report]
set route_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations: $route_violations"

# Nets whose wires differ from the start, the touched ones and any that the
# router moved to make way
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

connect_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
save_stage $hold_output netlist

extract_parasitics -for_timing -ext_model_file $rules_file
set misses_after [hold_table after]
setup_table after

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rerouted_report [file join $report_dir ${hold_output}_rerouted.rpt]
set channel [open $rerouted_report w]
set clock_nets 0
foreach name [lsort $rerouted] {
    set kind [expr {[[$block findNet $name] getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set why  [expr {[dict exists $touched $name] ? "touched" : "moved by the router"}]
    if {$kind eq "clock"} {
        incr clock_nets
    }
    puts $channel [format "%-60s %-7s %s" $name $kind $why]
}
close $channel

set lines {}
lappend lines "Hold ECO of [stage_file $hold_input odb]"
lappend lines "Parasitics from the layout tool's extraction, before and after"
lappend lines [format "Hold target %d ps, from input ports %d ps, from AXI inputs %d ps" $hold_target $port_target $axi_target]
lappend lines ""
lappend lines "Worst hold in ps by start point, with the endpoints under target in brackets"
set header [format "  %-6s %-6s %-7s" Mode Corner Stage]
foreach class $class_names {
    append header [format " %13s" $class]
}
lappend lines $header
foreach mode {func shift} {
    foreach {corner tag shift_scene} $corners {
        set scene [expr {$mode eq "func" ? $corner : $shift_scene}]
        foreach stage {before after} {
            lassign [dict get $hold $stage $scene] worst under
            set row [format "  %-6s %-6s %-7s" $mode $tag $stage]
            foreach class $class_names {
                if {[dict exists $worst $class]} {
                    set count [expr {[dict exists $under $class] ? [dict get $under $class] : 0}]
                    append row [format " %13s" [format "%.1f (%d)" [dict get $worst $class] $count]]
                } else {
                    append row [format " %13s" "> 150"]
                }
            }
            lappend lines $row
        }
    }
}
lappend lines ""
lappend lines "Worst setup in ps at SS"
lappend lines [format "  %-28s %10s %10s" Paths Before After]
foreach {label scene key} {
    "func, all"            slow       all
    "shift, all"           shift_slow all
    "func, from scan_in"   slow       scan_in
    "func, from sample_*"  slow       sample
} {
    lappend lines [format "  %-28s %10.1f %10.1f" $label \
        [dict get $setup before $scene $key] [dict get $setup after $scene $key]]
}
lappend lines ""
lappend lines [format "Cells added        %6d  (%d behind inputs, %d ahead of endpoints)" \
    [llength $added] $input_buffers $pin_buffers]
lappend lines [format "Cells resized      %6d" [llength $resized]]
lappend lines [format "Cells moved        %6d" [llength $moved]]
lappend lines [format "Nets touched       %6d  (%d with their old wires removed)" [dict size $touched] $wires_removed]
lappend lines [format "Nets rerouted      %6d  (%d clock nets, listed in %s)" \
    [llength $rerouted] $clock_nets [file tail $rerouted_report]]
lappend lines [format "Router violations  %6d" $route_violations]
lappend lines [format "Short of setup     %6d  endpoints left under target" [llength $short_of_room]]
lappend lines [format "Run time           %6d s" [expr {[clock seconds] - $start_time}]]
if {$misses_after == 0} {
    lappend lines "Hold ECO: every endpoint at or above its target"
} else {
    lappend lines "Hold ECO: $misses_after endpoint checks under target"
}

set channel [open [file join $report_dir $hold_output.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
