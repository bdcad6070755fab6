# ----------------------------------------------------------------------------
# clock_groups.tcl
# Gated register groups against the ungated registers
# ----------------------------------------------------------------------------

# Reads GROUP_DB (BUILD_DIR/9_final.odb by default) at GROUP_CORNER (SS or
# FF) with extracted wires. Prints each outermost unit gate's register mean
# against the ungated clk registers' mean, and each SRAM's lead over the
# groups of the registers that drive its inputs. Exits with 1 when the group
# means, ungated included, spread over more than GROUP_WINDOW ps.

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env GROUP_DB [stage_file 9_final odb]]
set corner   [flow_env GROUP_CORNER SS]
set window   [flow_env GROUP_WINDOW 10.0]
if {$corner ni {SS FF}} {
    error "GROUP_CORNER must be SS or FF, not $corner"
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $database

set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

set block [ord::get_db_block]
set unit_gate_pattern {*u_clock_gate.u_icg}

# ----------------------------------------------------------------------------
# Clock network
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

proc drives_macro {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Register instances below a net, through buffers and nested gates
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
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# Unit gates with no other unit gate on their clock path
proc outer_gate {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[string match $::unit_gate_pattern [$inst getName]] && ![drives_macro $inst]} {
            return 0
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set net [$iterm getNet]
            }
        }
    }
    return 1
}

set groups {}
set group_of {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $unit_gate_pattern [$inst getName]] || [drives_macro $inst] || ![outer_gate $inst]} {
        continue
    }
    set name [string map {.u_clock_gate.u_icg {} \\ {}} [$inst getName]]
    lappend groups $name
    foreach register [registers_below [output_net $inst]] {
        dict set group_of $register $name
    }
}
if {[llength $groups] == 0} {
    puts "GROUPS FAIL: no unit clock gate found"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set arrivals {}
set register_arrival {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [clock_cell $inst]} {
        continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    set group ungated
    if {[dict exists $group_of [$inst getName]]} {
        set group [dict get $group_of [$inst getName]]
    }
    dict lappend arrivals $group $arrival
    dict set register_arrival [$inst getName] $arrival
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set misses 0
if {![dict exists $arrivals ungated]} {
    puts "GROUPS FAIL: no ungated clk register"
    exit 1
}
set reference [mean [dict get $arrivals ungated]]
set means [list $reference]

puts "Gated groups at $corner, extracted wires, $database"
puts [format "  %-36s %9s %9s %9s %9s" group registers mean offset spread]
puts [format "  %-36s %9d %9.1f %9s" ungated [llength [dict get $arrivals ungated]] $reference ""]
foreach group $groups {
    if {![dict exists $arrivals $group]} {
        puts [format "  %-36s no clocked register   FAIL" $group]
        incr misses
        continue
    }
    set times [dict get $arrivals $group]
    set group_mean [mean $times]
    lappend means $group_mean
    puts [format "  %-36s %9d %9.1f %+9.1f %9.1f" $group [llength $times] $group_mean \
        [expr {$group_mean - $reference}] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set verdict pass
if {$spread > $window} {
    set verdict FAIL
    incr misses
}
puts [format "  spread of the group means %.1f ps   %s (limit %.0f)" $spread $verdict $window]

# ----------------------------------------------------------------------------
# SRAM leads
# ----------------------------------------------------------------------------

# Each SRAM against the groups of the registers that drive its inputs
puts "SRAM leads at $corner over the registers that drive their inputs"
puts [format "  %-24s %9s  %s" SRAM clock "lead over each driving group (ps)"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name  [$inst getName]
    set clock [pin_arrival [get_pins $name/clk]]
    if {$clock eq ""} {
        puts "  FAIL $name: no clock arrival"
        incr misses
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend inputs [sta::db_to_sta $iterm]
        }
    }
    set writers {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        set iterm [sta::sta_to_db_pin $start]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set driver [[$iterm getInst] getName]
        if {[dict exists $register_arrival $driver]} {
            set group ungated
            if {[dict exists $group_of $driver]} {
                set group [dict get $group_of $driver]
            }
            dict lappend writers $group [dict get $register_arrival $driver]
        }
    }
    set leads {}
    dict for {group times} $writers {
        lappend leads [format "%s %+.1f (%d)" $group [expr {[mean $times] - $clock}] [llength $times]]
    }
    puts [format "  %-24s %9.1f  %s" [lindex [split $name .] 0] $clock [join $leads {, }]]
}

if {$misses} {
    puts "GROUPS FAIL ($misses)"
    exit 1
}
puts "GROUPS PASS"
