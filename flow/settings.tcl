# ----------------------------------------------------------------------------
# settings.tcl
# Layout settings of yushan_est, by stage
# ----------------------------------------------------------------------------
#
# Every stage script sources this file. The make flow passes these variables
# in the environment:
#
#   FLOW_HOME     installed flow folder that holds platforms/asap7, needed
#                 unless PLATFORM_DIR is given
#   PLATFORM_DIR  ASAP7 platform folder, default $FLOW_HOME/platforms/asap7
#   BUILD_DIR     folder of the stage databases and reports, default
#                 build/yushan_est
#   NETLIST       synthesized netlist, default $BUILD_DIR/synth/yushan_est.v
#   SDC_FILES     constraints, space separated, default constraints/func.sdc
#   THREADS       threads of each stage, default 4
#   CHECK_DB      database that check_targets.tcl reads, default the placed one
#
# Stage N writes N_NAME.odb and N_NAME.def into BUILD_DIR, and stage N + 1
# reads the .odb.

set design_name yushan_est

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set repo_dir     [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME ""] platforms asap7]]
set build_dir    [file normalize [flow_env BUILD_DIR [file join $repo_dir build $design_name]]]
set netlist      [flow_env NETLIST [file join $build_dir synth $design_name.v]]
set thread_count [flow_env THREADS 4]
set report_dir   [file join $build_dir reports]

set sdc_files {}
foreach sdc [flow_env SDC_FILES [file join $repo_dir constraints func.sdc]] {
    if {[file pathtype $sdc] ne "absolute"} {
        set sdc [file join $repo_dir $sdc]
    }
    lappend sdc_files $sdc
}

if {![file isdirectory [file join $platform_dir lef]]} {
    error "no ASAP7 platform at '$platform_dir': set FLOW_HOME or PLATFORM_DIR"
}
file mkdir $build_dir $report_dir

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the main flavour and SLVT the fast one. The RVT sequential view is
# read for the clock-gate wrapper's ICGx1_ASAP7_75t_R, and RVT is barred from
# every repair.
set lib_dir   [file join $platform_dir lib NLDM]
set lef_dir   [file join $platform_dir lef]
set corner    SS

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
    [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef] \
    [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]]
set macro_lef [file join $lef_dir fakeram7_256x256.lef]

set lib_files {}
foreach vt {LVT SLVT} {
    lappend lib_files \
        [file join $lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz] \
        [file join $lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
lappend lib_files \
    [file join $lib_dir asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib] \
    [file join $lib_dir fakeram7_256x256.lib]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQx4* ICG* SDF* DLL* DHL*}

set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tracks_file  [file join $platform_dir openRoad make_tracks.tcl]

proc read_libraries {} {
    foreach lib $::lib_files {
        read_liberty $lib
    }
}

# Functional mode holds scan enable and test mode at 0. With scan_free they
# stay open instead, so that repair buffers both nets and covers shift paths.
proc read_constraints {{scan_free 0}} {
    set ::flow_scan_free $scan_free
    foreach sdc $::sdc_files {
        read_sdc $sdc
    }
}

proc functional_mode {} {
    set_case_analysis 0 [get_ports [list test_mode $::scan_enable_port]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, sized for 53% utilization at 1.3:1 by
# the netlist of that time. A later netlist changes the utilization, never
# the die, the macro sites or the pins that the parent has placed.
set core_width       287.82
set core_height      221.40
# Straps that reach the die's edge become supply pins there, so the core
# keeps a margin, a multiple of both the row height and the M4 pitch.
set core_margin      2.16

set macro_master     fakeram7_256x256
set macro_channel    12.0
set pin_channel      10.0
set mouth_depth      6.0
set macro_halo       2.0

# Registers of these units, and the gates that feed only them, are held to
# the south row's gap beside the south pins
set south_units      {u_update_unit.* u_sequencer.* u_axi_regs.*}

set pin_layer_h      M4
set pin_layer_v      M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net        VDD
set ground_net       VSS
set supply_pin_layer M9

# layer  width  spacing  pitch  offset
set grid_straps {
    M5   0.120   0.072    5.40   0.300
    M6   0.288   0.096    5.40   0.513
    M7   0.544   9.456   20.00   2.500
    M8   1.600   3.400   10.00   2.500
    M9   1.600   3.400   10.00   2.500
}

# V6 and V8 arrays at the default pitch break the via spacing rules
set cut_pitch_m6_m7  0.078
set cut_pitch_m8_m9  0.114

proc connect_supplies {} {
    add_global_connection -net $::power_net  -pin_pattern {^VDD$} -power
    add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
    global_connect
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count 8
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_enable_port scan_en
set lockup_cell      DLLx1_ASAP7_75t_L
set scan_out_buffer  BUFx2_ASAP7_75t_L

# Plain flip-flop masters and their scan twins, by drive. DFFHQx4 has Q and
# its twin only QN, so the swap adds an inverter there.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
    DFFLQx4  SDFLx4
}
set scan_inverter    INVx2_ASAP7_75t_L

# Resets whose synchronizers' first stages never end a chain
set reset_ports      {rst_n s_axi_aresetn}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set place_density    0.50
set max_fanout       32
set layer_adjustment 0.25

# Margins of the repair after the clock tree, in ps
set repair_setup_margin 5
set repair_hold_margin  10

# M8 and M9 carry only the grid. The platform gives them no resistance, which
# stops the grid analysis, so they take the extraction rules' values.
proc set_wire_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
    set_global_routing_layer_adjustment [join $::signal_layers -] $::layer_adjustment
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc stage_file {stage suffix} {
    return [file join $::build_dir $stage.$suffix]
}

proc load_stage {stage} {
    read_libraries
    read_db [stage_file $stage odb]
}

proc save_stage {stage args} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    # Taps have no logic view, so the netlist leaves them out
    if {"netlist" in $args} {
        write_verilog -remove_cells [list $::tap_cell] [stage_file $stage v]
    }
}

# ----------------------------------------------------------------------------
# Implementation settings
# ----------------------------------------------------------------------------

# An implementation other than release 1.0's names its own settings file,
# sourced last so that it may set any of the above (the 1.125 GHz grade's is
# flow/grade_1125.tcl)
set grade_settings [flow_env GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
    source [file join $repo_dir $grade_settings]
}
