# ----------------------------------------------------------------------------
# sram_gates.tcl
# SRAM clock gates: tap pins, placement and check
# ----------------------------------------------------------------------------

# The macro's clock pin is a heavy load, under which the x2 gate that the
# tree stage puts on every other gate took 68 ps at SS. The gate starts at x4
# and is sized with the tap buffer.
set sram_gate_cell  ICGx4_ASAP7_75t_SL
set sram_gate_sizes {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
set sram_gate_delay 35.0

# The gate beside the macro's clock pin may stand this far from it
set sram_gate_reach 10.0

# ----------------------------------------------------------------------------
# Gate of one macro clock pin
# ----------------------------------------------------------------------------

# The clock gate whose output drives the macro's clock pin and nothing else,
# or "" where there is none
proc sram_gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set loads 0
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} {
        return ""
    }
    return [$driver getInst]
}

proc sram_gate_clock {iterm} {
    set gate [sram_gate_of $iterm]
    if {$gate eq ""} {
        error "[[$iterm getInst] getName]/clk is not driven by a clock gate of its own"
    }
    return [$gate findITerm CLK]
}

# ----------------------------------------------------------------------------
# Placement beside the macro pin
# ----------------------------------------------------------------------------

# Legalized by the detailed placement that follows the taps
proc place_sram_gate {gate pin_x pin_y side} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_gate_cell]
    $gate swapMaster $master
    set x [expr {$pin_x + round($side * $dbu)}]
    if {$side < 0} {
        set x [expr {$x - [$master getWidth]}]
    }
    set y [expr {$pin_y - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every macro clock pin on a gate of its own, the gate within reach of the
# pin and clocked from a net. Returns the number of misses.
proc check_sram_gates {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set misses 0
    set macros 0
    puts "SRAM clock gates"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set iterm [$inst findITerm clk]
        set name  [$inst getName]
        set gate  [sram_gate_of $iterm]
        if {$gate eq ""} {
            puts [format "  FAIL %-36s clock pin not driven by its own gate" $name]
            incr misses
            continue
        }
        lassign [$iterm getAvgXY] - pin_x pin_y
        set box [$gate getBBox]
        set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}]
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            puts [format "  FAIL %-36s gate %s has no clock" $name [$gate getName]]
            incr misses
        } elseif {$distance > $::sram_gate_reach} {
            puts [format "  FAIL %-36s gate %s stands %.1f um from the pin (limit %.0f)" \
                $name [$gate getName] $distance $::sram_gate_reach]
            incr misses
        } else {
            puts [format "  pass %-36s gate %s, %.1f um from the pin, clocked from %s" \
                $name [$gate getName] $distance [$clock_net getName]]
        }
    }
    if {$macros == 0} {
        puts "  FAIL no macro found"
        incr misses
    }
    return $misses
}
