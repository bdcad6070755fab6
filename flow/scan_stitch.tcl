# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their clocks
# ----------------------------------------------------------------------------

# A synchronizer's first stage is found by its data input, which reaches a
# reset port through a few gates at most.
proc reaches_reset_port {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::reset_ports} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
            continue
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [reaches_reset_port [$input getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# With the unit gates tapped from the ungated tree (::unit_gates), a flip-flop
# also belongs to the outermost unit gate on its clock path, or to none
proc unit_group {inst} {
    set group ""
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            break
        }
        if {[string match *u_clock_gate.u_icg [$gate getName]]} {
            set group [plain_name $gate]
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return $group
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set clocks [get_property [get_pins [plain_name $inst]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "[plain_name $inst] has [llength $clocks] clocks"
    }
    lassign [centre $inst] x y
    set first_stage [reaches_reset_port [[$inst findITerm D] getNet] 3]
    set domain [get_name $clocks]
    if {[info exists ::unit_gates]} {
        set domain [string trimright "$domain [unit_group $inst]"]
    }
    lappend flops [dict create inst $inst x $x y $y clock [get_name $clocks] domain $domain first_stage $first_stage]
}
set first_stages [lmap item $flops {
    expr {[dict get $item first_stage] ? [plain_name [dict get $item inst]] : [continue]}
}]
puts "Scan flip-flops: [llength $flops], synchronizer first stages: $first_stages"

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# Bisection in turn across x and y gives eight regions of equal count. Each
# region is walked up its west half and down its east half, so a chain both
# starts and ends near the scan ports on the south edge.
proc bisect {items count axis} {
    if {$count == 1} {
        return [list $items]
    }
    set sorted [lsort -real -index 1 [lmap item $items {list $item [dict get $item $axis]}]]
    set sorted [lmap pair $sorted {lindex $pair 0}]
    set half [expr {$count / 2}]
    set split [expr {int(round([llength $sorted] * double($half) / $count))}]
    set next [expr {$axis eq "x" ? "y" : "x"}]
    return [concat \
        [bisect [lrange $sorted 0 [expr {$split - 1}]] $half $next] \
        [bisect [lrange $sorted $split end] [expr {$count - $half}] $next]]
}

proc serpentine {items upward} {
    if {[llength $items] == 0} {
        return {}
    }
    set strip [expr {round(5.0 * $::dbu)}]
    set keyed {}
    foreach item $items {
        set row [expr {int([dict get $item y] / $strip)}]
        set x [dict get $item x]
        if {$row % 2} {
            set x [expr {-$x}]
        }
        if {!$upward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $item $row $x]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry $keyed {lindex $entry 0}]
}

proc loop_order {items} {
    if {[llength $items] < 2} {
        return $items
    }
    set sorted [lsort -integer -index 1 [lmap item $items {list $item [dict get $item x]}]]
    set sorted [lmap pair $sorted {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
        [serpentine [lrange $sorted $half end] 0]]
}

# Each chain runs through its clk_axi flip-flops first and its clk ones after,
# so it crosses between the domains at most once. Where the unit gates are
# tapped, the clk flip-flops are walked one clock group after another too,
# since a scan link between two groups needs a hold buffer far more often
# than one inside a group.
set chains {}
foreach region [bisect $flops $scan_chain_count x] {
    set by_clock [dict create]
    foreach item $region {
        dict lappend by_clock [dict get $item domain] $item
    }
    set chain {}
    foreach clock [lsort -decreasing [dict keys $by_clock]] {
        set chain [concat $chain [loop_order [dict get $by_clock $clock]]]
    }

    # Never end on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict get [lindex $chain $index] first_stage]} {
            break
        }
    }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set enable_net [port_net $scan_enable_port]
set lockup     [$db findMaster $lockup_cell]
set out_buffer [$db findMaster $scan_out_buffer]

set chain_file [open [file join $build_dir scan_chains.tsv] w]
puts $chain_file "# generated by flow/scan_stitch.tcl"
puts $chain_file "# position 0 is next to scan_in; QN of every scan flip-flop is the inverse of its stored bit"
puts $chain_file "# a lockup latch holds its bit for half a cycle and adds no shift cycle"
puts $chain_file "chain\tposition\tinstance\tcell\tclock\tinverts"

puts "Chains"
puts [format "  %5s  %6s  %7s  %9s  %s" chain flops lockups wire_um "last flip-flop"]
set index 0
foreach chain $chains {
    set scan_in_net  [port_net "$scan_in_port\[$index\]"]
    set scan_out_net [port_net "$scan_out_port\[$index\]"]
    set previous_net $scan_in_net
    set previous     {}
    set lockups      0
    set wire         0
    set position     0
    lassign [centre [lindex [$scan_in_net getBTerms] 0]] px py

    foreach item $chain {
        set inst [dict get $item inst]
        set clock [dict get $item clock]
        lassign [centre $inst] x y

        # A lockup latch holds the last bit of one domain for half a cycle,
        # against the skew between clk and clk_axi in shift.
        if {$previous ne {} && [dict get $previous clock] ne $clock} {
            set launch [dict get $previous inst]
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set latch_net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [centre $launch] lx ly
            $latch setLocation $lx $ly
            $latch setPlacementStatus PLACED
            set previous_net $latch_net
            puts $chain_file "$index\t$position\t[plain_name $latch]\t$lockup_cell\t[dict get $previous clock]\t0"
            incr position
            incr lockups
        }

        [$inst findITerm SI] connect $previous_net
        [$inst findITerm SE] connect $enable_net
        set previous_net [output_net $inst QN]
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
        set px $x
        set py $y
        puts $chain_file "$index\t$position\t[plain_name $inst]\t[[$inst getMaster] getName]\t$clock\t1"
        incr position
        set previous $item
    }

    # The scan output leaves through a buffer of its own, in place of the tie
    # that held it low before stitching.
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set idle 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set idle 0
                }
            }
            if {$idle} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $scan_out_net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    lassign [centre [lindex [$scan_out_net getBTerms] 0]] ox oy
    set wire [expr {$wire + abs($ox - $px) + abs($oy - $py)}]

    puts [format "  %5d  %6d  %7d  %9.0f  %s" $index [llength $chain] $lockups \
        [expr {double($wire) / $dbu}] [plain_name [dict get $previous inst]]]
    incr index
}
close $chain_file

# Ties left without a load once the scan outputs are driven
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set idle_nets {}
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loads 1
        } else {
            lappend idle_nets $net
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
        foreach net $idle_nets {
            odb::dbNet_destroy $net
        }
    }
}

connect_supplies

save_stage 5_scan_stitch netlist
