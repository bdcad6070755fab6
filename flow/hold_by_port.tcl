# ----------------------------------------------------------------------------
# hold_by_port.tcl
# Worst hold and setup by start-point class
# ----------------------------------------------------------------------------

# Reads a routed database and sign-off's extraction of one corner, and times
# one mode there (HOLD_CORNER slow, typical or fast, HOLD_MODE func or
# shift). As in sign-off, the parasitics are read before the constraints,
# whose port delays count from the mean clock arrival. Exits with an error
# when a class has no path, so that a missing figure never reads as met.

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env HOLD_DB [stage_file 9_final odb]]
set spef_pattern [flow_env HOLD_SPEF ""]
set corner [flow_env HOLD_CORNER fast]
set mode [flow_env HOLD_MODE func]
set corner_codes {slow SS typical TT fast FF}
if {$spef_pattern eq "" || [string first @ $spef_pattern] < 0 || ![dict exists $corner_codes $corner]
    || $mode ni {func shift}} {
    error "hold_by_port.tcl: HOLD_SPEF must name the corner's file with @ for SS, TT or FF, HOLD_CORNER be slow, typical or fast, and HOLD_MODE func or shift"
}
set code [dict get $corner_codes $corner]

# ----------------------------------------------------------------------------
# Corner, parasitics and mode
# ----------------------------------------------------------------------------

foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${code}_] $lib]
}
read_db $database
set ::clock_tree_built 1
set_wire_parasitics

set spef [string map [list @ $code] $spef_pattern]
read_spef $spef

if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc [file join $repo_dir constraints shift.sdc]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set classes {scan_in sample frame s_axi est_ready internal}

proc start_class {name} {
    foreach {pattern class} {scan_in* scan_in sample_* sample frame_* frame s_axi_* s_axi est_ready est_ready} {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return internal
}

# ----------------------------------------------------------------------------
# Worst slack of each class
# ----------------------------------------------------------------------------

# Every endpoint's worst hold path is read, so each class's figure is its
# worst over all endpoints. Paths with more than 200 ps are left out.
set lines {}
lappend lines "Hold by start point at $code, worst slack in ps, endpoints under +10 ps in brackets"
lappend lines "Database   $database"
lappend lines "Parasitics $spef"
set header [format "  %-6s %-6s" Mode Corner]
foreach class $classes {
    append header [format " %14s" $class]
}
append header [format " %10s" "Setup"]
lappend lines $header

set missing {}
set worst [dict create]
set short [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 200 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set class [start_class [get_full_name [get_property $path startpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
    if {$slack < 10.0} {
        dict incr short $class
    }
}
set line [format "  %-6s %-6s" $mode $code]
foreach class $classes {
    if {![dict exists $worst $class]} {
        lappend missing $class
        append line [format " %14s" "none"]
        continue
    }
    set count [expr {[dict exists $short $class] ? [dict get $short $class] : 0}]
    append line [format " %14s" [format "%+.1f (%d)" [dict get $worst $class] $count]]
}
append line [format " %+10.1f" [worst_slack -max]]
lappend lines $line

puts [join $lines \n]
set report [flow_env HOLD_REPORT [file join $report_dir hold_by_port_${mode}_$code.rpt]]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel

if {[llength $missing]} {
    error "hold_by_port.tcl: no hold path within 200 ps from [join $missing {, }]"
}
