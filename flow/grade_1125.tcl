# ----------------------------------------------------------------------------
# grade_1125.tcl
# Layout settings of the 1.125 GHz grade, after flow/settings.tcl
# ----------------------------------------------------------------------------

# The floorplan, grid and scan are release 1.0's. Only what the grade
# changes inside the outline is set here.

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin as in release 1.2's abstract, so that the parent takes
# either grade without a change
set pin_reference views/1_2/yushan_est.lef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.1's groups and mix, created after global placement by
# flow/spares.tcl. Units are found by the prefix of their register names, and
# larger units get a group at each of their densest spots.

# prefix                       label      groups
set spare_units {
    g_lane[0].u_user_lane        lane       2
    g_lane[0].u_tone_estimator   tone       1
    u_resid_estimator            resid      1
    u_image_comp                 image      1
    u_update_unit                update     2
    u_sequencer                  sequencer  1
    u_axi_regs                   axi        1
    u_sample_reader              reader     2
    u_sample_ingest              ingest     1
    u_est_stream                 stream     1
}

# The kit has no multiplexer, so AO22 with a spare inverter on the select
# takes its place. No flip-flop is kept, because a dont_touch flip-flop stops
# the clock tree builder.

# kind    master                count
set spare_mix {
    inv     INVx2_ASAP7_75t_L     2
    nand2   NAND2x1_ASAP7_75t_L   2
    nor2    NOR2x1_ASAP7_75t_L    2
    nand3   NAND3x1_ASAP7_75t_L   1
    nor3    NOR3x1_ASAP7_75t_L    1
    ao22    AO22x1_ASAP7_75t_L    2
    aoi21   AOI21x1_ASAP7_75t_L   1
    oai21   OAI21x1_ASAP7_75t_L   1
    buf     BUFx2_ASAP7_75t_L     1
}
