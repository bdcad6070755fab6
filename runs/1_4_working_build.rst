Release 1.4, working build at d201ad8: sign-off and own-check excerpts
======================================================================

Excerpts of the sign-off run 20261224-183837-d201ad8 (make signoff SIGNOFFS=signoff_1_4
SIGNOFF_FLAGS=--record), taken from its log and the own checks' logs, not edited.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 91 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 169 s
    PASS  design       14 of 14 items passed, 226 s
    PASS  crossings    3 of 3 items passed, 278 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  grid         7 of 7 items passed, 672 s
    PASS  placement    4 of 4 items passed, 955 s
    PASS  lvs          7 of 7 items passed, 1036 s
    PASS  macros       7 of 7 items passed, 1152 s
    PASS  parasitics   3 of 3 items passed, 1572 s
    PASS  electrical   13 of 13 items passed, 1572 s
    PASS  slack        36 of 36 items passed, 1576 s
    PASS  corners      11 of 11 items passed, 1576 s
    PASS  rtl          7 of 7 items passed, 1829 s
    PASS  exceptions   3 of 3 items passed, 2497 s
    PASS  constrained  19 of 19 items passed, 2498 s
    PASS  clocks       16 of 16 items passed, 2498 s
    PASS  sdc          20 of 20 items passed, 2499 s
    PASS  power        3 of 3 items passed, 2652 s
    PASS  gatesim      24 of 24 items passed, 3182 s
    PASS  routing      6 of 6 items passed, 3248 s
    PASS  ir           2 of 2 items passed, 3450 s
    PASS  drc          3 of 3 items passed, 3928 s
    PASS  mutants      2 of 2 items passed, 3987 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_iteration_cycles=7783 synth_cells=54185 die_area_um2=65942 core_area_um2=63723 cell_area_um2=9250.2 wire_length_um=6.4966e+05 power_mw=62.47 period_ns=0.88888 setup_slack_ns=0.04330
    SIGNOFF FAIL yushan_est_1_4 (not signed off): 28 passed; failed: rebuilt, faults; not applicable: frozen, antenna, levels, record

    Gated groups at SS, extracted wires, build/yushan_est_1_4/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4776     211.1          
      g_lane[0].u_tone_estimator                1049     215.4      +4.3      14.8
      g_lane[0].u_user_lane                      788     216.3      +5.2      13.5
      u_est_stream                               536     213.2      +2.1       8.3
      u_image_comp                               788     211.1      +0.0      10.3
      u_resid_estimator                         1085     218.2      +7.1      16.5
      u_update_unit                             1162     216.2      +5.1       5.8
      spread of the group means 7.1 ps   pass (limit 10)
    Gated groups at FF, extracted wires, build/yushan_est_1_4/9_final.odb
      group                                registers      mean    offset    spread
      ungated                                   4776     139.0          
      g_lane[0].u_tone_estimator                1049     143.3      +4.2      11.6
      g_lane[0].u_user_lane                      788     145.5      +6.4      10.0
      u_est_stream                               536     142.1      +3.0       5.6
      u_image_comp                               788     139.1      +0.1      10.3
      u_resid_estimator                         1085     145.6      +6.5      12.7
      u_update_unit                             1162     130.7      -8.4       5.6
      spread of the group means 14.9 ps   FAIL (limit 10)
    Hold buffers of build/yushan_est_1_4/9_final.odb
      Cause                                          Buffers   Share
      Scan links                                        2471   67.5%
        within one group                                2455   67.0%
        between two gated groups                          12    0.3%
        gated to ungated                                   4    0.1%
      Paths from input ports                             599   16.4%
        sample inputs                                    458   12.5%
        other inputs                                     126    3.4%
        scan inputs                                       15    0.4%
      Ungated to gated registers                         113    3.1%
        into u_image_comp                                 70    1.9%
        into g_lane[0].u_user_lane                        29    0.8%
        into u_update_unit                                 7    0.2%
        into u_est_stream                                  5    0.1%
        into g_lane[0].u_tone_estimator                    2    0.1%
      Other                                              479   13.1%
        into a clock gate or SRAM                        252    6.9%
        between two gated groups                          96    2.6%
        between clk and clk_axi                           37    1.0%
        within one group (g_lane[0].u_user_lane)          35    1.0%
        within one group (clk)                            25    0.7%
        gated to ungated                                  15    0.4%
        within one group (u_resid_estimator)              10    0.3%
        within one group (u_update_unit)                   9    0.2%
      Unclassified                                         0    0.0%
      Total                                             3662
    By origin: 3518 from the layout tool's repair (holdN), 138 behind inputs (eco_hold_input_N), 6 ahead of pins (eco_hold_pin_N)
    HOLD BUFFERS FAIL: 3662 buffers, over the limit of 3584
    Clock tree at SS, extracted wires, build/yushan_est_1_4/9_final.odb
      clock    registers  earliest      mean insertion      skew   
      clk          10184     202.4     213.4     225.7      23.3   pass (limits 350, 80)
      clk_axi        251     209.5     213.0     217.1       7.6   pass (limits 420, 80)
      clk_axi mean -0.4 ps from clk's   pass (limit 30)
    SRAM clock pins
      u_chan_ram_0.u_macro/clk                       150.9 ps  (-62.5 from the clk mean)
    workload   release 1.3   62.863 mW, release 1.4   62.367 mW (estimates)
    gaps       release 1.3   58.675 mW, release 1.4   58.249 mW (estimates)
    users4     release 1.3   60.553 mW, release 1.4   60.106 mW (estimates)
      checkout       FAIL  tracked files changed: README.md doc/specification.rst runs/signoff.csv
      make           FAIL  exit 2
    RUN FAIL 20261224-183837-d201ad8: signoff_1_4 checkout make
