=====================================
Run 14: Release 1.6
=====================================

Release 1.6 is release 1.5 with every pass of a frame of two to four users 7,783 cycles
long again, where release 1.5 took 38 cycles more for each further user. It keeps
release 1.5's function, removal, die, pins, supply pins, clocks and goals, reads as
0x5945_1611 and is handed to new designs at 1.0625 and at 1.125 GHz. Release 1.6 is
commit 728cad6. This record gives the cause and the repair, the layouts that closed
it, and the release run that rebuilt it from a clean checkout and signed it off at
the release bars. Every power and IR-drop figure rests on the SRAMs' typical-only
Liberty view and the 4 mW estimate of each SRAM, and is an estimate.

1. The cause
============

Release 1.5's update unit ran the removal of the other users ahead of the angles, 38
cycles for each further user, and the sequencer started the next pass only on the
update's done. With the one lane that pass serves another user, whose phases the
removal does not change. The bench's new ``pass_time`` test (gaps case, one iteration,
est_ready high) on release 1.5's RTL::

    frame 0: 1 users, 1 iterations, 7803 cycles from the last sample beat to the first estimate
    frame 1: 2 users, 1 iterations, 15662 cycles from the last sample beat to the first estimate
    frame 2: 3 users, 1 iterations, 23597 cycles from the last sample beat to the first estimate
    FIGURE pass_cycles_users2 7859
    ERROR at cycle 65610: 2 users: 15662 cycles to the first estimate against 7803 with one user, 7859 more, expected 7783 (7783 per further user)
    FIGURE pass_cycles_users3 7897
    BENCH FAIL

2. The repair and its layouts
=============================

The update now releases the next pass, and after the last pass the read-out, once
the image coefficients are stored where that pass serves other users, and its removal
and angles run on. Three layouts of the working build were made, each from synthesis
at 8 threads, and judged by the own checks before the whole sign-off.

==========================  ==============  ==============  ====================================
Version                     Hold buffers    Group spread    Outcome
==========================  ==============  ==============  ====================================
Sums copied into the        4,104           within 10 ps    Hold buffer check failed (limit
update unit                                                 3,997): 442 buffers between gated
                                                            groups, against release 1.5's 150
Two banks as an unpacked    not measured    11.0 ps at the  Tree stage stopped; with its stop
array                                       tree stage      widened the layout routed, but
                                                            sign-off's mutant prover could not
                                                            model the array (23 of 30 caught)
Two banks as named          3,600           9.0 / 8.4 ps    Every own check and SIGNOFF PASS
register sets
==========================  ==============  ==============  ====================================

Each copied bit was a register-to-register path between the tone estimator's group
and the copy's, and at FF the copy's clock arrived up to 28 ps after the sums' (a hold
path at +18.1 ps with its buffer of 12.3 ps), so the layout buffered almost every
one. The banks need no copy: a pass accumulates into one bank while the update unit
reads the other. The tree stage's stop at 11.0 ps came on the array version's
netlist, and the widened stop was taken back once the final version's tree stage left
3.4 ps at SS and 6.2 ps at FF. Its routed tap aim took the worst spread from 17.5 ps
to 9.0 ps in two rounds, and its DEF came out the same with the stop as it was.

A bench check of the clock gates while idle, which caught three survivors of the
first draw in simulation, was refused by sign-off's design check because it reached inside the
design, and was taken out. The AXI4-Lite monitor's check that read data moves only
with a new response stayed.

3. The run
==========

A fresh clone of commit 728cad6, with no build folder, an empty HOME, an environment
holding only PATH and a copy of the locked files beside it from the start, was rebuilt
by ``make release_1_6`` at the default 8 threads, started at 18:23:42 (run
``20261225-182342-728cad6``). The routed database stood at 18:31:52, and the DEF came
out with the working build's MD5, 19cc5538f0944be0af3669598c31525f. The views were
equal to the committed ``views/1_6`` byte for byte, and the layout picture to
``doc/images/layout_1_6.png``. CI ran in another clone of the same commit beside it
and passed in 402.0 s, and ``make release_machinery_test`` passed in a third.

The sign-off (``signoff run signoff/yushan_est_1_6.toml -j 8 --release``) compared its
figures with the rows that the working build's ``--record`` run wrote at commit
e0b8505 and found them equal::

    PASS  mutants      2 of 2 items passed, 1527 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 89 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=7783 synth_cells=58045 die_area_um2=65942 core_area_um2=63723
      cell_area_um2=10066 wire_length_um=7.0702e+05 power_mw=62.857 period_ns=0.88888
      setup_slack_ns=0.043744 hold_slack_ns=0.0128 timed_endpoints=53668 ...
    SIGNOFF PASS yushan_est_1_6: 31 passed; not applicable: frozen, antenna, levels

The figures line is folded here. The own checks followed on the same database (among
them ``HOLD BUFFERS PASS: 3600 buffers, limit 3997``, both group checks at 9.0 and 8.4
ps, and the pass-time test at 7,783 cycles a further user), and the run ended by
itself at 19:00:19 with these lines::

    sign-off run 20261225-182342-728cad6 at commit 728cad684f54c2a1466d1daed759ba5187b0e459
      signoff_1_6    PASS  signoff 0, own checks 0, checkout unchanged
      checkout       PASS  unchanged
    RUN PASS 20261225-182342-728cad6

4. Release 1.6
==============

The figures of the run against release 1.5's (run 13) are given in the following
table. Own marks the project's own checks.

===========================================================  ==============  ==============
Figure                                                       Release 1.5     Release 1.6
===========================================================  ==============  ==============
Worst setup at SS / TT / FF, ps                              +44.9 / +177.9  +43.7 / +174.7
                                                             / +245.1        / +237.4
Worst hold at FF / SS / TT, ps                               +12.6 / +31.7   +12.8 / +29.3
                                                             / +19.2         / +19.8
Shift mode setup / hold, ps                                  +2,276.3 /      +2,350.4 /
                                                             +12.6           +12.8
Power on the workload, mW                                    62.68           62.86
Power on the gaps and users4 cases, mW                       59.0 / 61.3     59.0 / 61.7
IR drop                                                      0.88%           0.89%
Cells at synthesis                                           57,429          58,045
Scan flip-flops                                              11,326          11,629
Hold buffers (own)                                           3,639           3,600
Spread of the group means, SS / FF, ps (own)                 6.7 / 7.3       9.0 / 8.4
Insertion delay clk / clk_axi, ps (own)                      224.0 / 215.8   227.7 / 214.7
SLVT share (own)                                             8.2%            9.3%
Per-stage slack, setup / hold, ps (own)                      +40.1 / +13.5   +40.0 / +13.8
First estimate, two / three users, one iteration, cycles     15,662 /        15,586 /
                                                             23,597          23,369
===========================================================  ==============  ==============

The gaps and users4 powers come from sign-off's power check run on those cases
(``signoff run signoff/yushan_est_1_6.toml --only power -D workload=test=gaps``, and
``test=users4``) on the working build. The workload's power is 0.01 mW under the goal
of 62.87 mW.

5. Not done
===========

No configuration other than release 1.6 was signed off in this run. Lane counts of 2
and 3 were run in the bench on copies of the RTL only (known limits, section 4.10).
The power tables and ``make formal`` were not run for release 1.6.
