=====================================
Run 12: Release 1.4
=====================================

Release 1.4 is release 1.3 built again with each gated register group clocked with
the ungated registers: release 1.3's function, die, pins, supply pins and feed points,
read as 0x5945_1411, at the 1.125 GHz grade's limits. Release 1.4 is commit a63d264.
This record gives the release run that rebuilt the six configurations from a clean
checkout of that commit and signed each off at the release bars, release 1.4's worst
paths, clock groups and hold buffers from that run, and release 1.4 against release
1.3 and the grade. Every power and IR-drop figure rests on the SRAMs' typical-only
Liberty view and the 4 mW estimate of each SRAM, and is an estimate.

1. The run
==========

A fresh clone of commit a63d264, with no build folder, an empty HOME and a copy of the
locked files beside it from the start, was rebuilt by one ``make release`` at the
default 8 threads, started at 00:30:37 (run ``20261225-003037-a63d264``). The run
recorded the commit when it started, held the build folder's run lock to its end, and
kept one verdict for each sign-off target under ``build/release/20261225-003037-a63d264``.

Make built the six databases side by side. Releases 1.0, 1.1 and 1.2, the grade and
release 1.3 stood by 00:49, and release 1.4's routed database and its tap aim by
00:59. The sign-offs were held to two at a time. While they waited for a slot, the
four waiting sign-off targets held four of make's five job slots, so release 1.4's
stages after the tap aim (surplus hold buffers, hold ECO, trim, recovery, finish,
views) waited for a job until release 1.0's sign-off ended at 01:28, and its database
stood at 01:37. Both sign-off slots were taken until 01:43 in any case, so the wait
did not delay release 1.4's sign-off.

The DEFs came out with the MD5s of the earlier runs and of release 1.4's working
build, as the following table gives.

============  ================================  ==============================
Release       DEF MD5 (run 12)                  Earlier run
============  ================================  ==============================
1.0           5975aed0ca15a5737e50e62730b96e8f  run 7
1.1           c8c6bbb5819597e3ff5e655795aa5117  run 8
1.2           fe9b9ff0adcc20f3abffb15b8a6524bf  run 9
Grade         82aadf7a6965a6e0fbef1129668eecce  run 10
1.3           1c8419be1626fbf2500f7b91624c9f9e  run 11
1.4           2099bd49b35a981773591201d45062e8  working build at 165a71a
============  ================================  ==============================

2. Sign-offs
============

Each configuration was signed off by ``signoff run CONFIG -j 8 --release`` and then
its own checks were run on the same database. The times are from the sign-off reports
and the run's log. The final line of each sign-off, from the run's log, is given
below.

============  =============  =============  ==================================
Release       Sign-off from  Sign-off to    Own checks, verdict kept at
============  =============  =============  ==================================
1.0           00:36          01:28          passed, 01:32
1.3           00:37          01:43          passed, 02:30
1.2           01:28          03:14          passed, 03:16
1.4           01:43          03:15          passed, 04:09
1.1           03:15          04:32          passed, 04:33
Grade         03:14          04:33          passed, 04:34
============  =============  =============  ==================================

::

    SIGNOFF PASS yushan_est: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS yushan_est_1_3: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS yushan_est_1_2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS yushan_est_1_4: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS yushan_est_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS yushan_est_1125: 31 passed; not applicable: frozen, antenna, levels

Release 1.4's sign-off compared its figures with the rows of ``runs/signoff.csv``
that the working build's ``--record`` run wrote, and found them equal::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 6 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 600 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=7783 synth_cells=54185 die_area_um2=65942 core_area_um2=63723
      cell_area_um2=9224.9 wire_length_um=6.4894e+05 power_mw=62.451 period_ns=0.88888
      setup_slack_ns=0.042713 hold_slack_ns=0.012477 timed_endpoints=48628 ...

The figures line is folded here. A sign-off cannot take ``--release`` and
``--record`` together, so the rows stay those of the working build, which this run
matched figure for figure.

The run ended by itself at 04:34 with these lines, and ``make release`` exited 0::

    sign-off run 20261225-003037-a63d264 at commit a63d264833712c1574de1d2b9d5b4584a68ee7d9
      signoff_base   PASS  signoff 0, own checks 0, checkout unchanged
      signoff_eco    PASS  signoff 0, own checks 0, checkout unchanged
      signoff_r12    PASS  signoff 0, own checks 0, checkout unchanged
      signoff_1125   PASS  signoff 0, own checks 0, checkout unchanged
      signoff_1_3    PASS  signoff 0, own checks 0, checkout unchanged
      signoff_1_4    PASS  signoff 0, own checks 0, checkout unchanged
      checkout       PASS  unchanged
    RUN PASS 20261225-003037-a63d264

Every configuration's lock item passed against the locked files beside the clone. No
second make ran in the clone, and ``git status`` in the clone after the run showed no
change. The whole run took 4 h 4 min.

3. Release 1.4
==============

3.1 Worst paths
---------------

The five worst setup paths at SS (``make r14_worst_paths``, from sign-off's reports)
run from the user lane into the tone estimator, from image compensation into the
residual estimator's multiplier, within the update unit's CORDIC and within the tone
estimator::

    #  Start point                                      End point                                                   Slack  Class
    1  g_lane[0].u_user_lane.pr[85]                     g_lane[0].u_tone_estimator.g_channel.walsh_i[33]             42.7  multiplier
    2  u_image_comp.res_ym[18]                          u_resid_estimator.g_residual.power_7[29]                     43.4  multiplier
    3  u_image_comp.res_ym[14]                          u_resid_estimator.g_residual.u_residual_multiply.part_i_high[24]  43.5  multiplier
    4  u_update_unit.u_cordic.x_q[2][13]                u_update_unit.u_cordic.y_q[3][30]                            43.9  control
    5  g_lane[0].u_tone_estimator.g_channel.spread_tag[5]  g_lane[0].u_tone_estimator.corr_c[49]                     44.0  multiplier

The five worst hold paths at FF are register-to-register links of 0 or 1 stage, in
both modes, from +12.5 ps (``u_resid_estimator.ram_wdata[139]`` to ``ram_wdata[55]``,
launch 131.9 ps, capture 159.2 ps) to +13.0 ps. The worst shift-mode setup path runs
from the lockup latch ``scan_lockup_1`` into the update unit, +2,340.0 ps.

The worst setup path of each class at SS, read by the layout tool's timer on each
routed database with its own sign-off's SS extraction (``flow/path_classes.tcl``, on
the clone's databases while the last two sign-offs ran, and again by ``make
r14_path_classes`` on the working build's databases of the same MD5s, with the same
figures), is given in the following table, in ps.
The timer reads release 1.3's and release 1.4's blocks within 0.1 ps of sign-off. On
the grade it reads the lane input 4.8 ps below sign-off's +50.8 ps, because it times
one OA331x1 on that path 4.4 ps slower; sign-off's own figure is given beside it.

=================================================  =============  ===========  ===========
Class                                              Grade          Release 1.3  Release 1.4
=================================================  =============  ===========  ===========
Lane input (``lane_z`` into the lane multiplier)   +46.0 (+50.8)  +31.2        +44.2
Image compensation into the residual estimator     +57.8          +35.5        +43.2
User lane into the tone estimator                  +57.3          +35.8        +42.6
Within image compensation                          +54.4          +51.2        +46.3
Within the user lane                               +55.1          +35.7        +44.9
Within the tone estimator                          +52.6          +41.3        +43.4
Within the residual estimator                      +60.1          +73.8        +45.3
Within the update unit                             +49.9          +44.2        +43.4
Whole block                                        +46.0 (+50.3)  +31.2        +42.6
=================================================  =============  ===========  ===========

The grade's figures in brackets are sign-off's, from its own path report.

The lane input class, release 1.3's worst at +31.2 ps, reads +44.2 ps in release 1.4.
Every class of release 1.4 lies between +42.6 and +46.3 ps. The recovery stage
swaps an SLVT cell back to LVT wherever its path keeps at least 40 ps at SS, which
takes the classes that had room down towards that margin: the residual estimator's
own class reads +73.8 ps in release 1.3 and +45.3 ps in release 1.4, which has 4,877
SLVT cells against release 1.3's 11,264.

3.2 Clock groups
----------------

The own check ``r14_groups`` read the routed database at each corner, in a session of
its own, with extracted wires. Each group's mean arrival against the mean of the 4,776
ungated clk registers is given in the following table, in ps.

==============================  =========  ===========  ===========
Group                           Registers  SS           FF
==============================  =========  ===========  ===========
Ungated registers (mean)        4,776      210.5        138.5
Tone estimator                  1,049      +3.0         +2.8
User lane                       788        +4.3         +4.5
Estimate stream                 536        +0.7         +1.5
Image compensation              788        +0.0         +0.1
Residual estimator              1,085      +7.3         +5.5
Update unit                     1,162      +8.3         -1.6
Spread of the group means                  8.3 (pass)   7.1 (pass)
==============================  =========  ===========  ===========

Each SRAM's clock leads the registers that drive its inputs by 38.5 to 55.9 ps at FF
(least: channel SRAM 2 over the ungated registers), and every macro clock pin is on its
own gate (``SRAM GATES PASS``). The clock tree at SS::

    clk          10184     201.3     212.9     224.3      23.0   pass (limits 350, 80)
    clk_axi        251     209.0     212.5     216.5       7.6   pass (limits 420, 80)
    clk_axi mean -0.4 ps from clk's   pass (limit 30)

3.3 Hold buffers
----------------

The own check ``r14_hold_buffers`` counted release 1.4's hold buffers by cause, and
the same script read the grade's and release 1.3's databases of this run. The counts
are given in the following table.

==================================================  =====  ===========  ===========
Cause                                               Grade  Release 1.3  Release 1.4
==================================================  =====  ===========  ===========
Scan links                                          2,765  3,250        2,409
  within one group                                  2,340  2,147        2,399
  between groups, or between gated and ungated      425    1,103        10
Paths from input ports                              573    583          553
  sample inputs                                     448    434          449
  other inputs                                      108    132          90
  scan inputs                                       17     17           14
Ungated to gated registers                          54     35           96
Other                                               192    581          179
  between clk and clk_axi                           30     431          19
Total                                               3,584  4,449        3,237
==================================================  =====  ===========  ===========

The grade's scan-link rows include 13 links through logic (9 of them within one group). Release 1.4's scan chains
walk each region's flip-flops one clock group after another, so that 10 links cross
between groups against 1,103 in release 1.3, and the surplus stage on the routed
database removed 423 of the layout tool's repair buffers. Release 1.4 has 3,237
buffers, 347 under the grade's 3,584 (``HOLD BUFFERS PASS``). Its ungated-to-gated
paths take 96, against 35 in release 1.3: with the groups now on time, the functional
paths from ungated into gated registers have less clock skew in their favour.

3.4 Own checks
--------------

Release 1.4's own checks on run 12's database gave these lines::

    pass  utilization            53.4% of the core after placement, at most 56%, 0 fill cells left out
    pass  register fanout        largest 25, 0 over 32
    pass  scan chains            8 chains of 1304 1304 1304 1304 1304 1304 1304 1305, 10433 of 10433 flip-flops listed, 0 faults
    SRAM GATES PASS
    GROUPS PASS
    HOLD BUFFERS PASS: 3237 buffers, limit 3584
    pass stage_slack: every stage met
    pass slvt_share: 8.0% of cells are SLVT, limit 28%
    SCAN PASS
    clk_axi mean -0.4 ps from clk's   pass (limit 30)
    VIEWS PASS: 15 checks, 534 ports at 3 corners
    LEF PASS: 536 pins equal, size 292.14 x 225.72
    workload   release 1.3   62.863 mW, release 1.4   62.355 mW (estimates)
    gaps       release 1.3   58.675 mW, release 1.4   58.238 mW (estimates)
    users4     release 1.3   60.553 mW, release 1.4   60.094 mW (estimates)
    POWER TABLES WRITTEN
    signoff_1_4: PASS in run 20261225-003037-a63d264 (signoff 0, own checks 0, checkout unchanged)

The groups check prints its pass line once for each corner. The four-state
simulation printed ``BENCH PASS``, the equivalence of the final netlist with release
1.4's patched RTL (``r14_final_equivalence``) ended equivalent with scan held off, and
the layout picture was written (``r14_image``); the picture equals the committed
``doc/images/layout_1_4.png`` byte for byte (MD5 5f06a22e1f2222619f730cc29e66f9d2).
The power figures are the own tables' estimates, which read 62.355 mW on the workload
against sign-off's 62.451 mW.

4. Release 1.4 against release 1.3 and the grade
================================================

The figures of the grade and release 1.3 are those of their sign-offs in this run,
which equal those of runs 10 and 11. Slack is in ps, and the own checks are marked
(own).

=========================================  =======================  =====================  ======================
Figure                                     Grade                    Release 1.3            Release 1.4
=========================================  =======================  =====================  ======================
ID register                                0x5945_1211              0x5945_1311            0x5945_1411
Setup, func, SS / TT / FF                  +50.3/+188.5/+248.1      +31.2/+177.3/+235.1    +42.7/+169.9/+236.9
Hold, SS / TT / FF, both modes             +30.2 / +19.6 / +12.3    +29.1 / +18.9 / +12.3  +31.7 / +20.5 / +12.5
Setup, shift, SS                           +2,308.0                 +2,319.8               +2,340.0
Power, workload (sign-off)                 91.02 mW                 62.87 mW               62.45 mW
SRAMs in that power (nine)                 64.65 mW                 40.47 mW               40.49 mW
Clock tree power (sign-off)                7.61 mW                  6.35 mW                6.12 mW
Power, gaps / users4 (own tables)          87.20 mW / not run       58.68 / 60.55 mW       58.24 / 60.09 mW
Static IR drop                             1.282% (8.971 mV)        0.883% (6.183 mV)      1.249% (8.741 mV)
Cells at synthesis (files.synth)           53,868                   53,558                 54,185
Cells placed (sign-off)                    61,503                   62,638                 61,017
Cell area (sign-off)                       9,302.5 um2              9,345.9 um2            9,224.9 um2
Utilization after placement (own)          53.5%                    53.4%                  53.4%
SLVT share (own)                           15.4% (9,480)            18.0% (11,264)         8.0% (4,877)
clk insertion max / mean / skew (own)      228.5 / 211.4 / 31.3     241.4 / 227.7 / 32.2   224.3 / 212.9 / 23.0
clk_axi insertion max / mean / skew (own)  214.6 / 211.8 / 9.9      220.7 / 216.9 / 16.3   216.5 / 212.5 / 7.6
clk_axi mean against clk mean (own)        +0.5                     -10.8                  -0.4
Spread of the group means, SS / FF (own)   not run                  13.4 / 13.2 (fails)    8.3 / 7.1
Per-stage slack, worst setup / hold (own)  +42.6 (7) / +14.6 (1,4)  +26.5 (7) / +13.4 (7)  +40.1 (7) / +14.1 (12)
Largest pipeline register fanout (own)     24                       28                     25
Hold buffers (own)                         3,584                    4,449                  3,237
Wire length                                637,983 um               643,834 um             648,942 um
=========================================  =======================  =====================  ======================

5. Not done or not checked
==========================

- Release 1.4's rows of ``runs/signoff.csv`` were written by the working build's
  ``--record`` run, since sign-off refuses ``--record`` with ``--release``; this run
  compared its figures with those rows and found them equal.
- The path classes of section 3.1 are read by the layout tool's timer on sign-off's
  extraction, not by sign-off, which reports only the worst paths of the block.
- Make's job slots were held by sign-off targets waiting for a sign-off slot, which
  held release 1.4's last stages for half an hour (section 1).
