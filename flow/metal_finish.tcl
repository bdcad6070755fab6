# ----------------------------------------------------------------------------
# metal_finish.tcl
# Release 1.2's database, checks, parasitics and report
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def [stage_file 14_metal_spliced def]
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set final_dir [file join $build_dir final]
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A DEF holds no dont_touch, so the spares and their tie nets take it again
set groups {}
set channel [open $::env(METAL_SPARES)]
foreach line [lrange [split [string trimright [read $channel]] \n] 1 end] {
    lassign [split $line \t] group unit name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "metal_finish: spare $name of $master is missing"
    }
    $inst setDoNotTouch 1
    dict lappend groups $group $name
}
close $channel
foreach group [dict keys $groups] {
    [$block findNet spare_${group}_low] setDoNotTouch 1
}

set used {}
set channel [open [file join $report_dir 14_metal_spares.tsv]]
foreach line [lrange [split [string trimright [read $channel]] \n] 1 end] {
    lappend used [split $line \t]
}
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose

set drc_report [file join $report_dir 14_metal_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open [file join $report_dir 14_metal_route_drc.rpt]]
set scratch_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

set fill_cells {}
foreach flavour {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
save_stage 14_metal
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] [stage_file 14_metal v]
file copy -force [stage_file 14_metal def] [file join $final_dir $design_name.def]
file copy -force [stage_file 14_metal v] [file join $final_dir $design_name.v]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

set spef_file [file join $final_dir $design_name.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef_file
read_spef $spef_file

set endpoints {}
foreach spare $used {
    set purpose [lindex $spare 3]
    regexp { at ([^/]+)/} $purpose - gate
    set gate_inst [$block findInst $gate]
    foreach iterm [[[$gate_inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend endpoints [$iterm getInst]
        }
    }
}

set timing_report [file join $report_dir 14_metal_timing.rpt]
file delete $timing_report
foreach inst $endpoints {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    foreach corner {slow fast} {
        report_checks -scenes $corner -to $pin -path_delay max -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $timing_report
        report_checks -scenes $corner -to $pin -path_delay min -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $timing_report
    }
}
set setup_worst [worst_slack -scene slow -max]
set hold_worst  [worst_slack -scene fast -min]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc read_table {path} {
    set channel [open $path]
    set rows [lrange [split [string trimright [read $channel]] \n] 1 end]
    close $channel
    return $rows
}

set lines {}
lappend lines "Metal-only change on [file join $build_dir 13_base.odb]"
lappend lines ""
lappend lines "Connections changed"
lappend lines [format "  %-22s %-4s %-22s %s" Instance Pin "Old net" "New net"]
foreach row [read_table [file join $report_dir 14_metal_changes.tsv]] {
    lassign [split $row \t] inst pin old new
    lappend lines [format "  %-22s %-4s %-22s %s" $inst $pin [expr {$old eq "" ? "(open)" : $old}] $new]
}
lappend lines ""
lappend lines "Spares used"
foreach spare $used {
    lassign $spare name master group purpose
    lappend lines [format "  %-22s %-22s %-8s %s" $name $master $group $purpose]
}
lappend lines ""
lappend lines "Spares left, by group"
set taken [lmap spare $used {lindex $spare 0}]
foreach group [dict keys $groups] {
    set left 0
    foreach name [dict get $groups $group] {
        if {$name ni $taken && ![string match *_tie $name]} {
            incr left
        }
    }
    lappend lines [format "  %-10s %3d of %d" $group $left [expr {[llength [dict get $groups $group]] - 1}]]
}
lappend lines ""
set rerouted [read_table [file join $report_dir 14_metal_nets.tsv]]
set clock_nets 0
lappend lines "Nets rerouted            [llength $rerouted]"
foreach row $rerouted {
    lassign [split $row \t] name why
    set kind [[$block findNet $name] getSigType]
    if {$kind eq "CLOCK"} {
        incr clock_nets
    }
    lappend lines [format "  %-28s %-7s %s" $name [string tolower $kind] $why]
}
lappend lines "Clock nets rerouted      $clock_nets"
lappend lines "Router violations        $scratch_violations in the scratch session, $violations in the spliced layout"
lappend lines [format "Setup, func, slow        %.1f ps" $setup_worst]
lappend lines [format "Hold, func, fast         %.1f ps" $hold_worst]

set channel [open [file join $report_dir 14_metal.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$violations > 0 || $scratch_violations > 0 || $clock_nets > 0} {
    error "metal_finish: $violations router violations, $clock_nets clock nets rerouted"
}
