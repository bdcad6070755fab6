=====================================
Yushan-EST Release Notes
=====================================

1. Implementations
==================

Yushan-EST is one design built as eight implementations, all on the same die with the
same pins and supply pins. Releases 1.0, 1.1 and 1.2 run at 1.0625 GHz, the 1.125 GHz
grade, release 1.3 and release 1.4 at 1.125 GHz, and releases 1.5 and 1.6, closed at
1.125 GHz, at either clock. Releases are named by commit. Each implementation has its own sign-off configuration, build folder and
views, as the following table gives, with the release run that rebuilt it from a
clean checkout.

===========  ==========  ===========  ===============  =====================  ===========  ==========
Release      Commit      Run          Configuration    Build folder           ID read      Views
===========  ==========  ===========  ===============  =====================  ===========  ==========
1.0          ed87cb3     7            yushan_est       build/yushan_est       0x5945_0101  views
1.1          fdc9187     8            yushan_est_eco   build/yushan_est_eco   0x5945_0101  views/eco
1.2          430a52b     9            yushan_est_1_2   build/yushan_est_1_2   0x5945_1201  views/1_2
Grade        9305203     10           yushan_est_1125  build/yushan_est_1125  0x5945_1211  views/1125
1.3          44e9f18     11           yushan_est_1_3   build/yushan_est_1_3   0x5945_1311  views/1_3
1.4          a63d264     12           yushan_est_1_4   build/yushan_est_1_4   0x5945_1411  views/1_4
1.5          0f59409     13           yushan_est_1_5   build/yushan_est_1_5   0x5945_1511  views/1_5
1.6          78806ad     15           yushan_est_1_6   build/yushan_est_1_6   0x5945_1611  views/1_6
===========  ==========  ===========  ===============  =====================  ===========  ==========

The integrator's notes are section 7 of the interface. The specification gives
release 1.1 in section 8, release 1.2 in section 9, the grade in section 10 and
release 1.3 in section 11, release 1.5's removal in sections 3.7 and 5 and release 1.6
in sections 5 and 14. Each figure below is given with the run that made it, and every
power and IR-drop figure is an estimate, because it rests on the SRAMs' typical-only
Liberty view and the 4 mW estimate of each SRAM.

2. Release 1.1
==============

Release 1.1 is an ECO on release 1.0's routed database. It closes its clock gates
after an abort and as soon as a lane's pipeline has drained, keeps at least 10 ps of
hold on the scan and sample inputs and holds 182 spare cells. Its own checks are the
``eco_*`` targets, and ``make release`` builds it on release 1.0's routed database.

3. Release 1.2
==============

3.1 Change
----------

Release 1.2 changes the ID register's VERSION field from 0x01 to 0x12 in the metal
layers alone, as a block owner does once the base layers are made. It uses three of
release 1.1's spare cells, and every cell, the fill, the supply wiring and the layers
V7 to M9 stay as in release 1.1.

The RTL, bench, cases and scripts of releases 1.0 and 1.1 stay as they are, so that
make still rebuilds both databases byte for byte. ``make r12_base`` takes release 1.1's
routed database as the base only when its DEF has run 8's MD5. The RTL and bench
change (``eco/release_1_2.patch``) is applied after release 1.1's patches to a copy
under ``build/yushan_est_1_2``, whose synthesis is the reference of sign-off's equiv
check.

The metal-only stage (``make r12_metal``) finds the three changed read-data registers
and the offset-0x000 decode by query and simulation on the netlist of a copy of the
database. It rewires three spare cells of the group beside the AXI4-Lite registers,
routes the 11 touched nets in a scratch session with every other net held as special
wiring, and splices their wiring into the patched DEF. Its report,
``build/yushan_est_1_2/reports/14_metal.rpt``, lists each connection changed, the spares
used and left, and the nets rerouted.

3.2 Sign-off configuration
--------------------------

Release 1.2 has its own sign-off configuration (``signoff/yushan_est_1_2.toml``) with
the locked limits and a frozen table of the base layers, placement, pins, pin order,
outline, clock tree and the layers V7, M8, V8 and M9. It adds release 1.1's goals on
hold and setup, a goal of at most 11 rerouted nets, its own faults and its own views.
Its own checks are the ``r12_*`` targets.

3.3 Closed
----------

The ID register tells release 1.2 from the earlier releases, and the spare cells have
carried a change. The supply wiring on the layers that signals share is compared with
the base, and the floorplan and scan target check leaves fill out of the cell area.

3.4 Layout
----------

The routed layout of release 1.2 in run 9 is shown in the following figure.

.. figure:: images/layout.png
   :width: 60%

   Routed layout of release 1.2, run 9

4. The 1.125 GHz grade
======================

4.1 Build
---------

The grade is synthesized, placed, clocked and routed afresh at 888.88 ps, reads GRADE 1
in bits 7 to 4 of the ID register, and builds in what release 1.1 added by ECO. It is
built by release 1.0's scripts from release 1.2's RTL with one more patch
(``eco/grade_1125.patch``, the GRADE field), at the grade's own constraints in
``constraints/1125/``, in ``build/yushan_est_1125``. Synthesis and the layout stages take
their constraints from the environment, release 1.0's by default, so no grade file is
an input of the releases' stages. The ``func`` and ``shift`` modes are in one file per
implementation (``signoff/yushan_est.modes.toml``, ``signoff/yushan_est_1125.modes.toml``).

The grade places every signal pin from release 1.2's abstract and creates release
1.1's spare groups after global placement where each unit's registers are densest. It
repairs hold on the routed database with release 1.1's hold stage, and its clock tree
stage stops if the clk and clk_axi means lie more than 30 ps apart. Synthesis at
888.88 ps closed setup at the first attempt, so no RTL change for timing was made. Its
own checks are the ``grade_*`` targets.

4.2 Closed
----------

The grade is a 1.125 GHz implementation that a parent takes in place of release 1.2,
with an ID that tells it from release 1.2. The constraints and modes stand by
implementation, the SRAM power is stated as sign-off counts it, and the release run
passed the lock item for every configuration.

4.3 Layout
----------

The routed layout of the grade in run 10 is shown in the following figure.

.. figure:: images/layout_1125.png
   :width: 60%

   Routed layout of the 1.125 GHz grade, run 10

5. Release 1.3
==============

5.1 Change
----------

Release 1.3 clocks each SRAM through a clock gate of its own that passes only the edges
at which the SRAM is enabled, since the SRAM's Liberty view charges its clock-pin energy
on every edge. It also gives image compensation, the update unit and the estimate
stream their own clock gates. It has the grade's function, timing views' clocks and
budgets, and draws about a third less power.

Release 1.3 is built like the grade from release 1.2's RTL with the grade's patch and
one more (``eco/release_1_3.patch``), at the grade's constraints, in
``build/yushan_est_1_3``. It takes the grade's floorplan, grid, pin, scan and spare
scripts and its own settings (``flow/release_1_3.tcl``). The SRAM gates and unit gates
are in the RTL, and the clock tree stage hangs each SRAM gate on the ungated tree about
50 ps ahead of the register mean (``flow/sram_gates.tcl``).

5.2 Sign-off configuration and own checks
-----------------------------------------

The sign-off configuration ``signoff/yushan_est_1_3.toml`` includes the grade's locked
limits, constraints and modes, names release 1.3's SRAM model, and adds the goals of at
most 81.9 mW and at most 67.8 mW on the workload. The power tables (``make
power_units``, ``make r13_power``) give power by group and by unit from a gate-level
run of the bench. The power check holds release 1.3 to 20% below the grade on the
idle-heavy case and each SRAM's clock pin to its enabled share.

The own checks are the ``r13_*`` targets. Among them, ``r13_sram_gates`` fails when a
macro clock pin of the routed database is not driven by its own gate, ``r13_lef``
compares release 1.3's LEF with the grade's, and ``r13_duty`` gives each SRAM's enabled
cycles on the workload and the idle-heavy case.

5.3 Power
---------

Release 1.3's gated SRAM clocks take 3.04 mW in all on the workload, where the grade's
take 27.24 mW (run 11). On the workload release 1.3 draws about 31% less than the grade
(62.9 against 91.0 mW at sign-off), and on the idle-heavy case 33% less (own).

5.4 Closed
----------

Release 1.3 closed the power saving above with the grade's function, clocks, die and
pins. The bench model keeps a late use of read data visible behind a gated SRAM, and
the grade's and release 1.3's spare checks read release 1.1's own table. CI came back
under its 20-minute aim, and one release run covered all five configurations with at
most two sign-offs side by side.

5.5 Release run
---------------

Release 1.3 is commit 44e9f18, with the fault mended in 302c0ed. Its release run
(run 11) rebuilt all five configurations from one clean checkout with the locked files
beside it, in one ``make release``: releases 1.0, 1.1 and 1.2 and the grade with run
7's, run 8's, run 9's and run 10's DEF MD5s, and release 1.3. Releases 1.0, 1.1 and 1.2
and the grade ended in SIGNOFF PASS at the release bars, lock passing.

Release 1.3's sign-off in that make failed on one fault whose command failed without
the fault too. Commit 302c0ed mends the fault alone, and ``make release_1_3`` in the
same clone then signed release 1.3 off on the same database (SIGNOFF PASS at the
release bars, 31 passed, every own check passing). Release 1.2's own checks passed.
The ``make release`` exited 0, but only because ``make release_1_3``, run beside it in
the same clone, removed the failure mark of release 1.3's first sign-off before the
first make tested it. That exit status therefore does not stand for the first
sign-off.

The commits after 44e9f18 change no build input. They correct the power tables' SRAM
columns (the checks' inputs are unchanged), and add the layout picture, the run
record, the README and notes. At release 1.3 ``signoff/pending`` held no rows, and there
was no ``tb/pending``.

CI (``bash .ci/run``) passed from a clean clone of 7c398ca with an empty HOME in
15 min 58 s, with nothing beside it but one single-threaded gate-level simulation.

5.6 Layout
----------

The routed layout of release 1.3 in run 11 is shown in the following figure.

.. figure:: images/layout_1_3.png
   :width: 60%

   Routed layout of release 1.3, run 11

6. Release 1.4
==============

6.1 Cause
---------

Release 1.4 is release 1.3 built again to recover the setup margin and the hold
buffers that release 1.3 lost against the grade (+31.2 against +50.3 ps at SS, 4,449
against 3,584 hold buffers). Release 1.3's group means on its routed database showed
the gated groups early, not late (image compensation 13.4 ps before the ungated
registers at SS), so its setup loss lies mostly in a longer data path, and its extra
hold buffers on scan links between clock groups and on clk_axi-to-clk paths
(specification section 12.1). The RTL, the gates and the function stay as in release
1.3.

6.2 Change
----------

Release 1.4 is built like release 1.3 from release 1.2's RTL with the grade's patch,
release 1.3's patch and one more (``eco/release_1_4.patch``), which sets VERSION 0x14
with GRADE 1. It is synthesized, placed, clocked and routed afresh at 888.88 ps with
the grade's constraints and modes, on release 1.3's die, macro places, pins and
supply pins, by the same scripts, in ``build/yushan_est_1_4``. Its configuration
``signoff/yushan_est_1_4.toml`` includes the grade's locked limits. No release 1.4 file
is an input of the earlier releases' stages, and the shared scripts that changed
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/scan_stitch.tcl``) switch their new
steps on from release 1.4's settings alone. Releases 1.0, 1.1, 1.2, the grade and
1.3 were rebuilt after each of these changes with their recorded DEF MD5s.

The changes are those of specification section 12. The tree stage taps each
outermost unit gate from the ungated tree so that its group's mean lands on the
ungated registers' mean, aims the SRAM taps at a 45 ps lead at FF, and stops when the
group means spread over 10 ps at SS or FF. The scan chains walk one clock group after
another. Hold repair may take the LVT HB delay cells. The repairs aim at more setup
margin, and after the routed hold repair SLVT cells go back to LVT where every path
through them keeps 40 ps at SS.

Two stages on the routed database follow the route stage. The first aims the unit
gate taps again on extracted wires, resizing each tap chain and rerouting the changed
nets, because routing had moved the update unit's group about 9 ps earlier than the
tree stage's placement estimate. The second removes the repair buffers whose paths
keep the hold ECO's targets plus 2 ps without them, in both modes at every corner,
and release 1.1's hold ECO then buffers the endpoints left under target.

6.3 Sign-off configuration and own checks
-----------------------------------------

The configuration keeps the freed margin as goals: setup of at least +40 ps at SS,
hold of at least 10 ps at FF and at most release 1.3's 62.87 mW on the workload. The
own checks are the ``r14_*`` targets. Among them, ``r14_groups`` lists each gated
group's mean and the ungated registers' mean at SS and at FF on the routed database,
with each SRAM's lead over the groups that write it, and fails when the spread of the
group means, ungated included, exceeds 10 ps at either corner. ``r14_hold_buffers``
counts the hold buffers by cause and fails above the grade's 3,584, and ``r14_lef``
compares release 1.4's LEF with release 1.3's. The power tables give release 1.3's and
release 1.4's power by group and by unit on the workload, the idle-heavy case and the
four-user case (``users4``), which enables all four channel SRAMs on every pass.

6.4 Clock groups and hold buffers
---------------------------------

Release 1.4's clock groups and hold buffers on the working build at commit 165a71a
(own checks ``r14_groups`` and ``r14_hold_buffers`` on the database that the sign-off
below read) are given in the following table, against the build at commit d201ad8,
which had no stage on the routed database other than the flavour trim.

=============================================================  ==============  ==============
Figure                                                         d201ad8         165a71a
=============================================================  ==============  ==============
Ungated clk registers' mean, SS / FF                           211.1 / 139.0   210.5 / 138.5
Spread of the group means, ungated included, SS / FF (own)     7.1 / 14.9      8.3 / 7.1
Update unit's group against the ungated registers, SS / FF     +5.1 / -8.4     +8.3 / -1.6
Least SRAM lead over the groups that write it, FF (own)        37.0            38.5
Hold buffers on scan links / inputs / ungated-to-gated (own)   2,471/599/113   2,409/553/96
Hold buffers in all (own)                                      3,662           3,237
Worst setup at SS                                              +43.3           +42.7
=============================================================  ==============  ==============

All figures are in ps except the buffer counts. The tree stage ends with the group
means spread over 6.3 ps at SS and 9.4 ps at FF on placement parasitics, and routing
moved the update unit's group about 9 ps earlier at both corners (18.9 ps of spread at
FF as routed). The tap aim on the routed database took one round: the update unit's
delay and tap buffers became SLVT x4, the user lane's and the residual estimator's
taps went from x12f to x6f, the other taps stayed, four nets were rerouted, and the spread fell to 8.3 ps at SS and 7.2 ps at FF with 41.8 ps of setup
in the layout tool. The surplus stage then removed 423 of 3,485 repair buffers (406 of
them HB1xp67) and rerouted 428 nets, which left 18 endpoint checks under target, and
the hold ECO buffered 4 endpoints besides its 138 buffers behind the inputs. Both
stages rebuild with the same DEFs at 8 threads (all six of 8_aim to 9_final, 9_final
MD5 2099bd49b35a981773591201d45062e8). The five worst setup paths at SS run from the
user lane into the tone estimator, from image compensation into the residual
estimator's multiplier and within the update unit's CORDIC (+42.7 to +44.0 ps).

6.5 Release run
---------------

Run 11 showed three faults in the release machinery. A fault added after the working
build's sign-off failed on the clean design. ``make release`` exited 0 after a failed
sign-off, because a second make in the same clone had removed the failure mark. The
clone's checkout was also moved to a later commit while the make ran, so later
sign-offs read another commit than the one built. Release 1.4 therefore tries each
fault with ``signoff run --only faults`` on the working build before the release
commit. A release records its commit when it starts and fails if the checkout changes
before its last verdict, a second make cannot run in the same build folder while a
release runs, and the exit status comes from that run's own sign-offs and checks.

Release 1.4 is commit a63d264. Its working build at commit 165a71a, whose stages and
DEFs a63d264 keeps, was signed off with ``signoff run signoff/yushan_est_1_4.toml -j 8
--record``, outside the run guard, since the record is written into the checkout:
SIGNOFF PASS, faults 11 of 11 (``r14_group_late``, ``r14_hold_buffers_over`` and
``r14_hold_buffer_inverted`` among them). Its figures are release 1.4's rows of
``runs/signoff.csv``, and its excerpts are in ``runs/1_4_working_build.rst``. A run
with ``--release`` and ``--record`` together is refused by sign-off, so the release run
compares against these rows.

Release 1.4's release run (run 12, ``runs/12_release_1_4.rst``) rebuilt all six
configurations in one ``make release`` from a clean clone of a63d264, with the locked
files beside it and an empty HOME, at most two sign-offs side by side. The six DEFs
came out with runs 7 to 11's MD5s and the working build's (release 1.4
2099bd49b35a981773591201d45062e8). All six
sign-offs ended in SIGNOFF PASS at the release bars, each lock item
passing, and every own check passed on its database. Release 1.4's sign-off read the
working build's figures again (setup +42.7 ps at SS, hold +12.5 ps at FF, 62.45 mW,
1.25% of IR drop, estimates), and its record item found them equal to its rows. The
run ended by itself after 4 h 4 min with ``RUN PASS``, exit status 0 and the checkout
unchanged.

7. Release 1.5
==============

7.1 Cause
---------

Two faults of the RTL are shared by every earlier implementation. With two users
whose carrier offsets differ, the symbol phases moved away from the truth with the
iterations, because each other user's combine was taken out of the lane's samples as
constant over the four symbols, while in the lane's rotation that user turns by its
own phase less the lane user's estimate. The part that turns stayed in the
correlation, and each update moved one user's phases by the other's residual turn.
And under ``rst_n`` the AXI4-Lite slave ran two full-rate clk_axi edges after the clk
domain was in reset, because the clk reset reached it only through its own
synchronizer, so a pending response stayed valid into cycles whose clk_axi edges
``axi_phase`` does not mark.

7.2 Change
----------

Release 1.5 is built like release 1.4 from release 1.4's patched RTL with one more
patch (``eco/release_1_5.patch``), which sets VERSION 0x15 with GRADE 1. The tone
estimator correlates each symbol's samples against the channel estimate with no
removal, and at the end of each pass of a frame with more than one user the update
unit takes each other user out of the four correlations by its P-matrix code turned
by the difference of the two users' phase estimates, fitted by least squares together
with the user's own constant part (specification, sections 3.6, 3.7 and 5). The step
runs on one shared 32 x 20 multiplier, 38 cycles for each other user, with the first
user's codes, mean and reciprocal made from the pass's go on. A one-user frame has no
removal and keeps the iteration of 7,783 cycles. The clk reset also resets the
AXI4-Lite slave from the clk edge at which the clk domain takes it (interface,
section 6), and the release edges stay as they were.

The reference model gives both removals, the earlier one for the expected files of
releases 1.0 to 1.4 in ``tests/cases`` and release 1.5's for ``tests/cases_1_5``, which
release 1.5's bench reads. The model's checks run a two-user frame with opposite
offsets at one, two and three iterations on twelve generator seeds and three
flat-channel frames, at one and two lanes, and fail when the error grows by more than
0.0002 cycles from one iteration to the next or exceeds 0.005 cycles after three. These
bounds hold on these frames and are no figure of the specification. They fail with the
earlier removal (worst 0.041 cycles after three iterations) and pass with release 1.5's
(worst 0.0028 cycles at one lane, 0.0040 at two). On other legal frames the model, and
with it release 1.5, converges far more slowly. On the checks' flat-channel frames with
larger offsets, at one lane, the error after three iterations is 0.0072, 0.0039 and
0.0112 cycles for 0.03 cycles a symbol and 0.0196, 0.0126 and 0.0232 for 0.05, on seeds
1 to 3 (the model's ``phase_errors`` on ``flat_uplink``, run for this note). Frames whose
two users' channels are alike across the antennas converge slowly at small offsets too.
At 0.006 cycles a symbol, with the gains correlated 0.89 and 0.98 across the antennas,
the error after three iterations is 0.0083 and 0.0137 cycles (a variant of
``flat_uplink`` with correlated gains, run for this note and not kept). The specification therefore states, for offsets within 0.012 cycles a
symbol and without noise, only that the error after three iterations is no more than
0.0002 cycles above that after one, and gives no bound (section 3.7). Release
1.5's bench checks that every AXI4-Lite ready and valid is 0 from the cycle in which
``frame_ready`` falls after ``rst_n`` falls to the fifth clk_axi edge after the
release, with a write and a read response pending at the reset, and fails on release
1.4's RTL in its ``reset_clk`` and ``reset_both`` runs.

The layout is release 1.4's, with its die, macro places, pins, supply pins, gates and
taps. On the first layout the route stage's hold buffers took the correlation
multiplier's path from +42.3 to +26.0 ps on global routes, and the finished database
kept +32.9 ps in the layout tool against the goal's 40, while the tap aim, whose
setup floor was then the start's own slack, widened the spread of the group means
from 15.1 to 19.0 ps. Release 1.5's route stage therefore repairs setup to 35 ps and
again after its hold repair, and the tap aim now leaves a chain that no configuration
improves as it was. Neither change moves an earlier build: releases 1.0, 1.3, 1.4 and
the grade rebuilt their route stage into identical databases.

7.3 Sign-off configuration and own checks
-----------------------------------------

The configuration is release 1.4's with release 1.4's goals: setup of at least +40 ps
at SS, hold of at least 10 ps at FF and at most 62.87 mW on the workload. The own
checks are the ``r15_*`` targets, those of release 1.4 less the power tables, with the
abstract compared with release 1.4's. The hold buffer check takes the grade's 3,584
buffers in proportion to the flip-flops, 3,894 for release 1.5's 11,326.

7.4 Layout and sign-off
-----------------------

Release 1.5's working build at commit 7944513 routed with the route stage's second
setup repair, and its tap aim took one round (spread of the group means 15.1 ps as
routed, 7.3 ps after the round, 8 nets rerouted). Its sign-off (``signoff run
signoff/yushan_est_1_5.toml -j 8 --record``, ``runs/1_5_working_build.rst``) ended in
SIGNOFF PASS with faults 10 of 10 and wrote release 1.5's rows of ``runs/signoff.csv``,
and every own check passed on the same database. Its figures against release 1.4's
(run 12) are given in the following table.

===========================================================  ==============  ==============
Figure                                                       Release 1.4     Release 1.5
===========================================================  ==============  ==============
Worst setup at SS, ps                                        +42.7           +44.9
Worst hold at FF, ps                                         +12.5           +12.6
Cells at synthesis                                           54,185          57,429
Flip-flops on the scan chains                                10,433          11,326
Cell area, um2                                               9,224.9         9,931.7
Hold buffers (own)                                           3,237           3,639
Spread of the group means, SS / FF, ps (own)                 8.3 / 7.1       6.7 / 7.3
SLVT share (own)                                             8.0%            8.2%
Power on the workload, mW (estimate)                         62.45           62.68
Power on the gaps case, mW (estimate)                        58.2 (own)      59.0
Power on the users4 case, mW (estimate)                      60.1 (own)      61.3
IR drop (estimate)                                           1.25%           0.88%
===========================================================  ==============  ==============

Release 1.4's gaps and users4 figures come from the own power tables (gate-level
runs), and release 1.5's from sign-off's power check run on those cases
(``signoff run signoff/yushan_est_1_5.toml --only power -D workload=test=gaps``, and
``test=users4``), so the two columns differ in method on those rows. The five worst
setup paths at SS run within the update unit's CORDIC, from image compensation into
the lane's rotation multiplier, from the CORDIC into the slope registers, from the
sequencer's frame start into the removal's phase difference and within the rotation
multiplier (+44.9 to +45.6 ps).

7.5 Release run
---------------

Release 1.5 is commit 0f59409. Its release run (run 13, ``runs/13_release_1_5.rst``)
rebuilt it by ``make release_1_5`` from a clean clone of that commit, with the locked
files beside it, an empty HOME and only PATH, in 49 min 48 s. The DEF came out with
the working build's MD5 (22d173b29db9edfe8b57e309af6b920f), and the views and the
layout picture equal to the committed ones. The sign-off ended in SIGNOFF PASS at the
release bars (31 passed, faults 10 of 10, goals 5 of 5, record 16 of 16 against the
working build's rows), every own check passed, and the run ended with ``RUN PASS``
and the checkout unchanged.

8. Release 1.6
==============

8.1 Cause
---------

Up to release 1.4 every pass of a frame of more than one user took 7,783 cycles, as
the specification's section 5 states. Release 1.5's update unit ran its removal of
the other users ahead of the angles, 38 cycles for each further user on one shared
multiplier, and the sequencer started the next pass only on the update's done. With
one lane that pass serves another user, whose phases the removal does not change, so
each pass of a frame of U users took 7,783 + 38 (U - 1) cycles: the first estimate of a
frame of two users and one iteration came 15,662 cycles after its last sample beat
instead of 15,586, and of three users 23,597 instead of 23,369.

8.2 Change
----------

Release 1.6 is built like release 1.5 from its patched RTL with one more patch
(``eco/release_1_6.patch``), which sets VERSION 0x16 with GRADE 1. The update unit
releases the next pass, and after the last pass the read-out, once the image
coefficients are stored (cycle 38 of the table in section 5 of the specification)
wherever that pass serves other users than the update's, and its removal and angles
run on into the pass. Three things make that safe. The lane's estimator keeps its
sums in two banks, each behind a clock gate of its own, and the update unit reads the
bank of the last finished pass while the next pass accumulates into the other (the
banks change over in the cycle before the update starts). The removal takes its lane
users from its own copy of the pass base, and the next pass's first codes, mean and
reciprocal, which read the phases, are made only once the angles are stored. And a
read of IMAGE, CPE or SLOPE waits while an update runs, so that a read after an abort
returns the update's values, or the next frame's start values where that frame's
handshake ends the update first (interface, section 5.3). Where the next pass serves the
same users, as in a one-user frame, the update holds it to its end as before, so the
one-user timing and the 18-cycle latency are unchanged. The expected files are
release 1.5's (``tests/cases_1_5``), and the bench passes all of them bit for bit.

A first version copied the 300 bits of the lane's sums into the update unit at the
update's start. Each copy is a register-to-register path between two gated groups,
and its layout buffered nearly all of them for hold (4,104 hold buffers against the
3,997 of release 1.6's own limit), so the copy gave way to the banks, which need none.
A version with the banks as an unpacked array gave sign-off's mutant prover a memory
that it could not model, and the banks are written as two named register sets.

Release 1.6's bench (the same patch) adds the ``pass_time`` test: with one iteration,
the first estimate of a frame of two and of three users must come 7,783 cycles for
each further user after that of a frame of one user. It fails on release 1.5's RTL
(7,859 and 7,897 a further user) and passes on release 1.6's (7,783). Sign-off's bench
check takes at most twelve runs, which the earlier tests fill, so the test runs in the
simulator as the own check ``r16_pass_time``, in CI, and behind the planted fault
``r16_pass_wait``, which restores release 1.5's hold. The AXI4-Lite monitor also fails
read data that changes without a new response, which catches a mutant of the read
wait.

8.3 Sign-off configuration and own checks
-----------------------------------------

The configuration is release 1.5's with release 1.5's goals: setup of at least +40 ps
at SS, hold of at least 10 ps at FF and at most 62.87 mW on the workload. The own
checks are the ``r16_*`` targets, those of release 1.5 with ``r16_pass_time`` added,
and the abstract compared with release 1.5's. The hold buffer check takes the grade's
3,584 buffers in proportion to the flip-flops, 3,997 for release 1.6's 11,629.

8.4 Layout and sign-off
-----------------------

Release 1.6's working build (the RTL of commit 3205075, views committed in 6b9224f)
routed with release 1.5's flow and settings, and its tap aim took the worst spread of
the group means from 17.5 ps as routed to 9.0 ps in two rounds (6 nets rerouted),
ending at 9.0 ps at SS and 8.4 ps at FF. Its sign-off (``signoff run signoff/yushan_est_1_6.toml -j 8 --record``,
``runs/1_6_working_build.rst``) ended in SIGNOFF PASS with faults 11 of 11 and wrote release 1.6's rows of
``runs/signoff.csv``, and every own check passed on the same database. Its figures
against release 1.5's (run 13) are given in the following table.

===========================================================  ==============  ==============
Figure                                                       Release 1.5     Release 1.6
===========================================================  ==============  ==============
Worst setup at SS, ps                                        +44.9           +43.7
Worst hold at FF, ps                                         +12.6           +12.8
Cells at synthesis                                           57,429          58,045
Flip-flops on the scan chains                                11,326          11,629
Cell area, um2                                               9,931.7         10,066.4
Hold buffers (own)                                           3,639           3,600
Spread of the group means, SS / FF, ps (own)                 6.7 / 7.3       9.0 / 8.4
SLVT share (own)                                             8.2%            9.3%
Power on the workload, mW (estimate)                         62.68           62.86
IR drop (estimate)                                           0.88%           0.89%
First estimate, three users, one iteration, cycles           23,597          23,369
===========================================================  ==============  ==============

The stage slack check first failed on the working build, because its stage map did
not know the banks' registers; they take the edges of the sums they replace (commit
7e62cf5), and the check then passed. The five worst setup paths at SS run within the
update unit's CORDIC (+43.7 and +44.0 ps), into the lane's rotation multiplier
(+44.6 ps), from the lane's symbol tag into a bank's symbol sum (+44.7 ps) and from
image compensation into the residual power (+45.0 ps). The workload's power rose by
0.17 mW to 62.86 mW, 0.01 mW under the goal.

8.5 Release run
---------------

Release 1.6 is commit 78806ad. Its release run (run 15,
``runs/15_release_1_6_handshake.rst``) rebuilt it by ``make release_1_6`` from a clean
clone of that commit, with the locked files beside it, an empty HOME and only PATH, in
36 min 17 s. The DEF came out with the working build's MD5
(19cc5538f0944be0af3669598c31525f), and the views and the layout picture equal to the
committed ones. The sign-off ended in SIGNOFF PASS at the release bars (31 passed,
faults 11 of 11, goals 5 of 5, record 16 of 16 against the working build's rows),
every own check passed, and the run ended with ``RUN PASS`` and the checkout
unchanged. Run 14 (``runs/14_release_1_6.rst``) had done the same for commit 728cad6,
whose RTL differs from 78806ad's in one comment, with the same netlist and DEF.

