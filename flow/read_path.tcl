# ----------------------------------------------------------------------------
# read_path.tcl
# Setup and hold of the ID register's read-data bits
# ----------------------------------------------------------------------------

# Reads a routed database and sign-off's extraction of one corner, as
# hold_by_port.tcl does, and times the read-data registers that release 1.2
# changed. Exits with an error when a register has no path.

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env PATH_DB [stage_file 9_final odb]]
set spef_pattern [flow_env PATH_SPEF ""]
set corner [flow_env PATH_CORNER fast]
set corner_codes {slow SS typical TT fast FF}
if {$spef_pattern eq "" || [string first @ $spef_pattern] < 0 || ![dict exists $corner_codes $corner]} {
    error "read_path.tcl: PATH_SPEF must name the corner's file with @ for SS, TT or FF, and PATH_CORNER be slow, typical or fast"
}
set code [dict get $corner_codes $corner]

foreach lib $lib_files {
    read_liberty [string map [list _SS_ _${code}_] $lib]
}
read_db $database
set ::clock_tree_built 1
set_wire_parasitics
set spef [string map [list @ $code] $spef_pattern]
read_spef $spef
read_constraints

# ----------------------------------------------------------------------------
# Read-data bits
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Read data at $code, func, slack in ps"
lappend lines "Database   $database"
lappend lines "Parasitics $spef"
lappend lines [format "  %-6s %-16s %8s %8s  %s" Corner Register Setup Hold "Worst setup start point"]
foreach bit {8 9 12} {
    set pin [get_pins "u_axi_regs.s_axi_rdata\\\[$bit\\\]*/D"]
    if {[llength $pin] != 1} {
        error "read_path.tcl: no single D pin of s_axi_rdata\[$bit\]"
    }
    set setup_path [find_timing_paths -to $pin -path_delay max]
    set hold_path  [find_timing_paths -to $pin -path_delay min]
    if {$setup_path eq "" || $hold_path eq ""} {
        error "read_path.tcl: s_axi_rdata\[$bit\] has no timed path"
    }
    lappend lines [format "  %-6s %-16s %+8.1f %+8.1f  %s" $code "s_axi_rdata\[$bit\]" \
        [get_property $setup_path slack] [get_property $hold_path slack] \
        [get_full_name [get_property $setup_path startpoint]]]
}
lappend lines [format "  %-6s %-16s %+8.1f %+8.1f" $code "block" [worst_slack -max] [worst_slack -min]]

puts [join $lines \n]
set report [flow_env PATH_REPORT [file join $report_dir read_path_$code.rpt]]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
