# ----------------------------------------------------------------------------
# sram_gate_check.tcl
# SRAM clock gates of a routed database
# ----------------------------------------------------------------------------

# Reads GATE_DB (BUILD_DIR/9_final.odb by default) and exits with 1 when a
# macro clock pin is not on its own gate. Arrivals and the enables' setup
# slack are printed at SS with extracted wires.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] sram_gates.tcl]

set database [flow_env GATE_DB [stage_file 9_final odb]]
read_libraries
read_db $database

set block [ord::get_db_block]
set misses [check_sram_gates]

# ----------------------------------------------------------------------------
# Arrivals and enable slack
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register mean of clk, clock gates and macros left out
set times {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
    }
}
if {[llength $times] == 0} {
    puts "FAIL no clk register arrival"
    incr misses
} else {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "Register mean of clk at SS: %.1f ps over %d registers" $mean [llength $times]]
    puts [format "  %-24s %9s %9s %9s %12s" SRAM gate_clock macro_clock from_mean enable_slack]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set gate [sram_gate_of [$inst findITerm clk]]
        if {$gate eq ""} {
            continue
        }
        set name  [$inst getName]
        set macro [pin_arrival [get_pins $name/clk]]
        set clock [pin_arrival [get_pins [$gate getName]/CLK]]
        set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
        if {$macro eq "" || $clock eq "" || $slack eq "" || $slack eq "INF"} {
            puts "  FAIL $name: no arrival or enable slack"
            incr misses
            continue
        }
        puts [format "  %-24s %9.1f %9.1f %+9.1f %12.1f" [lindex [split $name .] 0] $clock $macro \
            [expr {$macro - $mean}] $slack]
    }
}

if {$misses > 0} {
    puts "SRAM GATES FAIL ($misses)"
    exit 1
}
puts "SRAM GATES PASS"
