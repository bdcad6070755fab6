# ----------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffers of a routed database by cause
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env HOLD_DB [stage_file 9_final odb]]
set limit    [flow_env HOLD_LIMIT 3584]

if {![file exists $database]} {
    puts "HOLD BUFFERS FAIL: no database $database"
    exit 1
}

# ----------------------------------------------------------------------------
# Database, FF corner, both modes
# ----------------------------------------------------------------------------

define_corners fast
set fast_libs [lmap lib $lib_files {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1

set_mode func
read_constraints
foreach sdc [flow_env SHIFT_SDC_FILES [file join $repo_dir constraints shift.sdc]] {
    read_sdc -mode shift [file normalize $sdc]
}
define_scene shift_fast -mode shift -liberty $fast_libs
set hold_scenes {fast shift_fast}

set_wire_parasitics
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The layout tool's repair names its buffers holdN, and the hold ECO
# eco_hold_input_N and eco_hold_pin_N
set origins {
    {^hold\d+$}             repair
    {^eco_hold_input_\d+$}  eco_input
    {^eco_hold_pin_\d+$}    eco_pin
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock group of a register
# ----------------------------------------------------------------------------

# The clock pin is traced up through the tree's buffers, inverters and gates.
# The outermost unit gate names the group. A register behind no unit gate is
# on the ungated tree, as clk or, behind the divider's gate, as clk_axi.
set groups {}

proc clock_group {inst} {
    set name [$inst getName]
    if {[dict exists $::groups $name]} {
        return [dict get $::groups $name]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        dict set ::groups $name none
        return none
    }
    set group clk
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            if {[string match *u_clock_gate.u_icg [$cell getName]]} {
                set group [string map {.u_clock_gate.u_icg "" \\ ""} [$cell getName]]
            } elseif {$group eq "clk" && [string match u_clock_divider.* [$cell getName]]} {
                set group clk_axi
            }
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    dict set ::groups $name $group
    return $group
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc is_ungated {group} {
    return [expr {$group in {clk clk_axi}}]
}

# ----------------------------------------------------------------------------
# Cause of each buffer
# ----------------------------------------------------------------------------

# Input ports by pattern, in the order of the table
set port_classes {
    sample_*  {sample inputs}
    scan_in*  {scan inputs}
    *         {other inputs}
}

proc port_cause {name} {
    foreach {pattern label} $::port_classes {
        if {[string match $pattern $name]} {
            return [list input $label]
        }
    }
}

# Launching and capturing clock groups
proc group_pair {start end} {
    if {$start eq $end} {
        return "within one group ($start)"
    }
    if {[is_ungated $start] && [is_ungated $end]} {
        return "between clk and clk_axi"
    }
    if {[is_ungated $start]} {
        return "ungated to gated"
    }
    if {[is_ungated $end]} {
        return "gated to ungated"
    }
    return "between two gated groups"
}

proc register_cause {start end} {
    if {[is_ungated $start] && ![is_ungated $end]} {
        return [list ungated_gated "into $end"]
    }
    return [list other [group_pair $start $end]]
}

# A chain of buffers is one wire here, so the source is the first cell ahead
# of the chain that is no buffer, and the sinks the pins behind it
proc source_of {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : ""}]
        }
        if {![is_buffer [$driver getInst]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc sinks_of {inst} {
    set sinks {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend sinks [list $load [[$iterm getMTerm] getName]]
            }
        }
        foreach port [$net getBTerms] {
            lappend sinks [list port [$port getName]]
        }
    }
    return $sinks
}

# Scan links and buffers behind a port are known from the wiring. Any other
# buffer takes the cause of the worst hold path through it at FF, in either
# mode.
proc buffer_cause {inst} {
    if {![is_buffer $inst] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        return [list unknown "not a buffer ([[$inst getMaster] getName])"]
    }
    set source [source_of $inst]
    set sinks  [sinks_of $inst]
    if {$source eq "" || [llength $sinks] == 0} {
        return [list unknown "not connected"]
    }
    lassign $source kind driver
    if {$kind eq "port"} {
        return [port_cause $driver]
    }

    set scan_ends {}
    foreach sink $sinks {
        lassign $sink load pin
        if {$load ne "port" && $pin eq "SI" && [is_sequential $load]} {
            lappend scan_ends $load
        }
    }
    set launch [$driver getInst]
    if {[llength $scan_ends] && [is_sequential $launch]} {
        set start [clock_group $launch]
        set end [clock_group [lindex [lsort -command compare_names $scan_ends] 0]]
        return [list scan [regsub { \(.*\)$} [group_pair $start $end] ""]]
    }

    set worst ""
    foreach path [find_timing_paths -through [get_pins [$inst getName]/A] \
                      -path_delay min -scenes $::hold_scenes -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return [list unknown "no timed path"]
    }
    set start_pin [get_property $worst startpoint]
    set end_pin   [get_property $worst endpoint]
    if {[$start_pin is_top_level_port]} {
        return [port_cause [get_full_name $start_pin]]
    }
    if {[$end_pin is_top_level_port]} {
        return [list other "to an output port"]
    }
    set start [sta::sta_to_db_inst [$start_pin instance]]
    set end   [sta::sta_to_db_inst [$end_pin instance]]
    if {[[$end getMaster] isBlock] || [string match ICG* [[$end getMaster] getName]]} {
        return [list other "into a clock gate or SRAM"]
    }
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        return [list scan "[regsub { \(.*\)$} [group_pair [clock_group $start] [clock_group $end]] ""], through logic"]
    }
    return [register_cause [clock_group $start] [clock_group $end]]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set buffers {}
foreach inst [$block getInsts] {
    foreach {pattern origin} $origins {
        if {[regexp $pattern [$inst getName]]} {
            dict set buffers [$inst getName] $origin
        }
    }
}

set causes    {}
set details   {}
set by_origin [dict create repair 0 eco_input 0 eco_pin 0]
set unknown   {}
foreach name [lsort [dict keys $buffers]] {
    dict incr by_origin [dict get $buffers $name]
    lassign [buffer_cause [$block findInst $name]] cause detail
    dict incr causes $cause
    dict incr details "$cause|$detail"
    if {$cause eq "unknown"} {
        lappend unknown "$name ($detail)"
    }
}
set total [tcl::mathop::+ {*}[dict values $by_origin]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc count_of {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

proc share {count} {
    return [expr {$::total ? 100.0 * $count / $::total : 0.0}]
}

puts ""
puts "Hold buffers of $database"
puts [format "  %-46s %7s %7s" Cause Buffers Share]
foreach {cause title} {
    scan          "Scan links"
    input         "Paths from input ports"
    ungated_gated "Ungated to gated registers"
    other         "Other"
    unknown       "Unclassified"
} {
    set count [count_of $causes $cause]
    puts [format "  %-46s %7d %6.1f%%" $title $count [share $count]]
    set rows [lmap key [dict keys $details $cause|*] {list [lindex [split $key |] 1] [dict get $details $key]}]
    foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] {
        lassign $row detail count
        puts [format "    %-44s %7d %6.1f%%" $detail $count [share $count]]
    }
}
puts [format "  %-46s %7d" Total $total]
puts [format "By origin: %d from the layout tool's repair (holdN), %d behind inputs (eco_hold_input_N), %d ahead of pins (eco_hold_pin_N)" \
    [dict get $by_origin repair] [dict get $by_origin eco_input] [dict get $by_origin eco_pin]]

# Every buffer must have a cause, or the count by cause misleads. None in a
# routed database means that the repair's naming has changed.
set failures {}
if {$total == 0} {
    lappend failures "no hold buffer found"
}
if {[llength $unknown]} {
    lappend failures "[llength $unknown] of no known cause, such as [lindex $unknown 0]"
}
if {$total > $limit} {
    lappend failures "$total buffers, over the limit of $limit"
}
if {[llength $failures]} {
    puts "HOLD BUFFERS FAIL: [join $failures {; }]"
    exit 1
}
puts "HOLD BUFFERS PASS: $total buffers, limit $limit"
