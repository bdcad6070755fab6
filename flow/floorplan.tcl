# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, keep-outs, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_libraries
read_verilog $netlist
link_design $design_name
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Every flip-flop is counted as its scan twin, since the scan swap after this
# stage adds no room.
set cell_area   0.0
set scan_growth 0.0
set cell_count  0
set flop_count  0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {[regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]
        && [dict exists $scan_twins $base]} {
        set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
        incr flop_count
    }
}

set macro_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set macro_area   [expr {[llength $macros] * $macro_width * $macro_height}]
set fill_area    [expr {$cell_area + $scan_growth + $macro_area}]
set core_area    [expr {$core_width * $core_height}]

puts "Utilization"
puts [format "  standard cells  %6d  %10.1f um2" $cell_count $cell_area]
puts [format "  scan growth     %6d  %10.1f um2  (flip-flops to scan twins)" $flop_count $scan_growth]
puts [format "  macros          %6d  %10.1f um2  (%.2f x %.2f um each)" [llength $macros] $macro_area $macro_width $macro_height]
puts [format "  total                   %10.1f um2" $fill_area]
puts [format "  core            %.3f x %.3f um, %.1f um2  (aspect %.3f, frozen)" \
    $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts [format "  utilization     %.2f%%" [expr {100 * $fill_area / $core_area}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
proc off_grid {value step} {
    set rest [expr {fmod($value + 1e-6, $step)}]
    return [expr {$rest > 2e-6}]
}
if {[off_grid $core_width $site_width] || [off_grid $core_height $row_height]} {
    error "core $core_width x $core_height um is not whole sites and rows"
}

# The north macros are mirrored in y, so their M4 pins land on the platform's
# M4 tracks only for some core heights, and the frozen height is one of them.
set tracks_text [read [set channel [open $tracks_file]]]
close $channel
regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $tracks_text -> track_offset track_pitch
set clk_box [[lindex [[[[lindex $macros 0] getMaster] findMTerm clk] getMPins] 0] getBBox]
set clk_from_top [expr {$macro_height - [um [expr {[$clk_box yMin] + [$clk_box yMax]}]] / 2}]
set pin_y [expr {$core_margin + $core_height - $macro_height + $clk_from_top}]
if {[off_grid [expr {$pin_y - $track_offset}] $track_pitch]} {
    error "north macro pins off the M4 tracks with a core height of $core_height um"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_file

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two rows flush with the north and south core edges, sample memories west,
# channel and residual memories east. Columns count from the die's side edge
# inwards. The LEF puts every pin on the west edge with the clock, enable and
# address pins at the top, so each macro is mirrored to turn its pin edge to
# the die's centre line and its control pins to the band between the rows.
set macro_plan {
    sample_ram_0  west  north  0
    sample_ram_1  west  north  1
    sample_ram_2  west  south  0
    sample_ram_3  west  south  1
    chan_ram_2    east  north  0
    chan_ram_1    east  north  1
    chan_ram_0    east  north  2
    resid_ram     east  south  0
    chan_ram_3    east  south  1
}
set macro_orient {
    west,north  R180
    west,south  MY
    east,north  MX
    east,south  R0
}

# A wrapper's instance is u_sample_ram_0 or, from a generate loop,
# g_sample_ram[0].u_sample_ram, with the macro inside
proc macro_unit {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {(sample_ram|chan_ram)(?:_|\[)([0-9])} $name -> kind index]} {
        return ${kind}_$index
    }
    if {[regexp {resid_ram} $name]} {
        return resid_ram
    }
    return ""
}

set macro_pitch [expr {$macro_width + $macro_channel}]
set placed_macros {}
foreach {unit side row column} $macro_plan {
    set matches {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $macro_master && [macro_unit $inst] eq $unit} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "expected one $macro_master in $unit, found [llength $matches]"
    }
    set inst [lindex $matches 0]

    if {$side eq "west"} {
        set x [expr {$core_x0 + $column * $macro_pitch}]
    } else {
        set x [expr {$core_x1 - $macro_width - $column * $macro_pitch}]
    }
    if {$row eq "north"} {
        set y [expr {$core_y1 - $macro_height}]
    } else {
        set y $core_y0
    }
    set orient [dict get $macro_orient $side,$row]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
}
if {[llength $placed_macros] != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [llength $placed_macros] in the plan"
}

puts "Macros"
foreach inst $placed_macros {
    set box [$inst getBBox]
    puts [format "  %-28s %-4s  %8.3f %8.3f  %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------

# A strip along every pin edge is kept free for the 523 pins' escape, and
# reaches into the band by the mouth depth. The blockage is soft, so repair
# buffers may still go there.
proc pin_edge_side {inst} {
    if {[$inst getOrient] in {R0 MX}} {
        return west
    }
    return east
}

foreach inst $placed_macros {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {[pin_edge_side $inst] eq "east"} {
        set bx0 $x1
        set bx1 [expr {$x1 + $pin_channel}]
    } else {
        set bx0 [expr {$x0 - $pin_channel}]
        set bx1 $x0
    }
    if {$y0 <= $core_y0} {
        set by0 $y0
        set by1 [expr {$y1 + $mouth_depth}]
    } else {
        set by0 [expr {$y0 - $mouth_depth}]
        set by1 $y1
    }
    create_blockage -region [list $bx0 $by0 $bx1 $by1] -soft
}

# ----------------------------------------------------------------------------
# South units
# ----------------------------------------------------------------------------

# The update unit, sequencer and register file go in the gap of the south
# row, between the keep-outs of its inner macros.
set gap_x0 $core_x1
set gap_x1 $core_x0
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$box yMin] > [expr {$core_y0 * $dbu + 1}]} {
        continue
    }
    if {[pin_edge_side $inst] eq "east"} {
        set gap_x1 [expr {max($gap_x1, [um [$box xMax]] + $pin_channel)}]
    } else {
        set gap_x0 [expr {min($gap_x0, [um [$box xMin]] - $pin_channel)}]
    }
}
set gap_west $gap_x1
set gap_east $gap_x0
set gap_top  [expr {$core_y0 + $macro_height}]

# Registers keep their unit's name in the netlist and gates do not, so a gate
# joins the south units when every register that it feeds is theirs.
proc is_register {inst} {
    return [string match {[DS][FD]*} [[$inst getMaster] getName]]
}

proc south_register {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $::south_units {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc feeds_south_only {inst} {
    if {[info exists ::south_only($inst)]} {
        return $::south_only($inst)
    }
    set ::south_only($inst) 0
    set sinks 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {$sink eq $iterm} {
                continue
            }
            set load [$sink getInst]
            incr sinks
            if {[[$load getMaster] isBlock]} {
                return 0
            } elseif {[is_register $load]} {
                if {![south_register $load]} {
                    return 0
                }
            } elseif {![feeds_south_only $load]} {
                return 0
            }
        }
    }
    set ::south_only($inst) [expr {$sinks > 0}]
    return $::south_only($inst)
}

set south_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[is_register $inst] ? [south_register $inst] : [feeds_south_only $inst]} {
        lappend south_insts $inst
    }
}
if {[llength $south_insts] > 0} {
    set region [odb::dbRegion_create $block south_units]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($gap_west * $dbu)}] [expr {round($core_y0 * $dbu)}] \
        [expr {round($gap_east * $dbu)}] [expr {round($gap_top * $dbu)}]
    set group [odb::dbGroup_create $region south_units]
    foreach inst $south_insts {
        $group addInst $inst
    }
}
set south_count [llength $south_insts]
puts [format "South units: %d instances in %.1f..%.1f x %.1f..%.1f um" \
    $south_count $gap_west $gap_east $core_y0 $gap_top]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Samples west and estimates east, both within the band between the macro
# rows. The rest sits south between the inner macros' keep-outs, with the
# clock and reset fixed at the centre.
set band_y0 [expr {$core_y0 + $macro_height + $mouth_depth}]
set band_y1 [expr {$core_y1 - $macro_height - $mouth_depth}]
set centre  [expr {($core_x0 + $core_x1) / 2.0}]

set sample_pins [get_ports {sample_*}]
set est_pins    [get_ports {est_*}]
set south_pins  [get_ports {s_axi_* frame_* axi_phase test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $sample_pins -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $est_pins -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south_pins -region bottom:$gap_west-$gap_east

# The grid's vertical straps come later and would short pins on their layer,
# so pins keep off their columns.
set strap_columns {}
foreach {layer width spacing pitch offset} $grid_straps {
    if {$layer ne $pin_layer_v} {
        continue
    }
    for {set x [expr {$core_x0 + $offset}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        lappend strap_columns [expr {max($core_x0, $x - 0.1)}] \
            [expr {min($core_x1, $x + 2 * $width + $spacing + 0.1)}]
    }
}

proc on_strap {x} {
    foreach {x0 x1} $::strap_columns {
        if {$x > $x0 - 0.05 && $x < $x1 + 0.05} {
            return 1
        }
    }
    return 0
}

set v_pitch [um [[[$db getTech] findLayer $pin_layer_v] getPitch]]
set clk_x   [expr {$centre - 4 * $v_pitch}]
set rst_x   [expr {$centre + 4 * $v_pitch}]
while {[on_strap $clk_x] || [on_strap $rst_x]} {
    set clk_x [expr {$clk_x + $v_pitch}]
    set rst_x [expr {$rst_x + $v_pitch}]
}
place_pin -pin_name clk   -layer $pin_layer_v -location [list $clk_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_v -location [list $rst_x 0] -force_to_die_boundary

set excludes [list -exclude bottom:[expr {$clk_x - 1.0}]-[expr {$rst_x + 1.0}]]
foreach {x0 x1} $strap_columns {
    lappend excludes -exclude bottom:$x0-$x1
}

# An implementation that is a drop-in for a released block takes every
# signal pin's layer and shape from that release's abstract, since the pin
# placer follows the netlist
if {[info exists pin_reference]} {
    set channel [open [file join $repo_dir $pin_reference]]
    set pin_name ""
    set placed 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
            set layer ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$pin_name ni {"" VDD VSS clk rst_n} && $layer ne ""
                  && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            place_pin -pin_name $pin_name -layer $layer \
                -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
                -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            foreach bpin [[$block findBTerm $pin_name] getBPins] {
                $bpin setPlacementStatus PLACED
            }
            incr placed
            set pin_name ""
        }
    }
    close $channel
    puts "Pins placed from $pin_reference: $placed"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "pin [$bterm getName] has no place in $pin_reference"
        }
    }
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v {*}$excludes
}

save_stage 1_floorplan
