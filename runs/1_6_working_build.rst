Release 1.6, working build: sign-off and own-check excerpts
==========================================================

Excerpts of the sign-off run ``signoff run signoff/yushan_est_1_6.toml -j 8 --record``
on the working build of release 1.6 (DEF MD5 19cc5538f0944be0af3669598c31525f, the
RTL and bench of commit 3205075 with the views of 6b9224f), and of the own checks run
on the same database, taken from their logs and not edited. The run's notes are left
out, and the equivalence check's verdict is given in the project's own words. The
stage slack check ran again after the fix of commit 7e62cf5 (the lane's sum
banks added to its stage map); its first run failed on the unmapped registers.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 74 s
    PASS  crossings    3 of 3 items passed, 85 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  grid         7 of 7 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 386 s
    PASS  electrical   13 of 13 items passed, 386 s
    PASS  slack        36 of 36 items passed, 387 s
    PASS  placement    4 of 4 items passed, 388 s
    PASS  corners      11 of 11 items passed, 388 s
    PASS  macros       7 of 7 items passed, 600 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  power        3 of 3 items passed, 656 s
    PASS  constrained  19 of 19 items passed, 878 s
    PASS  clocks       16 of 16 items passed, 878 s
    PASS  exceptions   3 of 3 items passed, 878 s
    PASS  sdc          20 of 20 items passed, 878 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  routing      6 of 6 items passed, 1270 s
    PASS  gatesim      24 of 24 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1611 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 185 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_iteration_cycles=7783 synth_cells=58045 die_area_um2=65942 core_area_um2=63723 cell_area_um2=10066 wire_length_um=7.0702e+05 power_mw=62.857 period_ns=0.88888 setup_slack_ns=0.043744 hold_slack_ns=0.0128 timed_endpoints=53668 exceptions=10 excepted_endpoints=8 max_delays_ns=7.6666
    SIGNOFF PASS yushan_est_1_6: 30 passed; not applicable: frozen, antenna, levels, record

    Gated groups at SS, extracted wires, build/yushan_est_1_6/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4808     213.4
      g_lane[0].u_tone_estimator.g_channel.g_bank[0]       300     214.9      +1.6       3.1
      g_lane[0].u_tone_estimator.g_channel.g_bank[1]       300     214.0      +0.6       6.1
      g_lane[0].u_tone_estimator                 637     218.0      +4.6      15.7
      g_lane[0].u_user_lane                      788     215.3      +1.9      14.9
      u_est_stream                               536     213.9      +0.5       9.6
      u_image_comp                               788     212.1      -1.3       9.4
      u_resid_estimator                         1085     219.3      +5.9       8.3
      u_update_unit                             2138     221.1      +7.7      16.0
      spread of the group means 9.0 ps   pass (limit 10)

    Gated groups at FF, extracted wires, build/yushan_est_1_6/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4808     144.2
      g_lane[0].u_tone_estimator.g_channel.g_bank[0]       300     144.0      -0.2       3.0
      g_lane[0].u_tone_estimator.g_channel.g_bank[1]       300     143.9      -0.3       3.5
      g_lane[0].u_tone_estimator                 637     145.9      +1.7       7.9
      g_lane[0].u_user_lane                      788     146.3      +2.1       9.9
      u_est_stream                               536     145.5      +1.3       7.1
      u_image_comp                               788     140.9      -3.3      10.8
      u_resid_estimator                         1085     149.3      +5.1       7.6
      u_update_unit                             2138     141.8      -2.4       9.6
      spread of the group means 8.4 ps   pass (limit 10)

    Hold buffers of build/yushan_est_1_6/9_final.odb
      Cause                                          Buffers   Share
      Scan links                                        2759   76.6%
        within one group                                2740   76.1%
        between two gated groups                          17    0.5%
        gated to ungated                                   1    0.0%
        within one group, through logic                    1    0.0%
      Paths from input ports                             496   13.8%
        sample inputs                                    384   10.7%
        other inputs                                      94    2.6%
        scan inputs                                       18    0.5%
      Ungated to gated registers                          93    2.6%
        into u_image_comp                                 62    1.7%
        into g_lane[0].u_user_lane                        27    0.8%
        into u_update_unit                                 3    0.1%
        into g_lane[0].u_tone_estimator                    1    0.0%
      Other                                              252    7.0%
        between two gated groups                         124    3.4%
        within one group (u_update_unit)                  65    1.8%
        within one group (g_lane[0].u_user_lane)          28    0.8%
        gated to ungated                                  16    0.4%
        within one group (clk)                             8    0.2%
        within one group (u_resid_estimator)               7    0.2%
        within one group (g_lane[0].u_tone_estimator)       4    0.1%
      Unclassified                                         0    0.0%
      Total                                             3600
    By origin: 3451 from the layout tool's repair (holdN), 138 behind inputs (eco_hold_input_N), 11 ahead of pins (eco_hold_pin_N)
    HOLD BUFFERS PASS: 3600 buffers, limit 3997

    Clock tree at SS, extracted wires, build/yushan_est_1_6/9_final.odb
      clock    registers  earliest      mean insertion      skew
      clk          11380     202.8     215.8     227.7      24.8   pass (limits 350, 80)
      clk_axi        251     204.3     212.3     214.7      10.4   pass (limits 420, 80)
      clk_axi mean -3.5 ps from clk's   pass (limit 30)

    Per-stage slack, setup at SS and hold at FF, in ps
    Edge  Units                                    Endpoints     Setup      Hold        Worst setup endpoint
       0  sample_reader                                   80     165.3      37.6  pass  u_sample_reader.issue_y[22]$_SDFFE_PP0P_/D
       1  sample_reader                                   79     431.8      14.5  pass  u_sample_reader.s1_last$_SDFF_PP0_/D
       2  image_comp, user_lane                          171      56.6      15.6  pass  g_lane[0].u_user_lane.pair_next[22]$_DFFE_PP_/D
       3  image_comp, user_lane                          191      40.5      16.5  pass  u_image_comp.u_image_multiply.part_q_low[23]$_DFF_P_/D
       4  image_comp, user_lane                          156      44.7      17.0  pass  u_image_comp.u_image_multiply.sum_q[32]$_DFF_P_/D
       5  image_comp, user_lane                          146     156.1      15.4  pass  g_lane[0].u_user_lane.sine_near[3]$_DFF_P_/D
       6  image_comp, user_lane                          159      95.7      19.2  pass  u_image_comp.res_z[2]$_DFF_P_/D
       7  resid_estimator, user_lane                     263      40.2      13.8  pass  g_lane[0].u_user_lane.u_rotate_multiply.part_i_high[23]$_DFF_P_/D
       8  resid_estimator, user_lane                     180      42.5      17.5  pass  u_resid_estimator.g_residual.u_residual_multiply.sum_q[32]$_DFF_P_/D
       9  resid_estimator, user_lane                     218      41.4      18.8  pass  u_resid_estimator.corr_pow[87]$_SDFFE_PP0P_/D
      10  resid_estimator, user_lane                     340      40.4      15.7  pass  u_resid_estimator.corr_img[119]$_SDFFE_PP0P_/D
      11  resid_estimator, user_lane                     243      63.5      16.1  pass  g_lane[0].u_user_lane.sum_q[18]$_DFF_P_/D
      12  resid_estimator, user_lane                     225     124.5      14.3  pass  u_resid_estimator.g_residual.residual_word[30]$_DFFE_PP_/D
      13  resid_estimator, tone_estimator                658      40.2      15.3  pass  g_lane[0].u_tone_estimator.g_channel.neighbour_low[23]$_DFF_P_/D
      14  resid_estimator, tone_estimator                156      41.0      15.8  pass  g_lane[0].u_tone_estimator.g_channel.neighbour_round[14]$_DFF_P_/D
      15  resid_estimator, tone_estimator                235      40.0      18.4  pass  g_lane[0].u_tone_estimator.g_channel.spread_q_low[25]$_DFF_P_/D
      16  resid_estimator, tone_estimator                 42      40.9      24.6  pass  g_lane[0].u_tone_estimator.g_channel.spread_round_i[16]$_DFF_P_/D
      17  resid_estimator, tone_estimator                483      40.1      25.1  pass  g_lane[0].u_tone_estimator.g_channel.g_bank[0].sums_c[209]$_SDFFE_PP0P_/D
      18  chan_ram, resid_ram                           1330     288.6      23.8  pass  u_chan_ram_2.u_macro/addr_in[4]
    Registers of these units outside the latency path: 2455
    pass stage_slack: every stage met

    frame 0: 1 users, 1 iterations, 7803 cycles from the last sample beat to the first estimate
    frame 1: 2 users, 1 iterations, 15586 cycles from the last sample beat to the first estimate
    frame 2: 3 users, 1 iterations, 23369 cycles from the last sample beat to the first estimate
    frame 3: 1 users, 1 iterations, 7803 cycles from the last sample beat to the first estimate
    FIGURE pass_cycles_users2 7783
    FIGURE pass_cycles_users3 7783
    BENCH PASS

The equivalence check (``make r16_final_equivalence``) proved the final netlist
equivalent to release 1.6's patched RTL. The scan shift check passed on all eight
chains (1,454 or 1,453 flip-flops each, 512 bits checked per chain, no mismatch), the
abstract's 536 pins equal release 1.5's, and the views read back at three corners.
