# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and clk_axi offset at SS
# ----------------------------------------------------------------------------

# Reads BUILD_DIR/9_final.odb, or the database that CLOCK_DB names, and exits
# with 1 on any miss.

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env CLOCK_DB [stage_file 9_final odb]]
read_libraries
read_db $database

set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_wire_parasitics

set block [ord::get_db_block]

# Routed wires are extracted. A placed tree is estimated as the tree step
# priced it, with clock wires on M5.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# clock    insertion  skew   (ps)
set limits {
    clk      350        80
    clk_axi  420        80
}
set offset_limit 30

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each register clock pin's latency, midway between early and late. Macros
# and clock gates are no registers here, and a pin reached only by the
# falling edge counts under no clock.
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set arrivals {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $pin
        continue
    }
    if {[clock_driver $inst]} {
        continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        set edge [lindex [[get_clocks $clock] waveform] 0]
        dict lappend arrivals $clock [expr {($early + $late) / 2.0 - $edge}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set misses 0
proc verdict {ok} {
    if {!$ok} {
        incr ::misses
        return FAIL
    }
    return pass
}

puts "Clock tree at SS, [expr {$routed ? {extracted} : {estimated}}] wires, $database"
puts [format "  %-8s %9s %9s %9s %9s %9s   %s" clock registers earliest mean insertion skew ""]
set means {}
foreach {clock insertion_limit skew_limit} $limits {
    if {![dict exists $arrivals $clock]} {
        puts [format "  %-8s no register reached by a propagated clock   %s" $clock [verdict 0]]
        continue
    }
    set times     [dict get $arrivals $clock]
    set earliest  [tcl::mathfunc::min {*}$times]
    set latest    [tcl::mathfunc::max {*}$times]
    set mean      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew      [expr {$latest - $earliest}]
    dict set means $clock $mean
    set ok [expr {$latest > 0 && $latest <= $insertion_limit && $skew <= $skew_limit}]
    puts [format "  %-8s %9d %9.1f %9.1f %9.1f %9.1f   %s (limits %d, %d)" $clock [llength $times] \
        $earliest $mean $latest $skew [verdict $ok] $insertion_limit $skew_limit]
}

if {[dict exists $means clk] && [dict exists $means clk_axi]} {
    set offset [expr {[dict get $means clk_axi] - [dict get $means clk]}]
    puts [format "  clk_axi mean %+.1f ps from clk's   %s (limit %d)" $offset \
        [verdict [expr {abs($offset) <= $offset_limit}]] $offset_limit]
} else {
    puts "  clk_axi offset not measured   [verdict 0]"
}

# The SRAMs are clocked ahead of the registers on purpose, so they are shown
# against the clk mean and not judged
if {[dict exists $means clk]} {
    puts "SRAM clock pins"
    foreach pin $sram_pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set arrival [expr {($early + $late) / 2.0}]
            puts [format "  %-44s %7.1f ps  (%+.1f from the clk mean)" [get_full_name $pin] $arrival \
                [expr {$arrival - [dict get $means clk]}]]
        }
    }
}

if {$misses} {
    puts "Clock check: $misses miss(es)"
    exit 1
}
puts "Clock check: pass"
