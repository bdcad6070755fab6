# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_power_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin has two more pins, so the master cannot be swapped in place.
# A new instance takes the old one's name, nets and group. Scan enable and
# scan input stay open until the chains are stitched.
set swapped   [dict create]
set unscanned [dict create]
set inverter  [$db findMaster $scan_inverter]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]
        || ![dict exists $scan_twins $base]} {
        if {[string match DFF* $master_name]} {
            dict incr unscanned $master_name
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]

    set name  [$inst getName]
    set group [$inst getGroup]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set q     [$inst findITerm Q]
    if {$q ne "NULL"} {
        set output [$q getNet]
    } else {
        set output [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    if {$q eq "NULL"} {
        if {$output ne "NULL"} {
            [$scan findITerm QN] connect $output
        }
    } elseif {$output ne "NULL"} {
        # A Q flip-flop keeps its polarity through an inverter on QN
        set inverted [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $inverted
        set buffer [odb::dbInst_create $block $inverter ${name}_q]
        [$buffer findITerm A] connect $inverted
        [$buffer findITerm Y] connect $output
        if {$group ne "NULL"} {
            $group addInst $buffer
        }
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict incr swapped "$master_name [$twin getName]"
}

connect_supplies

puts "Scan swap"
set total 0
foreach {pair count} $swapped {
    puts [format "  %-26s -> %-22s %6d" {*}$pair $count]
    incr total $count
}
puts [format "  %-52s %6d" total $total]
foreach {master_name count} $unscanned {
    puts [format "  %-26s    left without scan       %6d" $master_name $count]
}

save_stage 3_scan_swap netlist
