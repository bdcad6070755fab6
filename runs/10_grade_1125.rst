=====================================
Run 10: The 1.125 GHz grade
=====================================

The 1.125 GHz grade is release 1.2's function implemented afresh at 888.88 ps, a
drop-in for release 1.2's LEF that reads 0x5945_1211. This record gives the closure of
the grade in the working build, its figures against release 1.2, and the release run
that rebuilt the four configurations from a clean checkout.

1. Closure at 888.88 ps
=======================

The grade was closed in three builds of the working tree at 8 threads, each judged by
sign-off's slack check (``signoff run signoff/yushan_est_1125.toml --only slack``) on the
routed database (build 3 by the whole sign-off of section 2). The figures are given in
the following table, in ps, setup at SS and hold at FF.

========  =============================================  =============  ========  ======
Build     Change                                         Flow, placed   Setup     Hold
========  =============================================  =============  ========  ======
1         Synthesis at 888.88 ps, release 1.0's layout   +55.0          +32.1     +1.0
2         Spare groups at placement, hold repair on the  +47.6          +39.6     +12.2
          routed database
3         Pins from release 1.2's abstract               +38.1          +50.3     +12.3
========  =============================================  =============  ========  ======

Synthesis at the grade's period was the first step of the plan, and it was enough for
setup. Synthesis gave 53,868 cells (52,469 for release 1.0's RTL at 941.17 ps) with
17.6% SLVT, and its estimate met 888.88 ps with 23 ps to spare. After the tree the
layout tool read +22.0 ps (release 1.0 read +23.8 ps at 941.17 ps), and sign-off read
+32.1 ps, as much as release 1.0 has at the slower clock. So SLVT on the CORDIC's carry
cells by hand, a region for the update unit beyond release 1.0's south fence, useful
skew and an RTL change were not needed, and none was made.

Build 1 missed hold. Sign-off read +1.0 ps from ``scan_in[1]`` into
``u_axi_regs.s_axi_bvalid`` and +2.7 to +5.1 ps from ``sample_data`` into the sample
ingest's beat registers at FF, as release 1.0 did (+1.9 and +6.9 ps), because the tree
stage's repair sees the port delays with both corners loaded. Build 2 ran release 1.1's
hold repair (``flow/eco_hold.tcl``) on the routed database ahead of fill, with sign-off's
targets: 138 buffers behind the scan and sample inputs and 13 ahead of endpoints, no
cell moved, 0 router violations. Hold rose to +12.2 ps and setup to +39.6 ps.

Build 2's abstract failed the own LEF comparison with 485 differences, since release
1.0's pin placer follows the netlist. Build 3 places every signal pin from release
1.2's abstract (``pin_reference`` in ``flow/grade_1125.tcl``): the PINS section of its
floorplan equals release 1.0's, and ``make grade_lef`` passes on all 536 pins.

The timing of the placed layout of build 3 (``reports/6_place_timing.rpt``, the layout
tool with the scan flip-flops, clock gates, derates and 30 ps of uncertainty in, and
ideal clocks) reads +38.1 ps at SS. Its worst paths by class are given in the following
table.

=========================  ========================================================================  ======
Class                      Worst path                                                                Slack
=========================  ========================================================================  ======
Tone correlation           ``u_tone_estimator.corr_g[0]`` to ``corr_g[29]``                          +38.1
Lane multiplier            ``u_rotate_multiply.part_q_low[8]`` to ``sum_q[32]``                      +44.8
Channel smoothing          ``g_channel.h_first[24]`` to ``neighbour_high[15]``                       +45.9
Image multiplier           ``u_image_comp.ym_2[9]`` to ``u_image_multiply.part_i_high[23]``          +47.1
Lane input                 ``u_image_comp.lane_z[29]`` to ``u_rotate_multiply.part_i_high[19]``      +47.6
=========================  ========================================================================  ======

2. Sign-off of the grade
========================

The working build of commit 2e871af's tree was signed off by ``signoff run
signoff/yushan_est_1125.toml --record`` at 8 threads (61 min at the ordinary bars,
beside a CI run), which wrote the grade's rows of ``runs/signoff.csv``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 210 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yushan_est_1125: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup paths at SS, from ``make grade_worst_paths``, are all multiplier and
adder chains, as the following table gives. The CORDIC's worst stage is the fourth
(``zero_q[4]`` to ``z_q[5][23]``, +52.2 ps), and neither of its stages that bound
release 1.0 is among the five.

=  ==================================================  ===========================================  =====
#  Start point                                         End point                                    Slack
=  ==================================================  ===========================================  =====
1  ``u_update_unit.u_ratio.recip_q[0]``                ``u_ratio.part_low_q[23]``                   +50.3
2  ``u_image_comp.lane_z[21]``                         ``u_rotate_multiply.part_q_high[17]``        +50.8
3  ``u_image_comp.lane_z[21]``                         ``u_rotate_multiply.part_q_high[19]``        +51.0
4  ``u_update_unit.u_cordic.zero_q[4]``                ``u_cordic.z_q[5][23]``                      +52.2
5  ``u_image_comp.lane_z[2]``                          ``u_rotate_multiply.part_i_high[19]``        +52.5
=  ==================================================  ===========================================  =====

The worst hold paths at FF are one-buffer paths between registers, from +12.3 ps
(``u_image_comp.res_pair[1]`` to the residual estimator's ``symbol_sum_q[5]``) to
+12.8 ps. The scan and sample inputs hold at least 20.2 ps at FF in the layout tool's
reading after the hold repair (``reports/8_hold.rpt``).

The own checks on the same database gave these lines::

    pass  utilization            53.5% of the core after placement, at most 56%, 0 fill cells left out
    pass  register fanout        largest 24, 0 over 32
    pass  scan chains            8 chains of 1303 1303 1303 1303 1303 1303 1303 1303, 10424 of 10424 flip-flops listed, 0 faults
    pass stage_slack: every stage met
    pass slvt_share: 15.4% of cells are SLVT, limit 28%
    clk          10175     197.3     211.4     228.5      31.3   pass (limits 350, 80)
    clk_axi        251     204.7     211.8     214.6       9.9   pass (limits 420, 80)
    clk_axi mean +0.5 ps from clk's   pass (limit 30)
    SCAN PASS
    BENCH PASS
    VIEWS PASS: 15 checks, 534 ports at 3 corners
    LEF PASS: 536 pins equal, size 292.14 x 225.72
    Verdict: EQUIVALENT (exit 0)

The equivalence check proved the final netlist equal to the grade's patched RTL. The
spare check of the place stage passed with 182 cells in 13 groups, the largest move in
legalization 1.7 um.

3. The grade against release 1.2
================================

The figures of release 1.2 (run 9) and the grade are given in the following table.
Slack is in ps, and the own checks are marked (own).

==========================================  ======================  ======================
Figure                                      Release 1.2 (run 9)     Grade
==========================================  ======================  ======================
Clock period                                941.17 ps               888.88 ps
ID register                                 0x5945_1201             0x5945_1211
Setup, func, SS / TT / FF                   +33.2/+207.3/+273.8     +50.3/+188.5/+248.1
Hold, SS / TT / FF, both modes              +27.7 / +17.8 / +12.5   +30.2 / +19.6 / +12.3
Setup, shift, SS                            +2,304.5                +2,308.0
Power, workload                             87.57 mW                91.02 mW
SRAMs in that power (nine)                  63.14 mW                64.65 mW
Clock tree power                            7.01 mW                 7.61 mW
Static IR drop                              1.245% (8.717 mV)       1.282% (8.971 mV)
Cells at synthesis (files.synth)            52,574                  53,868
Cells placed, without fill and taps (own)   59,791                  61,503
Cell area (sign-off)                        9,146.3 um2             9,302.5 um2
Utilization after placement (own)           53.8%                   53.5%
SLVT share (own)                            13.0% (7,799)           15.4% (9,480)
clk insertion max / mean / skew (own)       221.8 / 200.7 / 35.1    228.5 / 211.4 / 31.3
clk_axi insertion max / mean / skew (own)   208.2 / 205.0 / 7.0     214.6 / 211.8 / 9.9
clk_axi mean against clk mean (own)         +4.3                    +0.5
Per-stage slack, worst setup / hold (own)   +33.1 (13) / +13.8 (2)  +42.6 (7) / +14.6 (1, 4)
Largest pipeline register fanout (own)      27                      24
Wire length                                 633,530 um              637,983 um
Vias                                        603,955                 614,659
Mutants, all / control                      28 of 30 / 16 of 20     28 of 30 / 16 of 20
==========================================  ======================  ======================

Power rose by 3.4 mW (3.9%), of which 1.5 mW is the SRAMs' clock-pin energy and 0.6 mW
the clock tree, close to the 6% of the clock-driven power that the plan expected. Each
SRAM counts its Liberty view's clock-pin energy and leakage, 3.0 mW at 1.0625 GHz and
3.2 mW at 1.125 GHz, plus the 4 mW estimate that the specification gives, so the nine
count 63.1 and 64.6 mW. The power and IR-drop figures of every release and of the grade
therefore lie above what 4 mW per SRAM alone would give. Without the Liberty part the
workload's power would read about 60.4 mW for release 1.2 and 62.4 mW for the grade.
The drop at that power was not run. The earlier run records call the 63.1 mW "the
SRAMs' estimate", which holds only for 36 mW of it.

4. Release run
==============

The grade's release is commit 9305203. A fresh clone of it, with an empty build folder
and an empty HOME and a copy of the locked files beside it from the start, was rebuilt
and signed off by ``make release`` at the default 8 threads, from 23:33. Make ran the
releases' chain and the grade's chain side by side, each sign-off at the release bars
and followed by the own checks on its database. Two whole sign-offs together took
about 30 GB. The grade's sign-off ended at 00:58 and release 1.0's at 00:51, with the
lock item passing in both::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  faults       9 of 9 items passed, 57 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est: 31 passed; not applicable: frozen, antenna, levels

    PASS  lock         3 of 3 items passed, 3 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 212 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_1125: 31 passed; not applicable: frozen, antenna, levels

Release 1.1's sign-off followed on release 1.0's database and ended at 02:03::

    ECO base: build/yushan_est/9_final.def equals release 1.0's routed DEF
    PASS  frozen       6 of 6 items passed, 542 s
    PASS  faults       10 of 10 items passed, 86 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_eco: 32 passed; not applicable: antenna, levels

Every own check of the three passed. With two sign-offs side by side each took about
75 minutes, the mutant runs alone 63 to 75 minutes, so release 1.2's sign-off would
have ended after the session's time. It was run instead in a second fresh clone of the
same commit from 00:50, by ``make eco_final`` and then ``make release_1_2``, which
rebuilt releases 1.0 and 1.1 as its bases, and the first clone's make was stopped at
02:04 as it began release 1.2's stages, after release 1.1's own checks. ``make
release_1_2`` alone had stopped at once in that clone, since make found no rule for
release 1.1's spare report; commit 58a061b gives it one. Release 1.2's sign-off
ended::

    Release 1.2 base: build/yushan_est_eco/13_final.def equals release 1.1's routed DEF
    PASS  lock         2 of 2 items passed, 3 s
    PASS  frozen       10 of 10 items passed, 778 s
    PASS  faults       12 of 12 items passed, 385 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_1_2: 32 passed; not applicable: antenna, levels
    pass supply: 124312 statements equal (VDD 62105, VSS 62207), connections equal
    pass rerouted: 11 nets changed, all 11 touched by the stage
    make exit 0

That clone's run took 76 min 21 s and ended at 02:27, with every own check passing.

The DEFs equal the recorded ones: release 1.0's 5975aed0ca15a5737e50e62730b96e8f (run
7), release 1.1's c8c6bbb5819597e3ff5e655795aa5117 (run 8), release 1.2's
fe9b9ff0adcc20f3abffb15b8a6524bf (run 9),
and the grade's 82aadf7a6965a6e0fbef1129668eecce, that of the working build which
wrote its rows of ``runs/signoff.csv``. The grade's views and layout picture equal the
committed ones, and both checkouts were clean afterwards.

CI (``bash .ci/run``) passed from a clean clone of 2e871af with an empty HOME in 35 min
12 s, beside the grade's whole sign-off at 8 threads on the same machine. A second CI
run from a clean clone of af8c6b7 with nothing beside it had not ended after 20 minutes,
when it was in release 1.1's stages, so CI is above its 20-minute aim. Its end was not
awaited.

5. Not checked
==============

- CI's whole time alone, as above.
- The grade's SRAM paths, power and IR drop rest on the SRAMs' typical views, as in the
  releases. The drop at 4 mW per SRAM alone was not run.
- Sign-off's rtl check proved 9,779 of 10,425 registers' next states of the grade and
  left the tone estimator's correlation to random cycles, as in release 1.0. The
  project's equivalence check proved the final netlist in full.
- The spare check of the place stage compares the groups with the mix of
  ``flow/grade_1125.tcl``, not with release 1.1's table in ``flow/eco_spares.tcl``.
- The grade has no RTL change for timing, so the CORDIC fallback of one iteration per
  stage was not built.
