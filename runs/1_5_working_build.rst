Release 1.5, working build at 7944513: sign-off and own-check excerpts
======================================================================

Excerpts of the sign-off run ``signoff run signoff/yushan_est_1_5.toml -j 8 --record``
on the working build at commit 7944513, and of the own checks run on the same
database, taken from their logs and not edited. The run's notes are left out, and the
equivalence check's verdict is given in the project's own words.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 105 s
    PASS  crossings    3 of 3 items passed, 116 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  placement    4 of 4 items passed, 412 s
    PASS  grid         7 of 7 items passed, 702 s
    PASS  parasitics   3 of 3 items passed, 842 s
    PASS  electrical   13 of 13 items passed, 842 s
    PASS  slack        36 of 36 items passed, 843 s
    PASS  corners      11 of 11 items passed, 843 s
    PASS  power        3 of 3 items passed, 881 s
    PASS  rtl          7 of 7 items passed, 966 s
    PASS  macros       7 of 7 items passed, 1036 s
    PASS  constrained  19 of 19 items passed, 1296 s
    PASS  clocks       16 of 16 items passed, 1296 s
    PASS  exceptions   3 of 3 items passed, 1296 s
    PASS  sdc          20 of 20 items passed, 1297 s
    PASS  ir           2 of 2 items passed, 1471 s
    PASS  gatesim      24 of 24 items passed, 1576 s
    PASS  routing      6 of 6 items passed, 1684 s
    PASS  mutants      2 of 2 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 1919 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 206 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_iteration_cycles=7783 synth_cells=57429 die_area_um2=65942 core_area_um2=63723 cell_area_um2=9931.7 wire_length_um=6.8438e+05 power_mw=62.683 period_ns=0.88888 setup_slack_ns=0.044912 hold_slack_ns=0.012585 timed_endpoints=52354 exceptions=10 excepted_endpoints=8 max_delays_ns=7.6666
    SIGNOFF PASS yushan_est_1_5: 30 passed; not applicable: frozen, antenna, levels, record

    Gated groups at SS, extracted wires, build/yushan_est_1_5/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4805     214.2
      g_lane[0].u_tone_estimator                 937     216.0      +1.8      15.8
      g_lane[0].u_user_lane                      788     212.0      -2.2      14.1
      u_est_stream                               536     209.3      -4.9       8.2
      u_image_comp                               788     211.5      -2.7      11.0
      u_resid_estimator                         1085     212.8      -1.4      13.4
      u_update_unit                             2138     212.5      -1.7      13.8
      spread of the group means 6.7 ps   pass (limit 10)

    Gated groups at FF, extracted wires, build/yushan_est_1_5/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4805     139.4
      g_lane[0].u_tone_estimator                 937     141.2      +1.8       9.8
      g_lane[0].u_user_lane                      788     137.6      -1.7      10.9
      u_est_stream                               536     140.5      +1.1       6.4
      u_image_comp                               788     139.2      -0.1       9.4
      u_resid_estimator                         1085     140.0      +0.6       9.3
      u_update_unit                             2138     133.9      -5.5      10.0
      spread of the group means 7.3 ps   pass (limit 10)

    Hold buffers of build/yushan_est_1_5/9_final.odb
      Cause                                          Buffers   Share
      Scan links                                        2875   79.0%
        within one group                                2860   78.6%
        between two gated groups                          15    0.4%
      Paths from input ports                             372   10.2%
        sample inputs                                    299    8.2%
        other inputs                                      61    1.7%
        scan inputs                                       12    0.3%
      Ungated to gated registers                          97    2.7%
        into u_image_comp                                 64    1.8%
        into g_lane[0].u_user_lane                        29    0.8%
        into u_update_unit                                 3    0.1%
        into g_lane[0].u_tone_estimator                    1    0.0%
      Other                                              295    8.1%
        between two gated groups                         150    4.1%
        within one group (u_update_unit)                  55    1.5%
        into a clock gate or SRAM                         34    0.9%
        within one group (g_lane[0].u_user_lane)          31    0.9%
        gated to ungated                                  13    0.4%
        within one group (clk)                             8    0.2%
        within one group (g_lane[0].u_tone_estimator)       2    0.1%
        within one group (u_image_comp)                    2    0.1%
      Unclassified                                         0    0.0%
      Total                                             3639
    By origin: 3492 from the layout tool's repair (holdN), 138 behind inputs (eco_hold_input_N), 9 ahead of pins (eco_hold_pin_N)
    HOLD BUFFERS PASS: 3639 buffers, limit 3894

      clock    registers  earliest      mean insertion      skew
      clk          11077     201.2     213.3     224.0      22.8   pass (limits 350, 80)
      clk_axi        252     209.2     213.2     215.8       6.5   pass (limits 420, 80)
      clk_axi mean -0.1 ps from clk's   pass (limit 30)

    pass slvt_share: 8.2% of cells are SLVT, limit 28%

    pass stage_slack: every stage met

    pass  utilization            54.4% of the core after placement, at most 56%, 0 fill cells left out
    pass  register fanout        largest 32, 0 over 32
    pass  scan chains            8 chains of 1415 1415 1416 1416 1416 1416 1416 1416, 11326 of 11326 flip-flops listed, 0 faults

    chain 0: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 1: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 2: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 3: 1415 flip-flops, inverted output, 512 bits checked, 0 mismatches
    chain 4: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 5: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 6: 1416 flip-flops, true output, 512 bits checked, 0 mismatches
    chain 7: 1415 flip-flops, inverted output, 512 bits checked, 0 mismatches
    SCAN PASS

    VIEWS PASS: 15 checks, 534 ports at 3 corners

    LEF PASS: 536 pins equal, size 292.14 x 225.72

    Equivalence of the final netlist with release 1.5's patched RTL: equivalent (make r15_final_equivalence)
