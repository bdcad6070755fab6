# ----------------------------------------------------------------------------
# congestion_image.tcl
# Routing congestion picture of the last global route
# ----------------------------------------------------------------------------

# Runs in openroad -gui with QT_QPA_PLATFORM=offscreen, which has the
# display controls. The router's database is not readable there, and a DEF
# carries no gcell usage, so the usage that flow/route.tcl wrote after its
# last global route is loaded into the gcell grid of the routed DEF. Tracks
# taken by blockages and adjustments alone (flow/congestion_base.tcl) come
# off both sides, so the map shows the share of the free tracks that wires
# fill.

source [file join [file dirname [info script]] settings.tcl]

set def_file   [file normalize [flow_env IMAGE_DEF [stage_file 8_route def]]]
set used_file  [file join $report_dir 8_congestion.tsv]
set base_file  [file join $report_dir 8_congestion_base.tsv]
set image_file [file normalize [flow_env IMAGE_FILE [file join $report_dir 8_congestion.png]]]
set image_name [flow_env IMAGE_LABEL ""]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
set dbu   [$block getDbUnitsPerMicron]
if {$grid eq "NULL"} {
    error "$def_file has no gcell grid"
}

# ----------------------------------------------------------------------------
# Gcell usage
# ----------------------------------------------------------------------------

proc read_gcells {file_name} {
    set table [dict create]
    set channel [open $file_name]
    if {[gets $channel] ne "layer\tx_um\ty_um\tcapacity\tusage"} {
        error "$file_name: unexpected header"
    }
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] layer x y capacity usage
        dict set table "$layer $x $y" [list $capacity $usage]
    }
    close $channel
    return $table
}

set used    [read_gcells $used_file]
set blocked [read_gcells $base_file]
if {[dict size $used] == 0} {
    error "$used_file: no gcell edge"
}

set edges 0
dict for {key value} $used {
    lassign $key layer_name x y
    lassign $value capacity usage
    set base 0
    if {[dict exists $blocked $key]} {
        set base [lindex [dict get $blocked $key] 1]
    }
    set layer  [$tech findLayer $layer_name]
    set column [$grid getXIdx [expr {round($x * $dbu)}]]
    set row    [$grid getYIdx [expr {round($y * $dbu)}]]
    $grid setCapacity $layer $column $row [expr {max($capacity - $base, 0)}]
    $grid setUsage    $layer $column $row [expr {max($usage - $base, 0)}]
    incr edges
}
puts "loaded $edges gcell edges"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

gui::set_heatmap Routing Layer ""
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 20
gui::set_heatmap Routing rebuild

# Only the macros stay under the map
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Labels" visible true

set die [$block getDieArea]
if {$image_name ne ""} {
    add_label -position [list [expr {[$die xMin] / double($dbu) + 4}] [expr {[$die yMin] / double($dbu) + 4}]] \
        -anchor "bottom left" -color white -size 10 $image_name
}
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width [flow_env IMAGE_WIDTH 480] $image_file
puts "wrote $image_file"
