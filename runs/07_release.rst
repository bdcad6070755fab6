=========================
Run 7: Release 1.0
=========================

Release 1.0 is commit ed87cb3. A fresh clone of it, with an empty build
folder and an empty HOME, was rebuilt and signed off by the one command
``make release``, at the default 8 threads. The run started at 04:41 and ended at
05:13 (31 min 25 s): synthesis to GDS and the views in about 2 minutes, the sign-off at
the release bars (``signoff run signoff/yushan_est.toml --release``), then the own
checks, the views read-back, the worst-path table and the congestion picture on the
same database. The make command ended with exit 0. The sign-off ended::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 1624 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 41 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est: 31 passed; not applicable: frozen, antenna, levels

Frozen is not applicable because the configuration freezes no database, antenna
because the kit has no antenna rules, and levels because the block holds no hardened
partition.

1. Same layout as run 6
=======================

The routed DEF is byte for byte run 6's (MD5 5975aed0ca15a5737e50e62730b96e8f), and
the five views built by the run equal the committed ones byte for byte, which the
``rebuilt`` check confirmed. The GDS files differ only in the date fields of the
library and its 185 cell headers. The record check compared the run's figures with
runs/signoff.csv, written by run 6, and found all 16 within 2%. The run's figures
equal that file's, so the file stands as renewed from this run.

2. Own checks
=============

The own checks gave these lines.

::

    pass  outline                die 292.14 x 225.72 um, core 287.82 x 221.40 um
    pass  utilization            53.2% of the core after placement, at most 56%
    pass  scan chains            8 chains of 1303 1303 1303 1303 1303 1303 1303 1303
    pass stage_slack: every stage met          (worst setup +33.1 ps at edge 13, hold +13.8 ps at edge 2)
    pass slvt_share: 13.1% of cells are SLVT, limit 28%
    SCAN PASS                                  (512 bits through every chain, 0 mismatches)
    clk          10175     186.6     200.6     221.8      35.2   pass (limits 350, 80)
    clk_axi        252     201.2     205.0     208.2       7.0   pass (limits 420, 80)
    clk_axi mean +4.3 ps from clk's   pass (limit 30)
    BENCH PASS                                 (four-state run)

The committed views were read back into the timer as a parent reads them: the LEF
with the kit's technology LEF, each Liberty file in a session of its own at its
corner, and the SDC against the routed netlist. The read-back compared pins and
directions with the RTL top and the interface, the pin edges, the supply pins, each
corner's operating point and the arcs at every corner::

    pass  pin sides              534 pins against the interface's edges
    pass  slow arcs              734 arcs, 0 unlike the slow corner's
    pass  typical arcs           734 arcs, 0 unlike the slow corner's
    pass  fast arcs              734 arcs, 0 unlike the slow corner's
    VIEWS PASS: 15 checks, 534 ports at 3 corners

The worst-path table and the congestion figures came out as in run 6, whose record
gives them.

3. Figures
==========

The main figures of runs 4, 6 and 7 are given in the following table. Slack is in ps.

================================  ===================  ===================  ===================
Figure                            Run 4 (5b92e21)      Run 6 (0722749)      Run 7 (ed87cb3)
================================  ===================  ===================  ===================
Verdict                           SIGNOFF PASS         faults failed        SIGNOFF PASS, release
Setup, func, SS                   +36.8                +33.2                +33.2
Hold, func, FF                    +11.2                +1.9                 +1.9
Setup, shift, SS                  +2,300.9             +2,304.5             +2,304.5
Cells at synthesis                52,712               52,469               52,469
Placed cells, utilization         59,859, 54.1%        59,448, 54.1%        59,448, 54.1%
Power on the workload             87.8 mW              87.6 mW              87.6 mW
IR drop, bump model               1.25%                1.25%                1.25%
Insertion clk / clk_axi           218.7 / 210.3 ps     221.8 / 208.2 ps     221.8 / 208.2 ps
Skew clk / clk_axi                25.5 / 14.8 ps       35.2 / 7.0 ps        35.2 / 7.0 ps
SLVT share                        16.5%                13.1%                13.1%
Mutants caught, all / control     28 / 30, 15 / 20     28 / 30, 16 / 20     28 / 30, 16 / 20
Coverage, lines / branches        99.4% / 98.2%        99.6% / 98.5%        99.6% / 98.5%
Faults caught                     none declared        6 of 7               8 of 8
================================  ===================  ===================  ===================

4. After the release commit
===========================

A ninth fault, the die widened by one site, was declared after the release commit.
``signoff run ... --only faults`` on run 6's database, the same layout, caught 9 of 9.
The commits after ed87cb3 change only this fault, the run records, the README and the
tools' notes.
