=====================================
Yushan-EST Known Limits
=====================================

1. Design state
===============

Yushan-EST is released as eight implementations of one design. Releases 1.0 to 1.3 and
the 1.125 GHz grade ended in SIGNOFF PASS at the release bars in their release runs
(runs 7 to 11, release 1.3 after its fault was mended), release 1.4 with all six
configurations in run 12, release 1.5 in run 13 and release 1.6 in run 14. The limits
below remain in them.
Each is also written down where it applies, in the specification, the interface or the
run record that is named.

1.1 Faults of releases 1.0 to 1.4 and the grade
-----------------------------------------------

Release 1.5 repairs two faults that releases 1.0 to 1.4 and the grade keep, as the
following table gives. A parent that has integrated one of them keeps the fault until it takes release
1.5.

=====================================  ==========================================================
Fault                                  Effect in releases 1.0 to 1.4 and the grade
=====================================  ==========================================================
Removal of the other users             With two users whose carrier offsets differ, the symbol
(specification, section 3.7)           phases move away from the truth with the iterations
                                       (0.041 cycles after three iterations on the worst of the
                                       model's two-user check frames, 0.0028 with release 1.5's
                                       removal)
AXI4-Lite slave in the clk reset       A pending ``s_axi_bvalid`` or ``s_axi_rvalid`` stays 1 for
(interface, section 6)                 two cycles after ``frame_ready`` falls under ``rst_n``, and
                                       a handshake in them completes at a clk_axi edge that
                                       ``axi_phase`` does not mark
=====================================  ==========================================================

Release 1.5's removal leaves the component of a user's symbol phases along its sign
product with another user unestimated, so with three users only part of each phase
pattern is estimated, and with four users none (specification, section 3.7). Release
1.6 has the same removal.

1.2 Release 1.5's pass time
---------------------------

Release 1.5 misses the pass time that the specification states in section 5, and
release 1.6 meets it. A parent that has integrated release 1.5 keeps the miss until it
takes release 1.6. The figures are given in the following table, in cycles from the
last sample beat to the first estimate with one iteration (the bench's ``pass_time``
test), and the cause is that release 1.5's update holds the next pass until its
removal and angles end, although that pass serves other users.

=========================  ===========  ========================  ===========
Frame                      Section 5    Release 1.5               Release 1.6
=========================  ===========  ========================  ===========
One user                   7,803        7,803                     7,803
Two users                  15,586       15,662                    15,586
Three users                23,369       23,597                    23,369
Pass, two to four users    7,783        7,821 to 7,897 (missed)   7,783
=========================  ===========  ========================  ===========

2. Models and estimates
=======================

2.1 SRAM views
--------------

The SRAM timing and power views are typical only, so paths through the SRAMs, the
SRAM arcs of the block's own Liberty views, and the power and IR-drop figures are
estimates. Each SRAM counts its view's clock-pin energy and leakage (about 3.0 mW at
1.0625 GHz and 3.2 mW at 1.125 GHz, ungated) plus the 4 mW estimate of the
specification, about 7 mW, as section 7.4 of the specification gives. The power and
IR-drop figures therefore lie above what 4 mW per SRAM alone would give. The run
records up to run 9 called the 63.1 mW of the nine "the SRAMs' estimate". The SRAMs
have no layout in the kit, so DRC and LVS treat them as black boxes by their LEF pins.

2.2 Power tables
----------------

The power tables' gate-level runs take about 35 minutes a case, with the kit's RVT
models for every flavour and no glitch power. Transitions through an unknown value
(SRAM read data between reads) are not counted.

2.3 Workload
------------

Release 1.3's SRAM duty and power come from the bench's workload and idle-heavy cases
with one lane, in which three channel SRAMs are never enabled (run 11). A parent that
runs more users sees more SRAM and lane power. Release 1.4's power tables add the
four-user case (``users4``), which enables all four channel SRAMs on every pass, and
its figure stands in the README's table of targets with no goal.

2.4 Input conditions
--------------------

The image estimate holds only under the input conditions of section 3.9 of the
specification.

3. Verification
===============

3.1 Equivalence
---------------

Sign-off's rtl check proves the final netlist against the RTL except 644 of 33,982
compare points in the tone estimator's correlation, which rest on 20,000 random
cycles. The project's equivalence check proves each later release's final netlist
equal to its patched RTL in full.

3.2 Surviving mutants
---------------------

Six mutants of the sign-off draw survive in every release up to release 1.3: 17, 24,
92, 99, 100 and 101. Mutant 101 is proved equivalent (``make formal``). The bench cannot
observe a gate enable at the ports, so 99 and 17, which change only when a gate opens,
and any mutant of release 1.1's gate change are caught only by the RTL's assertions,
which mutant runs do not carry. The others have the reasoning and trace comparisons of
run 6. In release 1.4's mutant run six survive: 24, 34, 92, 99, 100 and 101, with 17
and 23 set aside by rule. Mutant 34 (the lane's ``h_valid`` inverted in the tone
estimator) is new and has no better test yet.

Release 1.5's mutant runs (run 13, and the working build's sign-off before it) leave
seven survivors, within the bars of 26 of 30 and 14 of 20, as the following table
gives. The draw's numbers differ from the earlier releases' because the RTL changed.

=======  ===============================================================================
Mutant   Change, as sign-off lists it
=======  ===============================================================================
18       The reset of the removal's divide counter lost (``rst || frame_start``); a frame
         start clears the counter, so only the update gate's enable can differ, for up
         to 19 cycles after a reset taken during a divide
27       A bit of the CORDIC's valid pipeline reset constant inverted
28       One antenna's read request of the sample reader stuck at 1 outside priming
93       Image compensation's valid pipeline reset lost
100      The lane gate's enable ``active_q | rst`` inverted
101      The residual estimator's ``entry_valid`` inverted in its RAM write data select
102      The update unit's ``first_q`` inverted, the mutant that ``make formal`` proves
         changes no output in release 1.0's update unit
=======  ===============================================================================

Mutant 18 is new with release 1.5's update unit and, like the gate enables of the
earlier releases, is seen only by the RTL's assertions, which mutant runs do not carry.
The other six are in lines that release 1.5's patch did not change and have no better
test yet. The release 1.0 proof of ``first_q`` was not rerun on release 1.5's update
unit.

Release 1.6's draw leaves eight survivors, within the same bars (26 of 30 and 16 of
20), in ``make r16_bench`` and the working build's sign-off. Seven are release 1.5's in
the same lines under new numbers: 18 (the divide counter's reset), 28 (the CORDIC's
valid reset constant), 29 (the sample reader's request), 93 (image compensation's
valid reset), 101 (the lane gate's enable), 102 (the residual estimator's
``entry_valid``) and 103 (``first_q``). Mutant 16 is new: the enable of the lane's
second bank gate stuck at 1, so that the bank is clocked in every pass and holds its
value by its own enables. Only power shows it, and sign-off's prover sets clock gates
aside. A bench check of the gates was tried and refused by sign-off, which allows no
bench to reach inside the design. The first version of release 1.6's RTL, with the
banks as an unpacked array, gave Yosys a memory that sign-off's prover could not
model, so no survivor was tried for equivalence and the draw failed (23 of 30), and
the banks are written as two named registers per bank.

3.3 ECO and metal-only changes
------------------------------

The ECO and the metal-only stage find changed cones, the decode and the edit points by
random simulation. Only the equivalence checks show that nothing was missed. Release
1.1's ECO and release 1.2's metal-only change are no longer built by make, CI or a
release run. Their scripts, patches and configurations stay in the tree and run at
commit 914698d (``make release_1_1``, ``make release_1_2``).

3.4 Release 1.0's latency assertion
-----------------------------------

Release 1.0's fixed-latency assertion fails on the ``abort`` run at bench seeds 16, 22
and 23, though the function is right. Release 1.1's patch mends it.

3.5 Hold table
--------------

The project's hold table (``make hold_tables``) reads the AXI4-Lite inputs about 14 ps
below sign-off's timer, which credits the clock path shared on the divided clock's
branch (run 9). At SS it reads release 1.2's other inputs 1.8 ps below release 1.1's,
because the constraints' reference register for port delays, the one nearest the mean
clock arrival, changed with arrivals that moved by under a femtosecond. Sign-off's
figure is the one signed off.

3.6 Early sign-off and CI
-------------------------

The grade's early sign-off judges the placed layout's constraints, taps and structure,
not its slack. The placed timing of run 10 is the layout tool's report with the scan
flip-flops, clock gates, derates and uncertainty in and ideal clocks. CI runs the
grade's and releases 1.3's to 1.5's early sign-off on their synthesized netlists, and
their placements with the floorplan and scan targets run in ``make signoff``. Release
1.6 is placed in CI, as release 1.0 is. Mutants and coverage run in CI on releases 1.0
and 1.6 only.

Release 1.3's early sign-off and CI's placed netlist come before the clock tree, so the
SRAM gates' placement and taps are checked at the tree stage and on the routed
database, not in CI. The same holds for release 1.4's SRAM gates and for its unit
gates' taps, whose group check runs on the routed database.

CI's 15 min 58 s at release 1.3 (run 11) was measured with one single-threaded
gate-level simulation beside it, not on an idle machine.

3.7 Abort points in release 1.5
-------------------------------

In release 1.6 every pass takes 7,783 cycles, so the run's aborts land where it plans
them, and a read of the update's registers waits until the update ends, so the run
reads one state. What follows holds for release 1.5 only.

The bench's ``abort_points`` run places its aborts from a pass length that it derives
from a one-user frame and a multi-user frame, which in release 1.5 differ by 38 cycles
for each further user. Its aborts at the update of a multi-user frame therefore land
half the extra cycles later than the update's start (38 cycles in its three-user
frame), so the first cycles of the removal are not aborted by any run. The run reads
all registers after such an abort and requires them all from one state, which the
interface does not promise while an update is storing (section 5.3), so an abort
placed in the removal could fail it on a correct design. This was found by reading the
bench and by runs of it on a copy of release 1.5's RTL with the update delayed: with 96
extra cycles in a pass the run passed, and with 98 it failed.

4. Side effects of the releases
===============================

4.1 ID register
---------------

Releases 1.0 and 1.1 both read VERSION 0x01, so they cannot be told apart by the ID
register.

4.2 Release 1.1's gate change
-----------------------------

The gate change of release 1.1 saves a few tenths of a percent of each gate's cycles,
and its hold buffers switch with every sample beat. Workload and idle-heavy power
therefore read the same in releases 1.0 and 1.1 (run 8), as the following table gives.
Release 1.2 reads 87.57 mW on the workload (run 9).

=================================  ==================
Case                               Releases 1.0, 1.1
=================================  ==================
Workload                           87.57 mW
Gaps (idle between frames)         84.05 mW
Abort (aborts in mid-pass)         84.83 mW
=================================  ==================

4.3 Release 1.2's wiring
------------------------

Release 1.2's new wires couple into their neighbours (run 9). The clock-to-output of
``s_axi_rdata[9]`` rose by 12.3 ps at SS (8.2 at TT, 6.0 at FF) in the Liberty views and
that of ``s_axi_rdata[8]`` by 1.0 ps, within their budgets. The LEF lists the VDD and VSS
PIN sections first, with the same shapes, since the database is read back from the
spliced DEF.

The old gates of bits 8 and 12's read data stay in place with open outputs, and bit
9's AO22 spare takes each of its inputs twice.

4.4 The grade's hold buffers
----------------------------

The grade's hold repair adds 151 buffers (138 behind the scan and sample inputs) in
run 10, which switch with every sample beat, as in release 1.1.

4.5 Release 1.3's unit gates
----------------------------

Release 1.3 reads +31.2 ps of setup at SS against the grade's +50.3 ps (run 11), and
4,449 hold buffers against 3,584. Its gated groups are clocked early, not late, on its
routed database (image compensation 13.4 ps before the ungated registers at SS), the
worst path's data path is 58 ps longer than the grade's, and its extra hold buffers
sit on scan links between clock groups and on clk_axi-to-clk paths (specification
section 12.1). The 23 ps of the run record compared a late launch with an early
capture under the derates.

4.6 Thread count
----------------

The layout depends on the thread count. The committed views come from 8-thread
builds, the default.

4.7 Clock divider
-----------------

The clock tree builder hangs the divider about halfway down the tree rather than at
the root.


4.8 Release 1.4's open items
----------------------------

Release 1.4's rows of ``runs/signoff.csv`` were written by a sign-off of the working
build at commit 165a71a with ``--record``, outside the run guard, because a record run
writes ``runs/signoff.csv`` into the checkout and the guard fails any run whose
checkout changes, and sign-off refuses ``--record`` with ``--release``. The release run
(run 12) rebuilt the same DEF and compared its figures with those rows; it did not
write them.

The taps are aimed again on the routed database, and the spread of the group means
that this leaves at SS (8.3 ps, limit 10 ps) is set by the residual estimator's and
the update unit's groups, both late. The residual estimator's tap is already tapped
from the root net, the earliest ungated net, so only a larger tap or gate would take
it earlier, and setup at SS kept the update unit from moving earlier.

The surplus hold stage judges each buffer by its own worst path in each scene, and
holds back any buffer that shares a worst path with one already removed, so a
removal that harms a path other than the worst through that buffer shows only in
the hold ECO that follows. That ECO buffered four endpoints on the working build.

The recovery stage swaps SLVT cells to LVT but downsizes none, because a smaller ASAP7
cell has another outline and the reroute moved nets that were not touched.

4.9 Release 1.5's size and hold buffers
---------------------------------------

The removal's datapath in the update unit takes release 1.5 to 57,429 cells at
synthesis and 11,326 scan flip-flops, against release 1.4's 54,185 and 10,433, about
15% above the statement of work's 50,000 cells. The die and the utilization limit
stay (54.4% of the core at placement, limit 56%). Its 3,639 hold buffers exceed the
grade's 3,584, which was release 1.4's limit, and release 1.5's own check holds them to
the grade's count in proportion to the flip-flops (3,894). The removal runs only in
frames of more than one user, so the workload's power (one user) rose by 0.23 mW.

4.10 Release 1.6's lanes and aborts
-----------------------------------

Release 1.6 restores the pass time where the next pass serves other users than the
update's, which with the built single lane is every pass of a frame of two or more
users. Where the lanes cover a frame of two or more users, which only NUM_LANES of 2 or
3 allows, the next pass serves the same users and waits for the whole update, so an
iteration takes 7,864 cycles for two users on two lanes, and 7,869 and 8,021 cycles
for two and three users on three lanes, above the specification's 7,800 (section 5).
Release 1.5 takes the same. These figures come from the bench's runs on copies of the
RTL at those lane counts with expected files of the model at the same count, with a
span print added to a copy of the bench. At two and three lanes the workload run
fails on this bound, the abort run on its one-lane update lead of 23 cycles, and at
three lanes the abort points run, which needs a frame of several passes. The other
runs pass. No lane count but one is built or signed off.

After an abort in release 1.6 the update unit may go on after the block is idle: an
update that had started ends its removal and angles, and where the abort came in the
next pass, that pass's first codes, mean and reciprocal are still made once the
update ends, though no update will read them. Only the update unit's gate stays open
for it, by the RTL's schedule up to about 160 cycles after ``frame_ready`` rises. A
frame handshake before the update's last store ends the update, and the values that it
has not yet stored never show (interface, section 5.3).

4.11 Release 1.6's size
-----------------------

The second bank of the lane's sums takes release 1.6 to 58,045 cells at synthesis and
11,629 scan flip-flops, 16% above the statement of work's 50,000 cells. Its hold
buffers (3,600) stay under its own limit, the grade's 3,584 in proportion to the
flip-flops (3,997).

