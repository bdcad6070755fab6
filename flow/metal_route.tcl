# ----------------------------------------------------------------------------
# metal_route.tcl
# Scratch routing of the nets that release 1.2 touched
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

# The router moves neighbours and clock trunks even under FIXED wiring and
# dont_touch, so this session holds every other net as special wiring. It
# starts from the DEF, and only the touched nets' wiring leaves it.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def [stage_file 14_metal_patched def]

set block [ord::get_db_block]

set channel [open [file join $report_dir 14_metal_nets.tsv]]
set touched {}
foreach line [lrange [split [string trimright [read $channel]] \n] 1 end] {
    lappend touched [lindex [split $line \t] 0]
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held   0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Held $held nets as $shapes special shapes in [expr {[clock seconds] - $start_time}] s"

foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "metal_route: touched net $name is missing or special"
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signal layers only: V7 and above carry the grid alone
set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
global_route -verbose

set drc_report [file join $report_dir 14_metal_route_drc.rpt]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $drc_report -verbose 1

write_def [stage_file 14_metal_scratch def]
puts "Routed [llength $touched] nets in [expr {[clock seconds] - $start_time}] s"
