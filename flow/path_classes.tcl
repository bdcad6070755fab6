# ----------------------------------------------------------------------------
# path_classes.tcl
# Worst setup slack at SS of each class of register-to-register path
# ----------------------------------------------------------------------------

# Reads a routed database and sign-off's SS extraction, as read_path.tcl
# does, and gives the worst setup path of each class: the launching
# registers of one unit (or of image compensation's lane outputs) into the
# capturing registers of one unit. Exits with an error when a class names no
# register or has no timed path, so that a renamed unit cannot read as a
# class without paths.

source [file join [file dirname [info script]] settings.tcl]

set database [flow_env CLASS_DB [stage_file 9_final odb]]
set spef [flow_env CLASS_SPEF ""]
if {$spef eq "" || ![file exists $spef]} {
    error "path_classes.tcl: CLASS_SPEF must name sign-off's SS extraction"
}

foreach lib $lib_files {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
set_wire_parasitics
read_spef $spef
read_constraints
functional_mode

# Name, launching registers' clock pins, capturing registers' data pins.
# A ? stands for the brackets of g_lane[0].
set classes {
    {"Lane input (image compensation's lane_z into the lane's rotation multiplier)"
        u_image_comp.lane_z*/CLK g_lane?0?.u_user_lane.u_rotate_multiply.*/D}
    {"Image compensation into the residual estimator"
        u_image_comp.*/CLK u_resid_estimator.*/D}
    {"User lane into the tone estimator"
        g_lane?0?.u_user_lane.*/CLK g_lane?0?.u_tone_estimator.*/D}
    {"Within image compensation"
        u_image_comp.*/CLK u_image_comp.*/D}
    {"Within the user lane"
        g_lane?0?.u_user_lane.*/CLK g_lane?0?.u_user_lane.*/D}
    {"Within the tone estimator"
        g_lane?0?.u_tone_estimator.*/CLK g_lane?0?.u_tone_estimator.*/D}
    {"Within the residual estimator"
        u_resid_estimator.*/CLK u_resid_estimator.*/D}
    {"Within the update unit"
        u_update_unit.*/CLK u_update_unit.*/D}
}

set lines {}
lappend lines "Worst setup path of each class at SS, func, slack in ps"
lappend lines "Database   $database"
lappend lines "Parasitics $spef"
foreach class $classes {
    lassign $class name from_pattern to_pattern
    set from [get_pins -quiet $from_pattern]
    set to   [get_pins -quiet $to_pattern]
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "path_classes.tcl: $name: no pins for $from_pattern or $to_pattern"
    }
    set path [find_timing_paths -from $from -to $to -path_delay max]
    if {$path eq ""} {
        error "path_classes.tcl: $name: no timed path"
    }
    lappend lines [format "  %-80s %+7.1f" $name [get_property $path slack]]
    lappend lines "      [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
lappend lines [format "  %-80s %+7.1f" "Whole block" [worst_slack -max]]

puts [join $lines \n]
set report [flow_env CLASS_REPORT [file join $report_dir path_classes.rpt]]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
