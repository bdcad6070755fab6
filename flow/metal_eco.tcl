# ----------------------------------------------------------------------------
# metal_eco.tcl
# Spare cells rewired for release 1.2, metal only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set start_time [clock seconds]

read_libraries
read_db [stage_file 13_base odb]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The plan reads the netlist of this copy of the routed database, spares
# included, and the two syntheses of the RTL before and after the patch
set fill_cells {}
foreach flavour {L SL R} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set start_netlist [file join $report_dir 14_metal_start.v]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $start_netlist

set plan_file [file join $report_dir 14_metal_plan.tsv]
set liberty_options {}
foreach lib $lib_files {
    lappend liberty_options --liberty $lib
}
set plan_log [exec python3 [file join $repo_dir flow metal_plan.py] $::env(METAL_BEFORE_NETLIST) \
                  $::env(METAL_AFTER_NETLIST) $start_netlist $::env(METAL_SPARES) $plan_file \
                  {*}$liberty_options 2>@1]
puts $plan_log

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

set channel [open $plan_file]
set plan_lines [split [string trimright [read $channel]] \n]
close $channel

set touched      {}
set changes      {}
set spares_used  {}
foreach line $plan_lines {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        net {
            if {[odb::dbNet_create $block [lindex $fields 1]] eq "NULL"} {
                error "metal_eco: net [lindex $fields 1] exists already"
            }
        }
        spare {
            lappend spares_used [lrange $fields 1 end]
        }
        connect {
            lassign $fields - name pin old_name new_name
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "metal_eco: no pin $name/$pin"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set found [expr {$old eq "NULL" ? "" : [$old getName]}]
            if {$found ne $old_name} {
                error "metal_eco: $name/$pin is on '$found', the plan expects '$old_name'"
            }
            set new [$block findNet $new_name]
            if {$new eq "NULL"} {
                error "metal_eco: no net $new_name"
            }
            # Spares and their tie nets are dont_touch, and stay so
            set held {}
            foreach object [list $inst $old $new] {
                if {$object ne "NULL"} {
                    lappend held $object [$object isDoNotTouch]
                    $object setDoNotTouch 0
                }
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                lappend touched $old_name
            }
            $iterm connect $new
            foreach {object flag} $held {
                $object setDoNotTouch $flag
            }
            lappend touched $new_name
            lappend changes [list $name $pin $old_name $new_name]
        }
        default {
            error "metal_eco: unparsed line in $plan_file: $line"
        }
    }
}
set touched [lsort -unique $touched]

# A clock net is never rewired here: the frozen tree must stay as it is
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        error "metal_eco: the plan touches the clock or supply net $name"
    }
}

# ----------------------------------------------------------------------------
# Old wiring of the touched nets
# ----------------------------------------------------------------------------

# Each touched net has lost or gained a pin, so its wires would leave
# stubs on pins of other nets. They go, with their guides, and the scratch
# session routes them again.
set channel [open [file join $report_dir 14_metal_nets.tsv] w]
puts $channel "net\twhy"
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    set why {}
    foreach change $changes {
        lassign $change inst pin old_name new_name
        if {$old_name eq $name} {
            lappend why "lost $inst/$pin"
        }
        if {$new_name eq $name} {
            lappend why "took $inst/$pin"
        }
    }
    puts $channel "$name\t[join $why {, }]"
}
close $channel

# ----------------------------------------------------------------------------
# Cells unchanged
# ----------------------------------------------------------------------------

set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr cells_changed
        puts "metal_eco: cell $name is new"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr cells_changed
        puts "metal_eco: cell $name changed its master, place or orientation"
    }
}
if {$cells_changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "metal_eco: $cells_changed cells changed; a metal-only change keeps every cell"
}

# ----------------------------------------------------------------------------
# Patched DEF
# ----------------------------------------------------------------------------

write_def [stage_file 14_metal_patched def]

set channel [open [file join $report_dir 14_metal_changes.tsv] w]
puts $channel "instance\tpin\told net\tnew net"
foreach change $changes {
    puts $channel [join $change \t]
}
close $channel

set channel [open [file join $report_dir 14_metal_spares.tsv] w]
puts $channel "spare\tmaster\tgroup\tpurpose"
foreach spare $spares_used {
    puts $channel [join $spare \t]
}
close $channel

puts [format "Rewired %d pins on %d nets with %d spares in %d s" [llength $changes] [llength $touched] \
          [llength $spares_used] [expr {[clock seconds] - $start_time}]]
