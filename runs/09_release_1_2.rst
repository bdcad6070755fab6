=================================
Run 9: Release 1.2, metal only
=================================

Release 1.2 is commit 430a52b. A fresh clone of it, with an empty build folder and an
empty HOME, was rebuilt and signed off by ``make release`` at the default 8 threads. The
run started at 18:10 and ended at 20:05 (114 min 46 s), and make ended with exit 0.
It rebuilt release 1.0 from synthesis to GDS and its views and signed it off, ran
release 1.1's ECO on it and signed that off, then took release 1.1's routed database as
release 1.2's base, applied the three patches of ``eco/`` to a copy of the RTL and
bench, synthesized that copy, ran the metal-only stage, built the GDS and views of
release 1.2 and signed them off, each release at the release bars and followed by the
own checks on its database. The checkout was clean afterwards. The three sign-offs
ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est: 30 passed; not applicable: lock, frozen, antenna, levels

    ECO base: build/yushan_est/9_final.def equals release 1.0's routed DEF
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_eco: 32 passed; not applicable: antenna, levels

    Release 1.2 base: build/yushan_est_eco/13_final.def equals release 1.1's routed DEF
    PASS  frozen       10 of 10 items passed, 351 s
    PASS  mutants      2 of 2 items passed, 2007 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 193 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS yushan_est_1_2: 32 passed; not applicable: antenna, levels
    pass supply: 124312 statements equal (VDD 62105, VSS 62207), connections equal
    pass rerouted: 11 nets changed, all 11 touched by the stage

Release 1.0's routed DEF had run 7's MD5 (5975aed0ca15a5737e50e62730b96e8f), release
1.1's had run 8's (c8c6bbb5819597e3ff5e655795aa5117), and release 1.2's final DEF (MD5
fe9b9ff0adcc20f3abffb15b8a6524bf) equals that of the run in the working build that wrote
release 1.2's rows of runs/signoff.csv with ``--record``. The copy of the locked files
that the lock check reads was put beside the clone only after release 1.0's sign-off had
started, so that sign-off found no lock to compare (not applicable), while those of
releases 1.1 and 1.2 compared it and passed. ``signoff lock`` run in the clone
afterwards gave LOCK PASS (0 of 31 locked files missing or changed).

1. The metal-only stage
=======================

The stage reads the netlist of its copy of release 1.1's database, spares included, and
the syntheses of the RTL before and after the patch. Of 14,606 endpoints, three changed:
the D inputs of ``s_axi_rdata[8]``, ``[9]`` and ``[12]``. Each register loads its read
data through an AO32 whose other term holds the register, and the stage found, one level
before D, the input where the read data ORed with the offset-0x000 decode (bits 9 and
12) or ANDed with its complement (bit 8) gives the new function. The decode
(``_021715_``) and its complement (``_021716_``) were both found in the routed netlist
among the nets whose cones hold only the read address register's twelve bits, so no
decode was rebuilt and one group served. The plan was checked by simulation on 4,096
random states before the database was touched, and the equivalence check then proved
the final netlist. The stage report gave::

    Connections changed      14 (3 spare outputs, 8 spare inputs, 3 read-data gate inputs)
    Spares used              spare_axi0_nor2_0   NOR2   bit 8, read data and not decode
                             spare_axi0_nand2_0  NAND2  bit 12, read data or decode
                             spare_axi0_ao22_0   AO22   bit 9, read data or decode
    Spares left              axi0 10 of 13, every other group 13 of 13
    Cells changed            0 (master, place and orientation of all 974,283 kept)
    Held nets                66,100, as 1,213,190 special shapes
    Nets rerouted            11, clock nets 0
    Router violations        0 in the scratch session, 0 in the spliced layout

The eleven nets are the three new read-data nets, the decode and its complement and
the complements of bits 8 and 12's read data (each gained a spare input), bit 9's read
data (moved from the AO32 to the spare), the old read data of bits 8 and 12 (lost their
only load) and the group's tie net (lost eight inputs). The scratch session routed them
on M2 to M6 (242 um, 193 vias) and no wire reached M7 or above. Sign-off's frozen check
passed on the base layers, placement, pins, pin order, outline, clock tree and the layers
V7, M8, V8 and M9, with no cell added, removed, resized or moved and 11 nets rerouted,
which the goal holds to the stage's list. The own comparison found the same 11 nets, all
on the list, and the supply wiring (124,312 statements of VDD and VSS) equal to release
1.1's.

2. Before and after
===================

The figures of run 8 (release 1.1) and run 9 (release 1.2) are given in the following
table. Slack is in ps, and the own checks are marked (own).

==========================================  ======================  ======================
Figure                                      Run 8 (fdc9187)         Run 9 (430a52b)
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS, release   SIGNOFF PASS, release
ID register, VERSION                        0x01                    0x12
Hold, SS / TT / FF, both modes              +27.7 / +17.8 / +12.5   +27.7 / +17.8 / +12.5
Setup, func, SS / TT / FF                   +33.2/+206.7/+273.8     +33.2/+207.3/+273.8
Setup, shift, SS                            +2,304.5                +2,304.5
Power, workload                             87.57 mW                87.57 mW
Cells at synthesis (files.synth)            52,802                  52,574
Cells placed                                59,791                  59,791
Cells added / removed / resized / moved     362 / 19 / 0 / 0        0 / 0 / 0 / 0
Nets rerouted (frozen check)                384                     11
Spares left                                 182                     179
Utilization, sign-off / own                 54.1% / 53.8%           54.1% / 53.8%
SLVT share (own)                            13.0% (7,799)           13.0% (7,799)
Static IR drop                              1.245% (8.717 mV)       1.245% (8.717 mV)
clk insertion max / mean / skew (own)       221.8 / 200.7 / 35.1    221.8 / 200.7 / 35.1
clk_axi insertion max / mean / skew (own)   208.2 / 205.0 / 7.0     208.2 / 205.0 / 7.0
Per-stage slack, worst setup / hold (own)   +33.1 (13) / +13.8 (2)  +33.1 (13) / +13.8 (2)
Wire length                                 633,384 um              633,530 um
Vias                                        603,881                 603,955
Wire capacitance                            96.80 pF                96.83 pF
Mutants, all / control                      28 of 30 / 16 of 20     28 of 30 / 16 of 20
==========================================  ======================  ======================

The synthesis count is that of each release's own RTL, which sign-off's equiv check
reads. Release 1.2's layout keeps release 1.1's cells.

The changed read path is timed by ``make hold_tables`` on each release's routed
database with the parasitics of its sign-off run, one session a corner, in the
functional mode. Its setup and hold slack, with the worst of the block, are given in
the following table (release 1.1 / release 1.2).

======  ==================  ==================  ==================  ===================
Corner  s_axi_rdata[8]      s_axi_rdata[9]      s_axi_rdata[12]     Block
======  ==================  ==================  ==================  ===================
SS      +565.0 / +517.6     +550.7 / +453.1     +520.4 / +459.3     +32.7 / +32.7
        hold +118.8/+119.5  hold +125.8/+137.7  hold +142.5/+142.5  hold +27.7 / +27.7
TT      +670.6 / +638.3     +662.9 / +593.3     +640.9 / +598.9     +206.7 / +206.7
        hold +80.9 / +81.5  hold +85.8 / +94.0  hold +97.2 / +97.2  hold +17.8 / +17.8
FF      +728.3 / +704.9     +724.0 / +671.5     +706.7 / +676.3     +274.3 / +274.3
        hold +55.1 / +55.5  hold +58.5 / +64.5  hold +65.2 / +66.7  hold +8.0 / +8.0
======  ==================  ==================  ==================  ===================

Each read-data path lost 23 to 98 ps of its 450 ps and more of setup slack at SS to the
spare cell and the wire to the group, 20 um away, and gained up to 12 ps of hold. The
block's worst figures did not move. The table's block hold at FF (+8.0) is the AXI4-Lite
inputs', which it reads about 14 ps below sign-off's +12.5.

Hold by start point, from the same target, is given in the following table at FF, where
func and shift read the same.

=============  ==============  ==============
Start point    Run 8, FF       Run 9, FF
=============  ==============  ==============
scan_in        +16.4           +16.4
sample_*       +16.4           +16.4
frame_*        +23.2           +23.2
s_axi_*        +8.0            +8.0
est_ready      +17.0           +17.0
internal       +12.5           +12.5
=============  ==============  ==============

At SS the table reads every input class but ``s_axi_*`` 1.8 ps lower in release 1.2
(``scan_in`` +36.2 against +38.0). The port delays refer to the register clock pin
whose arrival lies nearest the mean, and with arrivals that moved by under a
femtosecond another register, 1.76 ps earlier, became that reference. Sign-off's hold
figures at SS are equal in both releases.

The views of release 1.2 have the same 536 LEF PIN sections and obstructions as release
1.1's, and ``make r12_read_views`` passed on them. Their Liberty values moved by at most
0.43 ps, except the clock-to-output of ``s_axi_rdata[9]`` (12.3 ps later at SS, 8.2 at
TT, 6.0 at FF) and of ``s_axi_rdata[8]`` (1.0 ps at SS). The new wires run beside those
registers' output nets and add 1.2 fF to the QN net of ``s_axi_rdata[9]`` and 1.3 fF to
its buffered copy.

3. Not checked
==============

- Releases 1.0 and 1.1 read the same ID, so no bench or register read tells them
  apart.
- The decode and the edit points are found by random simulation. A wrong plan would be
  caught by the plan's own simulation check and then by the equivalence check, which
  proved the result.
- The SRAM timing and power views are typical only, so the SRAM paths, the power and
  the IR drop remain estimates, as in the earlier releases.
