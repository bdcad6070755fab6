=====================================
Run 11: Release 1.3
=====================================

Release 1.3 is the low-power revision of the 1.125 GHz grade: the grade's function,
clocks, die and pins, with each SRAM clocked through a gate of its own and image
compensation, the update unit and the estimate stream gated while idle. It reads
0x5945_1311. This record gives the grade's power as the baseline, the levers in the
order they were taken, release 1.3's sign-off against the grade, and the release run
that rebuilt the five configurations from a clean checkout. Every power and IR-drop
figure rests on the SRAMs' typical-only Liberty view and the 4 mW estimate of each
SRAM, and is an estimate.

1. Baseline: the grade's power
==============================

The grade's routed database was run through the power tables (``make power_units``,
``tools/power.mk``): the final netlist simulated on the bench's test with the kit's
cell models, each net's toggle rate given to every pin on it, and the layout tool's
power at TT with the final SPEF. On the workload the tables read 91.00 mW against
sign-off's 91.02 mW, and on the idle-heavy case (``gaps``) 87.20 mW against sign-off's
87.22 mW (``signoff run signoff/yushan_est_1125.toml -D workload=test=gaps --only
power``). Over 99.3% of the cells' pins took their rate from the simulation. The
grade's power by group is given in the following table, in mW.

==========================  ========  ========
Group                       Workload  Gaps
==========================  ========  ========
Clock tree                  7.39      6.80
Registers                   11.03     9.95
Logic                       7.97      5.87
SRAM clock-pin energy       27.24     27.24
SRAM other Liberty power    1.37      1.34
SRAM estimate (9 x 4 mW)    36.00     36.00
Total                       91.00     87.20
==========================  ========  ========

Leakage is 1.335 mW (1.47%), of which the SRAMs' views give 1.160 mW and the standard
cells 0.175 mW. The hold buffers (3,436 from the tree stage's repair, 148 from the
routed repair) draw 0.21 mW. The SRAM clock-pin energy is 3.026 mW per SRAM, 1.345 pJ
on each of two edges a cycle, whether the SRAM is enabled or not.

Each SRAM's enabled share was counted on release 1.3's RTL with the bench
(``make r13_duty``), and the tables read the same from the activity. The workload uses
one lane, so channel SRAMs 1 to 3 are never enabled.

=================  ==================  ==================
SRAM               Enabled, workload   Enabled, gaps
=================  ==================  ==================
sample_ram_0 to 3  16,220 of 69,920    18,888 of 97,980
                   cycles (23.20%)     cycles (19.28%)
chan_ram_0         2,662 (3.81%)       2,904 (2.96%)
chan_ram_1         0                   968 (0.99%)
chan_ram_2         0                   484 (0.49%)
chan_ram_3         0                   0
resid_ram          2,662 (3.81%)       2,904 (2.96%)
=================  ==================  ==================

Gating every SRAM clock by its ``ce`` saves 3.026 mW times each idle share, 24.23 mW on
the workload, which sets release 1.3's second goal at 91.02 - 24.23 + 1 = 67.8 mW
(specification section 11.3).

2. Levers
=========

2.1 SRAM clock gates
--------------------

Each SRAM wrapper drives the macro's clock pin from the clock-gate wrapper, enabled
by ``ce``. The clock tree stage took the macro pins off the tree in the grade, so it
now takes each gate's clock pin instead, keeps the macro on the gate's output, places
the gate beside the macro's clock pin and taps it from the ungated tree. The first
build used the tree's x2 gate, which took 68 ps into the macro pin, and the macro pins
landed 4 to 35 ps ahead of the register mean instead of 50. The gate now starts at x4
and is sized with the tap buffer, and the pins land 56 to 67 ps ahead of the mean at
SS in the routed database (``make r13_sram_gates``)::

    Register mean of clk at SS: 227.7 ps over 10184 registers
      SRAM                     gate_clock macro_clock from_mean enable_slack
      u_chan_ram_0                 107.9     161.1     -66.6        355.2
      u_chan_ram_1                 109.5     162.5     -65.1        347.7
      u_chan_ram_2                 138.7     165.9     -61.8        260.4
      u_chan_ram_3                 108.9     162.3     -65.4        339.8
      u_resid_ram                  133.3     160.5     -67.2        485.2
      u_sample_ram_0               143.4     170.7     -56.9        369.2
      u_sample_ram_1               135.9     163.0     -64.7        354.0
      u_sample_ram_2               144.6     171.9     -55.8        387.8
      u_sample_ram_3               113.5     167.8     -59.9        497.4
    SRAM GATES PASS

The enables have 260 to 497 ps of setup slack at the gates. No hold buffer drives an
SRAM input, in the grade or in release 1.3.

2.2 Unit gates
--------------

The baseline's units by power pointed at image compensation (2.80 mW, on the ungated
clock), the update unit (2.31 mW, busy on 0.2% of the workload's cycles but its CORDIC
and ratio pipelines toggling on 89%) and the estimate stream (1.17 mW, active on 2.1%).
Each got its own gate (specification section 11.2). The sample reader is active on 89%
of the cycles, synthesis already gates 1,174 of the sample ingest's 1,200 registers,
and the AXI4-Lite registers and the sequencer draw 0.14 and 0.04 mW, so they stay on
the ungated clock.

2.3 Hold buffers and leakage
----------------------------

The hold buffers stay: they draw 0.21 mW in the grade and 0.25 mW in release 1.3
(4,449 buffers, 865 more than the grade, most where ungated control registers launch
into the update unit's and the estimate stream's gated registers). Release 1.3's
leakage is 1.348 mW (2.14%), of which the SRAMs' views give 1.160 mW. Its 11,264 SLVT
cells leak 0.126 mW (0.20%), so SLVT was not swapped back.

3. Power before and after
=========================

Release 1.3's working build (the tree of commit 44e9f18) was run through the same
tables (``make r13_power``). Power by group is given in the following table, in mW.

==========================  ===============  ===============  ===============  ===============
Group                       Grade, workload  1.3, workload    Grade, gaps      1.3, gaps
==========================  ===============  ===============  ===============  ===============
Clock tree                  7.39             6.17             6.80             5.51
Registers                   11.03            8.58             9.95             7.52
Logic                       7.97             7.69             5.87             5.75
SRAM clock-pin energy       27.24            3.04             27.24            2.56
SRAM other Liberty power    1.37             1.39             1.34             1.35
SRAM estimate               36.00            36.00            36.00            36.00
Total                       91.00            62.86            87.20            58.68
==========================  ===============  ===============  ===============  ===============

Power by unit is given in the following table, in mW. The SRAMs include the estimate.

====================  ===============  ===============  ===============  ===============
Unit                  Grade, workload  1.3, workload    Grade, gaps      1.3, gaps
====================  ===============  ===============  ===============  ===============
Sample ingest         0.21             0.21             0.27             0.27
Sample reader         4.08             4.11             3.85             3.87
Image compensation    2.80             2.56             2.45             2.10
Lane 0                2.77             2.83             1.77             1.83
Tone estimator 0      2.63             2.66             2.06             2.07
Residual estimator    2.83             2.99             1.96             2.09
Update unit           2.31             0.29             2.11             0.28
Sequencer             0.04             0.04             0.04             0.04
AXI4-Lite registers   0.14             0.14             0.14             0.14
Estimate stream       1.17             0.44             1.15             0.56
Clock tree            7.39             6.17             6.80             5.51
SRAMs                 64.61            40.42            64.58            39.91
Other                 0.02             0.02             0.02             0.02
Total                 91.00            62.86            87.20            58.68
====================  ===============  ===============  ===============  ===============

Each SRAM's clock-pin power on the workload equals its enabled share of 3.026 mW
(0.702 mW for each sample SRAM, 0.115 mW for channel SRAM 0 and the residual SRAM, 0
for the others), and the power check passed::

    pass gaps: 58.67 mW against the grade's 87.20 mW, 32.7% lower (at most 69.76 mW)
    POWER CHECK PASS

The SRAM gates saved 24.20 mW on the workload, as derived. The other 3.94 mW came from
the unit gates: 2.03 mW in the update unit, 0.73 mW in the estimate stream, 0.25 mW in
image compensation and 1.22 mW in the clock tree, less rises of up to 0.16 mW in other
units. The workload therefore reads 3.9 mW under the 66.8 mW that the duties alone give.

4. Sign-off of release 1.3
==========================

The working build of commit 99cf7f1's tree was signed off by ``signoff run
signoff/yushan_est_1_3.toml --record`` at 12 threads (51 min, with only the power
tables' simulations beside it), which wrote release 1.3's rows of
``runs/signoff.csv``::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 155 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yushan_est_1_3: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup paths at SS (``make r13_worst_paths``) run from image compensation's
``lane_z`` registers into the lane's rotation multiplier, +31.2 ps. In the grade the
same class read +50.8 ps (its worst, +50.3 ps, was in the ratio path). Image
compensation's registers now sit behind their gate and are clocked 23 ps after the
lane's (236.0 against 213.3 ps at SS), which takes that much from these paths. The
worst hold path at FF is +12.3 ps, a scan link from a lane register into the sample
reader.

5. Release 1.3 against the grade
================================

The figures of the grade (run 10) and release 1.3 are given in the following table.
Slack is in ps, and the own checks are marked (own).

==========================================  ======================  ======================
Figure                                      Grade (run 10)          Release 1.3
==========================================  ======================  ======================
ID register                                 0x5945_1211             0x5945_1311
Setup, func, SS / TT / FF                   +50.3/+188.5/+248.1     +31.2/+177.3/+235.1
Hold, SS / TT / FF, both modes              +30.2 / +19.6 / +12.3   +29.1 / +18.9 / +12.3
Setup, shift, SS                            +2,308.0                +2,319.8
Power, workload (sign-off)                  91.02 mW                62.87 mW
SRAMs in that power (nine)                  64.65 mW                40.47 mW
Clock tree power (sign-off)                 7.61 mW                 6.35 mW
Power, gaps (sign-off / own)                87.22 / 87.20 mW        - / 58.68 mW
Static IR drop                              1.282% (8.971 mV)       0.883% (6.183 mV)
Cells at synthesis (files.synth)            53,868                  53,558
Cell area (sign-off)                        9,302.5 um2             9,345.9 um2
Utilization after placement (own)           53.5%                   53.4%
SLVT share (own)                            15.4% (9,480)           18.0% (11,264)
clk insertion max / mean / skew (own)       228.5 / 211.4 / 31.3    241.4 / 227.7 / 32.2
clk_axi insertion max / mean / skew (own)   214.6 / 211.8 / 9.9     220.7 / 216.9 / 16.3
clk_axi mean against clk mean (own)         +0.5                    -10.8
SRAM clock pins against the clk mean (own)  49 to 57 ahead          56 to 67 ahead
Per-stage slack, worst setup / hold (own)   +42.6 (7) / +14.6 (1,4) +26.5 (7) / +13.4 (7)
Largest pipeline register fanout (own)      24                      28
Hold buffers                                3,584                   4,449
Wire length                                 637,983 um              643,834 um
==========================================  ======================  ======================

6. Release run
==============

Release 1.3 is commit 44e9f18. A fresh clone of it, with an empty build folder and an
empty HOME and a copy of the locked files beside it from the start, was rebuilt by one
``make release`` at the default 8 threads, from 06:13. Make built release 1.0, the
grade and release 1.3 side by side (all five databases stood by 06:26), and held the
sign-offs to two at a time. The DEFs came out with the MD5s of the earlier runs and of
release 1.3's working build, as the following table gives.

============  ================================  ==============================
Release       DEF MD5                           Earlier run
============  ================================  ==============================
1.0           5975aed0ca15a5737e50e62730b96e8f  run 7
1.1           c8c6bbb5819597e3ff5e655795aa5117  run 8
1.2           fe9b9ff0adcc20f3abffb15b8a6524bf  run 9
Grade         82aadf7a6965a6e0fbef1129668eecce  run 10
1.3           1c8419be1626fbf2500f7b91624c9f9e  the working build of section 4
============  ================================  ==============================

Release 1.0 and release 1.3 took the two slots first. Release 1.0 ended at 07:22 in
SIGNOFF PASS (31 passed, lock passing), release 1.1 at 08:29 (32 passed) and the grade
at 08:39 (31 passed)::

    SIGNOFF PASS yushan_est: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS yushan_est_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS yushan_est_1125: 31 passed; not applicable: frozen, antenna, levels

Release 1.3's sign-off failed at about 07:40 on one fault, every other check passing::

    ERROR faults       7 of 8 items passed, 163 s
            error r13_power_ungated: the command fails without the fault: POWER CHECK FAIL (10)
    SIGNOFF FAIL yushan_est_1_3 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The fault ``r13_power_ungated`` had been added after the working build's sign-off. Its
command ran the power check on the grade's tables alone, which fail with or without the
fault, where sign-off runs a fault's command first on the clean copy and wants it to
pass. Commit 302c0ed gives the check committed copies of release 1.3's tables, on which
it passes, and lets the fault copy the grade's SRAM table over them (``--only faults``:
8 of 8 passed), with no build input changed. The clone was brought to 302c0ed while the
make ran, and ``make release_1_3`` in the same clone signed release 1.3 off again on the
same database, in the slot that release 1.1 left at 08:29, beside release 1.2.

Release 1.3's second sign-off and its own checks, and release 1.2's sign-off, ended in
SIGNOFF PASS at the release bars::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  faults       8 of 8 items passed, 133 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_1_3: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS yushan_est_1_2: 32 passed; not applicable: antenna, levels

Release 1.3's figures equal those of the working build (62.87 mW, setup +31.2 ps, hold
+12.3 ps, IR drop 0.883%), and its own checks passed in the clone, the power check
among them (gaps 58.67 mW against 87.20 mW). The lock item of release 1.3 has two
items, since no locked limits file bears its name; it includes the grade's. Release 1.2's own checks passed, and the ``make release`` of the clone exited 0 at about
10:25. That exit status does not stand for release 1.3's first sign-off: ``make
release_1_3`` in the same clone removed its failure mark
(``build/yushan_est_1_3/signoff.failed``) before the first make tested it. The clone
holds no change to its checkout.

7. Not done or not checked
==========================

- The release run is not one ``make release`` that ended in success: release 1.3 was
  signed off a second time by ``make release_1_3`` in the same clone after the fault
  was mended, and the first make's exit 0 hides release 1.3's first failure.
- CI's 15 min 58 s (commit 7c398ca) was measured with one single-threaded gate-level
  simulation beside it, not on an idle machine, and CI was not timed again at the last
  commit.
- The duties and power come from the bench's one-lane workload and idle-heavy cases.
- The power tables use the kit's RVT cell models for every flavour, zero-delay
  activity and the flow's own SPEF.
