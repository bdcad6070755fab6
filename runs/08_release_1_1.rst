===========================
Run 8: Release 1.1, the ECO
===========================

Release 1.1 is commit fdc9187. A fresh clone of it, with an empty build folder and an
empty HOME, was rebuilt and signed off by ``make release`` at the default 8 threads. The
run started at 09:33 and ended at 10:34 (60 min 46 s), and make ended with exit 0. It
rebuilt release 1.0 from synthesis to GDS and its views, signed it off at the release
bars with its own checks, then copied its routed database as the ECO's base, applied the
patches of ``eco/`` to a copy of the RTL and bench, synthesized that copy, ran the four
ECO stages, built the GDS and views of release 1.1 and signed them off at the release
bars with the own checks on the ECO's database. The checkout was clean afterwards. The
two sign-offs ended::

    PASS  faults       9 of 9 items passed, 38 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est: 31 passed; not applicable: frozen, antenna, levels

    ECO base: build/yushan_est/9_final.def equals release 1.0's routed DEF
    PASS  frozen       6 of 6 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 1641 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_eco: 32 passed; not applicable: antenna, levels

Release 1.0's routed DEF had run 7's MD5 (5975aed0ca15a5737e50e62730b96e8f), and the
ECO's final DEF (MD5 c8c6bbb5819597e3ff5e655795aa5117) equals that of the run in the
working build that wrote release 1.1's row of runs/signoff.csv with ``--record``.

1. The ECO stages
=================

The functional patch found nine endpoints whose cones differ between release 1.0's
synthesis and the patched copy's: the two clock-gate enables, two bits of the lane's
drain count and the five bits of the residual estimator's. The patched synthesis
restructured 6,389 of 14,606 cones elsewhere with no change of function, so the stage
takes a cone as changed only where random simulation of both versions differs, and the
equivalence check then proves the result. The stage reports gave::

    10_patch   Cells added 28, removed 19, resized 0, moved 0
               Nets rerouted 49 (28 of them new), clock nets 0, router violations 0
    11_hold    Cells added 152 (138 behind inputs, 14 ahead of endpoints), resized 0
               Nets rerouted 303, clock nets 0, router violations 0
    12_spares  Cells 182 in 13 groups, cells of 11_hold moved 0
               Nets rerouted 13 (13 tie nets, 0 others), router violations 0
    13_final   Router violations 0 after fill

Each stage names the nets that it rerouted in its report under
``build/yushan_est_eco/reports``. No clock net was rerouted in any stage. The frozen
check counted 362 cells added, 19 removed (the swept gates, listed under ``except``),
none resized or moved, and 384 nets rerouted. Its count of nets is higher than the sum
of the stages' 365, because it also counts nets whose wires the router reshaped while
it reached a neighbour. Pins, pin order, outline, placement and clock tree showed no
change. The ECO's netlist was proved equal to the patched RTL (``make
eco_equivalence``, EQUIVALENT, exit 0), and sign-off's own equiv and rtl checks passed.

2. Before and after
===================

The figures of run 7 (release 1.0) and run 8 (release 1.1) are given in the following
table. Slack is in ps, and the own checks are marked (own).

==========================================  ======================  ======================
Figure                                      Run 7 (ed87cb3)         Run 8 (fdc9187)
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS, release   SIGNOFF PASS, release
Hold, SS / TT / FF, both modes              +11.6 / +6.5 / +1.9     +27.7 / +17.8 / +12.5
Setup, func, SS / TT / FF                   +33.2/+207.1/+274.2     +33.2/+206.7/+273.8
Setup, shift, SS                            +2,304.5                +2,304.5
Power, workload                             87.57 mW                87.57 mW
Power, gaps (idle between frames)           84.05 mW                84.05 mW
Power, abort (aborts in mid-pass)           84.83 mW                84.83 mW
Cells at synthesis                          52,469                  52,802
Cells placed                                59,448                  59,791
Cell area                                   9,116.4 um2             9,146.3 um2
Utilization, sign-off / own before fill     54.1% / 53.2%           54.1% / 53.8%
SLVT share (own)                            13.1% (7,797)           13.0% (7,799)
Static IR drop                              1.245% (8.716 mV)       1.245% (8.717 mV)
clk insertion max / mean / skew (own)       221.8 / 200.6 / 35.2    221.8 / 200.7 / 35.1
clk_axi insertion max / mean / skew (own)   208.2 / 205.0 / 7.0     208.2 / 205.0 / 7.0
clk_axi mean against clk mean (own)         +4.3                    +4.3
Per-stage slack, worst setup / hold (own)   +33.1 (13) / +13.8 (2)  +33.1 (13) / +13.8 (2)
Largest pipeline register fanout (own)      27                      27
Wire length                                 632,889 um              633,384 um
Mutants, all / control                      28 of 30 / 16 of 20     28 of 30 / 16 of 20
==========================================  ======================  ======================

Hold by start point comes from ``make hold_tables``, the project's own timing of each
release's routed database with the parasitics of its sign-off run, one session a mode
and corner. Func and shift read the same at every corner. The fast corner is given in
the following table.

=============  ==============  ==============
Start point    Run 7, FF       Run 8, FF
=============  ==============  ==============
scan_in        +1.5            +16.4
sample_*       +6.5            +16.4
frame_*        +22.9           +23.2
s_axi_*        +8.0            +8.0
est_ready      +16.6           +17.0
internal       +11.2           +12.5
=============  ==============  ==============

This table reads the scan and sample inputs about 0.4 ps below sign-off's timer (sign-off
gave +1.9 and +6.9 in run 7) and the AXI4-Lite inputs about 14 ps below it, because it
gives no credit for the clock path shared on the divided clock's branch, which sign-off
does. Sign-off's worst hold of run 8 is +12.5 ps, at an internal endpoint, so its AXI4-Lite
paths hold at least that.

The gate enables' duty, the share of clk cycles in which each enable is high, was
counted in simulation of the RTL, before and after the patch, and is given in the
following table.

===================  =================  =================  =================
Gate                 workload           abort              gaps
===================  =================  =================  =================
User lane            88.79% / 88.73%    76.81% / 76.76%    71.25% / 71.21%
Residual estimator   89.04% / 88.97%    77.69% / 76.97%    47.64% / 47.61%
===================  =================  =================  =================

Power on the gaps and abort runs was measured by sign-off's power check on each
release's final netlist (``--only power -D workload=test=gaps`` and ``test=abort``, with
``-D build=build/yushan_est`` for release 1.0), on the working build whose DEF equals
run 8's. The gates now close five and six cycles earlier at the end of each pass and
the residual estimator's closes after an abort, but these cycles are a few tenths of a
percent of either run, and the 152 hold buffers on the inputs switch with every sample
beat. Both releases read 84.05 mW on the gaps run (84.049 and 84.054 mW) and 84.83 mW on the
abort run (84.834 and 84.833 mW), and 63.1 mW of each is the SRAMs' estimate, so the
change in power is below what this estimate can show.

3. Not checked
==============

- The bench cannot observe a gate enable at the ports, so no bench run catches a
  mutant that changes only when a gate opens or closes, such as survivor 99. Such
  mutants are caught only by the RTL's assertions, which mutant runs do not carry.
- The changed cones are found by random simulation where their structure differs, so a
  missed change is caught only by the equivalence check, which proved the result.
  Against release 1.0's RTL the same check ended undecided (exit 2), not with a
  counterexample.
- The SRAM timing and power views are typical only, so the SRAM paths, the power and
  the IR drop remain estimates, as in release 1.0.
