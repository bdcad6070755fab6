Release 1.4, working build at 165a71a: sign-off and own-check excerpts
======================================================================

Excerpts of the sign-off run ``signoff run signoff/yushan_est_1_4.toml -j 8 --record``
on the working build at commit 165a71a, and of the own checks run after it on the same
database, taken from their logs and not edited. The run's notes are left out.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 4 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 207 s
    PASS  bench        15 of 15 items passed, 240 s
    PASS  crossings    3 of 3 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  lvs          7 of 7 items passed, 754 s
    PASS  placement    4 of 4 items passed, 1026 s
    PASS  grid         7 of 7 items passed, 1375 s
    PASS  electrical   13 of 13 items passed, 1802 s
    PASS  parasitics   3 of 3 items passed, 1804 s
    PASS  slack        36 of 36 items passed, 1809 s
    PASS  corners      11 of 11 items passed, 1809 s
    PASS  power        3 of 3 items passed, 2392 s
    PASS  macros       7 of 7 items passed, 2787 s
    PASS  ir           2 of 2 items passed, 2994 s
    PASS  rtl          7 of 7 items passed, 3320 s
    PASS  routing      6 of 6 items passed, 3493 s
    PASS  exceptions   3 of 3 items passed, 3641 s
    PASS  constrained  19 of 19 items passed, 3642 s
    PASS  clocks       16 of 16 items passed, 3642 s
    PASS  sdc          20 of 20 items passed, 3643 s
    PASS  gatesim      24 of 24 items passed, 3716 s
    PASS  drc          3 of 3 items passed, 4386 s
    PASS  mutants      2 of 2 items passed, 4411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 731 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_iteration_cycles=7783 synth_cells=54185 die_area_um2=65942 core_area_um2=63723 cell_area_um2=9224.9 wire_length_um=6.4894e+05 power_mw=62.451 period_ns=0.88888 setup_slack_ns=0.042713 hold_slack_ns=0.012477 timed_endpoints=48628 exceptions=10 excepted_endpoints=8 max_delays_ns=7.6666
    SIGNOFF PASS yushan_est_1_4: 30 passed; not applicable: frozen, antenna, levels, record

    Gated groups at SS, extracted wires, build/yushan_est_1_4/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4776     210.5
      g_lane[0].u_tone_estimator                1049     213.5      +3.0      14.8
      g_lane[0].u_user_lane                      788     214.8      +4.3      13.5
      u_est_stream                               536     211.2      +0.7       8.3
      u_image_comp                               788     210.6      +0.0      10.3
      u_resid_estimator                         1085     217.9      +7.3      16.5
      u_update_unit                             1162     218.8      +8.3       5.8
      spread of the group means 8.3 ps   pass (limit 10)
    Gated groups at FF, extracted wires, build/yushan_est_1_4/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4776     138.5
      g_lane[0].u_tone_estimator                1049     141.3      +2.8      11.6
      g_lane[0].u_user_lane                      788     143.0      +4.5      10.0
      u_est_stream                               536     140.0      +1.5       5.6
      u_image_comp                               788     138.6      +0.1      10.3
      u_resid_estimator                         1085     144.0      +5.5      12.7
      u_update_unit                             1162     136.9      -1.6       5.6
      spread of the group means 7.1 ps   pass (limit 10)
    SRAM leads at FF over the registers that drive their inputs
      SRAM                         clock  lead over each driving group (ps)
      u_chan_ram_0                  94.6  ungated +40.8 (12), g_lane[0].u_tone_estimator +45.9 (256), u_est_stream +43.1 (8)
      u_chan_ram_1                  92.0  ungated +43.3 (12), g_lane[0].u_tone_estimator +48.4 (256), u_est_stream +45.6 (8)
      u_chan_ram_2                  96.7  ungated +38.5 (12), g_lane[0].u_tone_estimator +43.8 (256), u_est_stream +40.9 (8)
      u_chan_ram_3                  90.5  ungated +44.8 (12), g_lane[0].u_tone_estimator +49.9 (256), u_est_stream +47.1 (8)
      u_resid_ram                   90.1  u_est_stream +47.6 (8), ungated +43.9 (10), u_resid_estimator +55.9 (256)
      u_sample_ram_0                96.8  ungated +41.7 (274)
      u_sample_ram_1                93.0  ungated +46.3 (274)
      u_sample_ram_2                90.9  ungated +48.2 (274)
      u_sample_ram_3                94.5  ungated +42.9 (274)
    GROUPS PASS
    Hold buffers of build/yushan_est_1_4/9_final.odb
      Cause                                          Buffers   Share
      Scan links                                        2409   74.4%
        within one group                                2399   74.1%
        between two gated groups                           8    0.2%
        gated to ungated                                   2    0.1%
      Paths from input ports                             553   17.1%
        sample inputs                                    449   13.9%
        other inputs                                      90    2.8%
        scan inputs                                       14    0.4%
      Ungated to gated registers                          96    3.0%
        into u_image_comp                                 60    1.9%
        into g_lane[0].u_user_lane                        27    0.8%
        into u_update_unit                                 7    0.2%
        into g_lane[0].u_tone_estimator                    1    0.0%
        into u_est_stream                                  1    0.0%
      Other                                              179    5.5%
        between two gated groups                          66    2.0%
        within one group (g_lane[0].u_user_lane)          34    1.1%
        into a clock gate or SRAM                         22    0.7%
        between clk and clk_axi                           19    0.6%
        within one group (clk)                            18    0.6%
        within one group (u_resid_estimator)              10    0.3%
        within one group (u_update_unit)                   9    0.3%
        gated to ungated                                   1    0.0%
      Unclassified                                         0    0.0%
      Total                                             3237
    By origin: 3095 from the layout tool's repair (holdN), 138 behind inputs (eco_hold_input_N), 4 ahead of pins (eco_hold_pin_N)
    HOLD BUFFERS PASS: 3237 buffers, limit 3584
    Clock tree at SS, extracted wires, build/yushan_est_1_4/9_final.odb
      clock    registers  earliest      mean insertion      skew
      clk          10184     201.3     212.9     224.3      23.0   pass (limits 350, 80)
      clk_axi        251     209.0     212.5     216.5       7.6   pass (limits 420, 80)
      clk_axi mean -0.4 ps from clk's   pass (limit 30)

Tap aim on the routed database (build/yushan_est_1_4/reports/8_aim.rpt) and the surplus
hold stage (8_unbuffer.rpt)::

    Unit gate taps aimed on /var/cache/yushan/build/yushan_est_1_4/8_route.odb
    Parasitics from the layout tool's extraction

      Step         Worst spread    Setup, SS   Rerouted  Violations
      routed            18.9 ps      42.5 ps          0           0
      round 1            8.3 ps      41.8 ps          4           0
      round 2            8.3 ps      41.8 ps          0           0

    Group offsets from the ungated registers' mean
      g_lane[0].u_tone_estimator.u_clock_gate.u_icg    +2.9 ps at SS    +2.8 ps at FF
      g_lane[0].u_user_lane.u_clock_gate.u_icg         +4.4 ps at SS    +4.5 ps at FF
      u_est_stream.u_clock_gate.u_icg                  +0.6 ps at SS    +1.5 ps at FF
      u_image_comp.u_clock_gate.u_icg                  -0.0 ps at SS    +0.1 ps at FF
      u_resid_estimator.u_clock_gate.u_icg             +7.4 ps at SS    +5.6 ps at FF
      u_update_unit.u_clock_gate.u_icg                 +8.3 ps at SS    -1.6 ps at FF
    Run time 347 s

    Hold buffers removed from /var/cache/yushan/build/yushan_est_1_4/8_aim.odb
    Parasitics from the layout tool's extraction, targets 13 ps, 17 ps from ports, 6 ps from AXI inputs, guard 2.0 ps

    Repair buffers             3485
      on no timed path            0
      with room to go           504
      removed                   423
        BUFx2_ASAP7_75t_L          12
        HB1xp67_ASAP7_75t_L       406
        BUFx4_ASAP7_75t_L           2
        HB2xp67_ASAP7_75t_L         3
    Nets rerouted               428
    Router violations             0

    Worst hold after removal, in ps
      slow                 30.8
      shift_slow           30.8
      typical              17.0
      shift_typical        17.0
      fast                  7.9
      shift_fast            7.9
    Endpoint checks under target, left to the hold ECO: 18
    Run time 44 s
