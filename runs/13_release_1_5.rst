=====================================
Run 13: Release 1.5
=====================================

Release 1.5 is release 1.4 with two repairs of the RTL: the other users of a frame are
taken out of each user's symbol correlations by their codes turned by the phase
difference of the estimates, and the clk reset holds the AXI4-Lite slave in reset from
the edge at which the clk domain takes it. It keeps release 1.4's die, pins, supply
pins, clocks and goals, reads as 0x5945_1511 and is handed to new designs at 1.0625
and at 1.125 GHz. Release 1.5 is commit 0f59409. This record gives the faults and
their repair, the layout runs that closed it, and the release run that rebuilt it
from a clean checkout and signed it off at the release bars. Every power and IR-drop
figure rests on the SRAMs' typical-only Liberty view and the 4 mW estimate of each
SRAM, and is an estimate.

1. The faults
=============

With two users whose carrier offsets differ, the symbol phases moved away from the
truth with the iterations. In lane u, another user v turns by its own phase less u's
estimate, and the removal held v's combine constant over the four symbols, so the
part of v that turns stayed in the correlation. The model's new two-user check (three
flat-channel frames with opposite offsets of 0.004 to 0.006 cycles a symbol and twelve
generator seeds at 40 dB SNR, one and two lanes, one to three iterations) gives, with
the earlier removal (``python3 model/test_model.py --removal constant``)::

    FAIL test_two_users_over_iterations: phase error over iterations 1, 2, 3:
      flat 0.0055, 1 lane(s): 0.0073, 0.0180, 0.0229; ...
      seed 903, 1 lane(s): 0.0129, 0.0287, 0.0408; seed 904, 1 lane(s): 0.0174, 0.0291, 0.0327; ...

and with release 1.5's removal every frame passes: the error grows by no more than
0.0002 cycles from one iteration to the next and is at most 0.0028 cycles after three
iterations at one lane (0.0040 at two), against the specification's 0.005.

Under ``rst_n``, with a write and a read response pending, ``s_axi_bvalid`` and
``s_axi_rvalid`` stayed 1 in the two cycles after ``frame_ready`` fell, while clk_axi
rose at every clk edge. Release 1.5's bench checks every AXI4-Lite ready and valid from
that cycle on. On release 1.4's RTL its ``reset_clk`` run fails::

    ERROR at cycle 25182: AXI port active in the clk reset, 3 cycles after the cycle in which rst_n fell: awready 0 wready 0 arready 0 bvalid 1 rvalid 1
    ERROR at cycle 25183: AXI port active in the clk reset, 4 cycles after the cycle in which rst_n fell: awready 0 wready 0 arready 0 bvalid 1 rvalid 1

and ``reset_both`` fails the same way. With the repair both pass.

2. Layout
=========

The first layout of release 1.5 (commit a4217a3's RTL, release 1.4's settings) kept
+32.9 ps of setup at SS in the layout tool against the goal's 40 ps. The worst path ran
from the tone estimator's channel register into its correlation multiplier through an
OA33x2 that drives 26 loads. On global routes that path had +42.3 ps before the route
stage's hold repair and +26.0 ps after its 2,956 buffers, and no later stage repairs
setup. The tap aim, whose setup floor was then the start's own 32.9 ps, failed every
configuration of a chain by rounding and left the last one tried, so the spread of
the group means went from 15.1 ps to 45.2 ps in its first round and ended at 19.0 ps.

Release 1.5's route stage therefore repairs setup to 35 ps, and again after its hold
repair (``flow/release_1_5.tcl``), and the tap aim puts a chain back as it was where
no configuration keeps the floor. The second layout reads as follows.

======================================================  ==============  ==============
Figure, layout tool                                     First layout    Second layout
======================================================  ==============  ==============
Setup on global routes, after the route stage's repair  +26.0 ps        +55.8 ps
Spread of the group means after the tap aim             19.0 ps         7.3 ps
Worst setup at SS, finished database                    +32.9 ps        +40.0 ps
Worst hold, finished database                           +7.2 ps         +8.3 ps
======================================================  ==============  ==============

The flavour trim takes SLVT cells back to LVT down to the 40 ps floor, which sets the
finished figure. Releases 1.0, 1.3, 1.4 and the grade rebuilt their route stage with
both script changes into identical databases, so their later stages and DEFs stand.

3. The run
==========

A fresh clone of commit 0f59409, with no build folder, an empty HOME, an environment
holding only PATH and a copy of the locked files beside it from the start, was rebuilt
by ``make release_1_5`` at the default 8 threads, started at 14:13:09 (run
``20261225-141309-0f59409``). The routed database stood at 14:22, and the DEF came out
with the working build's MD5, 22d173b29db9edfe8b57e309af6b920f. The views were equal
to the committed ``views/1_5`` byte for byte, and the layout picture to
``doc/images/layout_1_5.png``. CI ran in another clone of the same commit beside it and
passed in 524.8 s.

The sign-off (``signoff run signoff/yushan_est_1_5.toml -j 8 --release``) compared its
figures with the rows that the working build's ``--record`` run wrote at commit
cc286d3 and found them equal::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       10 of 10 items passed, 89 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=7783 synth_cells=57429 die_area_um2=65942 core_area_um2=63723
      cell_area_um2=9931.7 wire_length_um=6.8438e+05 power_mw=62.683 period_ns=0.88888
      setup_slack_ns=0.044912 hold_slack_ns=0.012585 timed_endpoints=52354 ...
    SIGNOFF PASS yushan_est_1_5: 31 passed; not applicable: frozen, antenna, levels

The figures line is folded here. The own checks followed on the same database, and
the run ended by itself at 15:02:57 with these lines::

    sign-off run 20261225-141309-0f59409 at commit 0f594095107a22d61d073c672eca76ee66f93b99
      signoff_1_5    PASS  signoff 0, own checks 0, checkout unchanged
      checkout       PASS  unchanged
    RUN PASS 20261225-141309-0f59409

The other configurations were not signed off in this run. Their databases were
rebuilt in this session from commit 914698d and again after the script changes, each
with its recorded MD5.

4. Release 1.5
==============

The figures of the run against release 1.4's (run 12) are given in the following
table. Own marks the project's own checks.

===========================================================  ==============  ==============
Figure                                                       Release 1.4     Release 1.5
===========================================================  ==============  ==============
Worst setup at SS / TT / FF, ps                              +42.7 / +169.9  +44.9 / +177.9
                                                             / +236.9        / +245.1
Worst hold at FF / SS / TT, ps                               +12.5 / +31.7   +12.6 / +31.7
                                                             / +20.5         / +19.2
Shift mode setup / hold, ps                                  +2,340.0 /      +2,276.3 /
                                                             +12.5           +12.6
Power on the workload, mW                                    62.45           62.68
IR drop                                                      1.25%           0.88%
Cells at synthesis                                           54,185          57,429
Scan flip-flops                                              10,433          11,326
Hold buffers (own)                                           3,237           3,639
Spread of the group means, SS / FF, ps (own)                 8.3 / 7.1       6.7 / 7.3
Insertion delay clk / clk_axi, ps (own)                      224.3 / 216.5   224.0 / 215.8
SLVT share (own)                                             8.0%            8.2%
Per-stage slack, setup / hold, ps (own)                      +40.1 / +14.1   +40.1 / +13.5
===========================================================  ==============  ==============

The five worst setup paths at SS (``make r15_worst_paths``) run within the update
unit's CORDIC (+44.9), from image compensation into the lane's rotation multiplier
(+45.1), from the CORDIC into the slope registers (+45.4), from the sequencer's frame
start into the removal's phase difference (+45.5) and within the rotation multiplier
(+45.6).

The mutant draw leaves seven survivors (18, 27, 28, 93, 100, 101 and 102), within the
bars, which are listed in the known limits with their changes. Mutant 18, the lost
reset of the removal's divide counter, is new and changes only the update gate's
enable after a reset taken during a divide.

5. Not run
==========

The power tables (gate-level power by unit and group) were not run for release 1.5.
Its power on the idle-heavy and four-user cases comes from sign-off's power check run
on those cases on the working build (59.0 and 61.3 mW). The release 1.0 proof of the
update unit's first-pass register (``make formal``) was not rerun on release 1.5's
update unit.
