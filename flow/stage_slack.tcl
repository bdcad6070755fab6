# ----------------------------------------------------------------------------
# stage_slack.tcl
# Worst slack of each stage of the 18-cycle pipeline
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Database and SPEF, the final stage's unless named
set database [flow_env STAGE_DB [stage_file 9_final odb]]
set spef     [flow_env STAGE_SPEF ""]
set report   [file join $report_dir stage_slack.rpt]

if {![file exists $database]} {
    puts "FAIL stage_slack: no database $database"
    exit 1
}

define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $database

set block [ord::get_db_block]

# A clock port that still drives the registers means no tree yet
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_sinks <= 64}]
read_constraints
set_wire_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final stage's SPEF serves only its own database, and only if written
# after it
set final_spef [file join $build_dir final $design_name.spef]
if {$spef eq "" && [file normalize $database] eq [stage_file 9_final odb]
    && [file exists $final_spef] && [file mtime $final_spef] >= [file mtime $database]} {
    set spef $final_spef
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    set parasitics "extracted from the routed wires"
} else {
    global_route
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from global routes, since the database is not routed"
}
set tree [expr {$::clock_tree_built ? "propagated" : "ideal, no tree built"}]

# ----------------------------------------------------------------------------
# Stage of each register
# ----------------------------------------------------------------------------

# Register names lose their generate indices (g_lane[0] becomes g_lane) and
# keep the last bit index as $bit. The edge is an expression in $bit, and a
# dash marks a register that no sample passes on its way to the SRAM: pair
# buffers, read control, pass copies and the clock-gate drains.
#
# unit                      registers                                   edge
set stage_map {
    u_sample_reader         {issue_*}                                   0
    u_sample_reader         {s1_*}                                      1
    u_sample_reader         {*}                                         -

    u_image_comp            {beta drain}                                -
    u_image_comp            {valid_pipe last_pipe}                      {$bit}
    u_image_comp            {*_2}                                       2
    u_image_comp            {u_image_multiply.part_*}                   3
    u_image_comp            {u_image_multiply.sum_*}                    4
    u_image_comp            {u_image_multiply.product_*}                5
    u_image_comp            {part_* *_3}                                3
    u_image_comp            {product_* *_4}                             4
    u_image_comp            {image_* *_5}                               5
    u_image_comp            {lane_* res_*}                              6

    g_lane.u_user_lane      {cpe slope slope_* user_copy step_load
                             active_q drain}                            -
    g_lane.u_user_lane      {phase_valid rotate_valid rotate_last}      {$bit}
    g_lane.u_user_lane      {pair_seen pair_phase pair_next *_2}        2
    g_lane.u_user_lane      {*_3}                                       3
    g_lane.u_user_lane      {*_4}                                       4
    g_lane.u_user_lane      {sine_* *_5}                                5
    g_lane.u_user_lane      {*_6}                                       6
    g_lane.u_user_lane      {u_rotate_multiply.part_*}                  7
    g_lane.u_user_lane      {u_rotate_multiply.sum_*}                   8
    g_lane.u_user_lane      {u_rotate_multiply.product_*}               9
    g_lane.u_user_lane      {part_* *_7}                                7
    g_lane.u_user_lane      {product_* *_8}                             8
    g_lane.u_user_lane      {rotated_* *_9}                             9
    g_lane.u_user_lane      {*_10}                                      10
    g_lane.u_user_lane      {sum_* pr_hold *_11}                        11
    g_lane.u_user_lane      {h h_* pr}                                  12

    g_lane.u_tone_estimator {drain g_channel.walsh_used g_channel.sum_bank} -
    g_lane.u_tone_estimator {g_channel.walsh_* g_channel.pr_last_symbol
                             g_channel.tone_last g_channel.spread_run
                             g_channel.spread_symbol g_channel.h_first
                             g_channel.neighbour_second
                             g_channel.neighbour_high
                             g_channel.neighbour_low}                   13
    g_lane.u_tone_estimator {g_channel.*_14 g_channel.neighbour_round}  14
    g_lane.u_tone_estimator {g_channel.neighbour_valid}                 {13 + $bit}
    g_lane.u_tone_estimator {g_channel.neighbour_q}                     {14 + $bit}
    g_lane.u_tone_estimator {g_channel.spread_valid g_channel.spread_last} {$bit}
    g_lane.u_tone_estimator {g_channel.spread_tag}                      {14 + $bit / 2}
    g_lane.u_tone_estimator {g_channel.spread_?_high g_channel.spread_?_low
                             corr_g g_channel.g_bank.sums_g}            15
    g_lane.u_tone_estimator {g_channel.spread_round_*}                  16
    g_lane.u_tone_estimator {corr_c g_channel.g_bank.sums_c acc_valid}  17

    u_resid_estimator       {drain g_residual.pass_*}                   -
    u_resid_estimator       {g_residual.residual_valid
                             g_residual.residual_last}                  {$bit}
    u_resid_estimator       {g_residual.u_residual_multiply.part_*}     7
    u_resid_estimator       {g_residual.u_residual_multiply.sum_*}      8
    u_resid_estimator       {g_residual.u_residual_multiply.product_*}  9
    u_resid_estimator       {g_residual.part_* g_residual.*_7}          7
    u_resid_estimator       {g_residual.product_* g_residual.power
                             g_residual.*_8}                            8
    u_resid_estimator       {g_residual.residual_i g_residual.residual_q
                             g_residual.*_9 corr_pow}                   9
    u_resid_estimator       {g_residual.*_10 corr_img acc_valid}        10
    u_resid_estimator       {g_residual.symbol_sum_* g_residual.*_11}   11
    u_resid_estimator       {g_residual.residual_*}                     12

    *_estimator             {ram_wdata}                                 {$bit < 32 ? 14 : 13}
    *_estimator             {slot0_* ram_addr}                          13
    *_estimator             {complete_pipe}                             {$bit}
    *_estimator             {ram_we}                                    17
}

# Units whose every register must find a stage or a dash above
set units {u_sample_reader u_image_comp g_lane.u_user_lane g_lane.u_tone_estimator u_resid_estimator}

proc unit_label {unit} {
    return [string range [lindex [split $unit .] end] 2 end]
}

# Registers are the flip-flops. Clock gates, lockup latches and the SRAMs are
# not, and the SRAMs' write pins make edge 18 below.
set stage_pins   [dict create]
set stage_units  [dict create]
set off_path     0
set unplaced     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*} $name "" stem
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $stem -> stem bit
    regsub -all {\[\d+\]} $stem "" stem

    set unit ""
    foreach candidate $units {
        if {[string match $candidate.* $stem]} {
            set unit $candidate
            break
        }
    }
    if {$unit eq ""} {
        continue
    }
    set register [string range $stem [string length $unit.] end]

    set edge ""
    foreach {unit_pattern patterns expression} $stage_map {
        if {![string match $unit_pattern $unit]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                set edge [expr {$expression eq "-" ? "-" : [expr $expression]}]
                break
            }
        }
        if {$edge ne ""} {
            break
        }
    }

    if {$edge eq ""} {
        lappend unplaced $name
    } elseif {$edge eq "-"} {
        incr off_path
    } else {
        dict lappend stage_pins $edge [get_pins [string map {[ \\[ ] \\]} $name]/D]
        dict set stage_units $edge [unit_label $unit] 1
    }
}

# Edge 18: the estimators' write registers into the channel and residual SRAMs
set writers {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {_estimator\.(ram_wdata|ram_addr|ram_we)\M} $name]} {
        lappend writers [get_cells [string map {[ \\[ ] \\]} $name]]
    }
}
set sram_pins {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {^u_(chan_ram_\d|resid_ram)\.} $name]} {
        foreach pin {wd_in* addr_in* we_in ce_in} {
            lappend sram_pins {*}[get_pins $name/$pin]
        }
        regsub {_\d+$} [unit_label [lindex [split $name .] 0]] "" label
        dict set stage_units 18 $label 1
    }
}
dict set stage_pins 18 $sram_pins

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_path {pins scene delay from} {
    set options [list -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    set worst {}
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set rows  {}
set fails 0
for {set edge 0} {$edge <= 18} {incr edge} {
    set pins [expr {[dict exists $stage_pins $edge] ? [dict get $stage_pins $edge] : {}}]
    set from [expr {$edge == 18 ? $writers : ""}]
    set unit_names [expr {[dict exists $stage_units $edge] ? [lsort [dict keys [dict get $stage_units $edge]]] : "-"}]
    set setup {}
    set hold  {}
    if {[llength $pins]} {
        set setup [worst_path $pins slow max $from]
        set hold  [worst_path $pins fast min $from]
    }
    set ok [expr {[llength $setup] && [llength $hold]
                  && [lindex $setup 0] >= 0 && [lindex $hold 0] >= 0}]
    if {!$ok} {
        incr fails
    }
    lappend rows [list $edge [join $unit_names ", "] [llength $pins] \
        [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "untimed"}] \
        [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "untimed"}] \
        [expr {$ok ? "pass" : "FAIL"}] [lindex $setup 1]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Per-stage slack of the 18-cycle pipeline, functional mode"
lappend lines "Database    $database"
lappend lines "Parasitics  $parasitics"
lappend lines "Clocks      $tree"
lappend lines "Setup at SS (slow), hold at FF (fast), in ps; endpoints are register D pins, and SRAM"
lappend lines "write pins reached from the estimators' write registers at edge 18"
lappend lines ""
lappend lines [format "%4s  %-40s %9s %9s %9s  %-4s  %s" Edge Units Endpoints Setup Hold "" "Worst setup endpoint"]
foreach row $rows {
    lappend lines [format "%4d  %-40s %9d %9s %9s  %-4s  %s" {*}$row]
}
lappend lines ""
lappend lines "Registers of these units outside the latency path: $off_path"
if {[llength $unplaced]} {
    lappend lines "FAIL [llength $unplaced] register(s) of these units with no stage, such as:"
    foreach name [lrange $unplaced 0 9] {
        lappend lines "  $name"
    }
    incr fails
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "Table written to $report"

if {$fails} {
    puts "FAIL stage_slack: $fails miss(es)"
    exit 1
}
puts "pass stage_slack: every stage met"
