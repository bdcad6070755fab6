=======================================
Run 6: Closure under the frozen outline
=======================================

Run 6 rebuilt the block from synthesis at commit 0722749 and ran the whole sign-off
with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Synthesis to GDS and the views
took 2 min 28 s, the sign-off 31 minutes and the own checks 2 minutes. Since run 4 the
outline is a fixed setting, the complex multiply is one shared module, the RTL's
assertions hold from any start state, and the lane and both estimators end their
activity with each pass so that their clock gates close. The RTL changes after the
freeze each name their finding in their commit message. The sign-off run ended::

    PASS  slack        36 of 36 items passed, 763 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR faults       6 of 7 items passed, 32 s
            error spef_heavy: the command fails without the fault
    SIGNOFF FAIL yushan_est (not signed off): 29 passed; failed: faults; not
    applicable: frozen, antenna, levels, record

The per-stage slack check failed on the clean copy as well as on its fault, because
598 registers of the new ``complex_multiply`` instances had no pipeline stage in its
table. The table now places them (edges 3 to 5 in image compensation, 7 to 9 in the
lane and the residual path, commit e32eff9), the check passes on this database, and
``signoff run ... --only faults`` on the same database gave ``PASS faults 7 of 7 items
passed``. Every other check passed, and ``record`` wrote runs/signoff.csv.

1. Before and after
===================

The figures of runs 4 and 6 are given in the following table. Slack is in ps, and the
own checks are marked (own).

==================================  =======================  =======================
Figure                              Run 4 (5b92e21)          Run 6 (0722749)
==================================  =======================  =======================
Setup, func, SS / TT / FF           +36.8 / +244.2 / +299.8  +33.2 / +207.1 / +274.2
Hold, func, SS / TT / FF            +23.5 / +18.0 / +11.2    +11.6 / +6.5 / +1.9
Setup, shift, SS                    +2,300.9                 +2,304.5
Hold, shift, FF                     +11.2                    +1.9
Cells at synthesis                  52,712                   52,469
Placed cells, utilization           59,859, 54.1%            59,448, 54.1%
Die                                 292.14 x 225.72 um       292.14 x 225.72 um
Power on the workload               87.8 mW                  87.6 mW
IR drop, bump model                 1.25%                    1.25% (8.7 mV)
Insertion clk / clk_axi (own)       218.7 / 210.3 ps         221.8 / 208.2 ps
Skew clk / clk_axi (own)            25.5 / 14.8 ps           35.2 / 7.0 ps
clk_axi mean from clk's (own)       0.5 ps ahead             4.3 ps after
SLVT share (own)                    16.5%                    13.1%
Mutants caught, all / control       28 of 30, 15 of 20       28 of 30, 16 of 20
Coverage, lines / branches          99.4% / 98.2%            99.6% / 98.5%
Router violations, DRC              0, 0                     0, 0
==================================  =======================  =======================

Setup lost 3.6 ps at SS and hold at FF lost 9.3 ps. The worst hold is now a scan input
into a clk_axi register's scan pin, which lies 21 ps behind the clk mean that the
input delay counts from (section 3). Both remain positive in every mode and corner.

2. Outline
==========

The floorplan now takes the frozen core of 287.82 x 221.40 um with its 2.16 um margin
as a setting, and prints the utilization that the netlist reaches in it: 52.65% at the
floorplan and 53.2% after placement for this netlist. The derivation from 53% at 1.3:1
stays in the specification (section 7.1) and in runs/04_port_buffers.rst. The target
check fails on any other die or core. With ``core_width`` set to 288.90 in a scratch
build it printed ``FAIL outline die 293.22 x 225.72 um, core 288.90 x 221.40 um`` and
make stopped. On the run-5 netlist the floorplan DEF is byte for byte run 4's.

3. Worst paths
==============

The five worst setup paths at SS in the functional mode are given in the following
table, from the sign-off report timing/func/SS/setup.rpt (``make worst_paths`` writes
the full table and excerpts).

=  ======================================  =========================================  =====  ==============
#  Start point                             End point                                  Slack  Class
=  ======================================  =========================================  =====  ==============
1  u_update_unit.u_cordic.y_q[2][4]        u_update_unit.u_cordic.x_q[3][31]          +33.2  CORDIC add
2  u_update_unit.u_cordic.x_q[3][6]        u_update_unit.u_cordic.x_q[4][26]          +37.0  CORDIC add
3  u_image_comp.lane_z[0]                  u_user_lane.u_rotate_multiply.part_q_low   +39.7  multiplier
4  u_update_unit.u_cordic.x_q[3][6]        u_update_unit.u_cordic.x_q[4][27]          +39.9  CORDIC add
5  u_update_unit.u_cordic.x_q[3][6]        u_update_unit.u_cordic.x_q[4][21]          +40.6  CORDIC add
=  ======================================  =========================================  =====  ==============

Four of the five are one CORDIC stage: a 32-bit add or subtract whose direction comes
from the previous stage's sign, 26 to 28 cells deep through OA331 carry cells. Each
captures about 40 ps before its launch (228.2 against 185.7 ps), so the tree, not the
logic, sets the margin. The next step is about 25 ps of useful skew on the CORDIC's
capture registers, or SLVT on the carry cells that are still LVT. Path 3 is the
lane's first partial-product stage, limited by a full-adder chain and 36 ps of
adverse skew, and the same two steps apply.

The five worst hold paths at FF in the functional mode are given in the following
table, from timing/func/FF/hold.rpt.

=  ===============  ======================================  =====  =====
#  Start point      End point                               Slack  Class
=  ===============  ======================================  =====  =====
1  scan_in[1]       u_axi_regs.write_addr[3] (SI)           +1.9   port
2  sample_data[50]  u_sample_ingest.beat_data[50]           +6.9   port
3  scan_in[4]       u_axi_regs.s_axi_rdata[10] (SI)         +7.0   port
4  sample_data[40]  u_sample_ingest.beat_data[40]           +7.2   port
5  sample_data[55]  u_sample_ingest.beat_data[55]           +7.6   port
=  ===============  ======================================  =====  =====

Every one is an input port with zero input delay from the mean clock arrival (121.7 ps
at FF), one BUFx2 port buffer and a capture clock 18 to 21 ps later, so the 8 ps hold
uncertainty and the library hold time take nearly all of the buffer's 13 to 16 ps.
The scan inputs reach clk_axi registers, whose branch sits behind the divider. The
next step is one delay cell behind each of the 8 scan inputs and the 128 sample data
inputs, about 14 ps each.

In the shift mode the five worst setup paths are the lockup latches into scan pins and
clk_axi registers into lockup latches, with 2,304.5 to 2,380.9 ps of slack at 200 MHz.
The five worst hold paths at FF are the same five port paths as in the functional
mode, with the same slack, since the scan pins are timed in both.

4. Congestion
=============

The last global route left no gcell edge over capacity. The router reported::

    [INFO GRT-9011] Tightest area (215.5, 160.7) (217.7, 163.0) um: 103% of what
    detailed routing can fill; 0.0% of the die is above 100%.
    Total          7210507       1117327           15.50%             0 /  0 /  0

The worst spots, each with its worst edge, are given in the following table. Usage
counts wires on top of what blockages and layer adjustments take.

=  =====  ===============  ===========  ==================================================
#  Layer  Gcell (um)       Full edges   Where
=  =====  ===============  ===========  ==================================================
1  M2     212.04, 136.23   553          Middle band, 3 um below u_chan_ram_1's pin corner
2  M3     208.62, 102.60   325          Middle band, 17 um above u_chan_ram_3
3  M3     34.20, 87.78     295          Middle band, 2 um above u_sample_ram_2's pin edge
4  M3     81.51, 61.56     256          South row, gap beside u_sample_ram_3
5  M7     208.05, 143.64   225          North row, 12 um channel at u_chan_ram_1's pins
=  =====  ===============  ===========  ==================================================

Every spot lies at an SRAM's pin edge, where 256 data and address pins enter on M4,
and detailed routing finished with no violation. The next step, should a change add
wires there, is a lower placement density in front of u_chan_ram_1's pin corner. The
congestion picture is doc/images/congestion.png.

5. Lane clock gates
===================

With one lane the lane's activity was held from one pass's go to the next, so its
clock gate and both estimators' gates never closed (design review S2). The activity
now ends at the pass's last issue or an abort, a drain count covers the pipeline, and
the gates stay closed until the next go. The share of cycles after reset in which the
gate enable is high is given in the following table (simulator counts on the bench).

========================  ============  ============
Run and gate              Before        After
========================  ============  ============
workload, lane            97.1%         88.8%
workload, estimators      97.1%         89.0%
gaps, lane                97.1%         71.3%
gaps, lane, idle cycles   548 of 691    0 of 691
========================  ============  ============

The workload plays three frames back to back, so its only idle time is the updates
and the read-outs, and its power moved from 87.8 to 87.6 mW, of which 63.1 mW is the
SRAMs' estimate. The gaps run, with idle gaps between its frames, shows the change:
the lane's gate is closed in every idle cycle. An RTL assertion holds every lane's
gate enable low once the sequencer has been idle for 17 cycles, and fired 258 times
in the workload run with the old activity. Further assertions hold each gate open
while a sample is in its pipeline; with the lane's drain cut to 8 cycles the bench
failed. The gaps run passes bit-exact before and after.

6. Checks from any start
========================

Every RTL assertion now waits until the block's reset has acted once and then stays
on. All 11 bench runs passed with every assertion on from a reset start and from
random start states (seeds 1 to 5 in the simulator, and seeds 1 to 3 of four runs with
Verilator's random initialization). With the estimator's write enable moved one edge early in a scratch
copy, the latency assertions fired in the workload run from both starts. The
four-state run now fails on a failed assertion.

7. Shared complex multiply
==========================

Image compensation, the lane and the residual estimator now instantiate one
``complex_multiply``. Before any layout the synthesized netlist of the new RTL was
proved equal to the RTL of the freeze (5b92e21) by the equivalence checker: 2,729 of
2,729 compare points, exit 0, in 25 s. The reference's multiply registers were renamed
to their new paths for that proof, and without the renaming it ended undecided. The
stages, the latency and the cell count (52,712) were unchanged by this step.

8. Mutants
==========

The sign-off draw of this RTL caught 28 of 30 mutants over all modules and 16 of 20 in
control logic. The survivors are the following.

- 99, the lane's gate enable ``active_q | rst`` inverted: the gate stays open while
  idle and closes only in the first cycle of a pass, before any sample reaches the
  lane, so only power changes. The idle-gate assertion fires on it, but the mutant
  runs do not carry assertions. 103, a drain-count bit, is now caught.
- 101, the update unit's first-pass register inverted: proved equivalent. Its only
  reader is the coefficient write, 10, 12, 14 and 16 cycles after an update is
  accepted, and no input moves those cycles, because the ratio path has no stall and
  no update is accepted while one runs. A property proof on the update unit with free
  inputs from reset (tb/formal) passes, and fails at step 11 with the inversion left
  out of its checker. On a scratch mutant every run with stalls, AXI accesses and
  other user counts passed.
- 24, antenna 0's read request stuck on, and 100, a residual slot's valid inverted:
  no proof was reached (a miter of the sample reader fails at step 15 without a model
  of the SRAM contents, and one over the residual path was undecided after 40
  minutes). The reasoning of run 4 stands, and on scratch mutants the SRAM read data
  and every residual write matched the original in seven runs.
- 17, a clock gate's test enable stuck at 1, and 92, image compensation's valid pipe
  without reset: power only, and cleared within the minimum reset, as in run 4.

9. Not run
==========

The release bars (``--release``) were not applied in this run, and the timing ECO
stage had nothing to repair. The faults check passed on its own rerun, not in the
whole run.
