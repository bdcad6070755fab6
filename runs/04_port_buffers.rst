=====================================
Run 4: Port buffers and the bump feed
=====================================

Run 3 failed the sign-off check ``electrical`` on 177 unbuffered ports and had no
record. Placement now buffers every input and output (commit 31afe70), the IR-drop
analysis is fed by the bump model (commit 54acc76), and the flow was rebuilt from
synthesis to GDS at commit 5b92e21 with 8 threads in about three minutes. The whole
sign-off run took 31 minutes and ended::

    SIGNOFF PASS yushan_est: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The ``record`` check wrote runs/signoff.csv in this run. The project's own checks
(``make -k check stage_slack slvt_share scan_shift clock four_state``) passed on the
same database.

1. Before and after
===================

The figures of runs 3 and 4 are given in the following table.

==============================  =======================  =======================
Figure                          Run 3                    Run 4
==============================  =======================  =======================
electrical, port buffers        177 ports unbuffered     pass (523 port buffers)
Setup slack, func SS            +36.0 ps                 +36.8 ps
Hold slack, worst corner        +0.9 ps (FF)             +11.2 ps (FF)
Clock latency, skew (sign-off)  203.6, 26.9 ps           205.1, 25.7 ps
Placed cells, utilization       59,634, 54.1%            59,859, 54.1%
IR drop                         0.615% (every M9 strap)  1.25% (bump model)
Router violations, DRC          0, 0                     0, 0
==============================  =======================  =======================

Hold improved because the port buffers add delay on the input paths that set the
worst hold in run 3 (``u_sample_ingest.beat_data`` from its port).

2. Outline
==========

The outline that 53% starting utilization at 1.3:1 gives was derived by
flow/floorplan.tcl from the synthesized netlist, as the following table shows. It is
frozen with the RTL at commit 5b92e21.

==============  =======================================================
Item            Value
==============  =======================================================
Standard cells  52,712 cells, 7,675.8 um2
Scan growth     10,422 flip-flops, 759.8 um2
SRAMs           9 x 33.25 x 84.00 um, 25,137.0 um2
Sum             33,572.6 um2
Core at 53%     63,344.5 um2
Core            287.82 x 221.40 um, 63,723 um2 (52.7% at the floorplan)
Die             292.14 x 225.72 um, 65,942 um2 (2.16 um margin)
==============  =======================================================

3. Own checks
=============

The project's own checks gave these lines.

::

    clk          10173     193.2     203.8     218.7      25.5   pass (limits 350, 80)
    clk_axi        252     195.5     203.3     210.3      14.8   pass (limits 420, 80)
    clk_axi mean -0.5 ps from clk's   pass (limit 30)
    pass stage_slack: every stage met          (worst setup +32.7 ps at edge 7, hold +13.7 ps at edge 12)
    pass slvt_share: 16.5% of cells are SLVT, limit 28%
    pass  register fanout        largest 27, 0 over 32
    pass  scan chains            8 chains of 1302 1302 1303 1303 1303 1303 1303 1303
    SCAN PASS                                  (512 bits through every chain, 0 mismatches)
    BENCH PASS                                 (four-state run, case short)

The SRAM clock pins were tapped 50 to 62 ps ahead of the register tree's mean, except
u_chan_ram_2 at 22 ps ahead.

4. Mutants
==========

The sign-off draw caught 28 of 30 mutants over all modules and 15 of 20 in control
logic. Each of the seven survivors was worked through against the specification, and
none changes a port in any cycle under inputs that the specification allows.

- 16, the residual estimator's clock gate forced open: every register behind it either
  has a load condition or holds pipeline data overwritten before use.
- 23, antenna 0's read request stuck on: the extra reads fetch words that its pair
  buffer already holds or will need, and the prime replaces them before each pass.
- 92, image compensation's valid pipe without reset: the stage-1 valid is reset on the
  same edges, so the pipe clears within five edges, inside the eight-cycle minimum reset.
- 99 and 103, the lane's clock-gate enable inverted and a drain-count bit stuck: no
  register behind the lane's gate has a reset, and with one lane the lane stays active
  from the first pass to the next reset, so the drain count never runs.
- 100, a residual slot's valid inverted: the slot loads the same held value one cycle
  later, and the word is written five cycles after its last slot.
- 101, the update unit's first-pass register inverted: it toggles every cycle, and the
  four coefficient writes fall on cycles where the toggled value equals the true one.

A draw with another seed (``--seed 2``) left 14 of 20 control mutants caught, at its bar.
One of its survivors (104) changes a port: when ``frame_abort`` lands in the very cycle
in which the update would start, the RTL skips the update. The interface now states
that outcome (section 5.3), and no test pins it yet.

5. Not checked
==============

Timing of paths through the SRAMs rests on their typical-only views with a 10% derate.
The SRAMs have no layout, so DRC and LVS take them as their LEF pins. Power and IR drop
take each SRAM at 4 mW.
