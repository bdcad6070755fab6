=====================================
Run 3: First whole sign-off
=====================================

The one-lane design at commit 1acaf5f was taken from synthesis to GDS by the make
flow and signed off whole (both modes, slow, typical and fast corners) with
``signoff run signoff/yushan_est.toml``. The verdict was SIGNOFF FAIL on two checks.

Every other check passed, among them bench, coverage (99.2% of lines, 98.0% of
branches), mutants (28 of 30, 15 of 20 in control), gatesim, equiv, rtl, structure,
crossings, slack, clocks, routing, drc, lvs and ir. The main figures are given in the
following table.

=========================  ===========================================
Figure                     Value
=========================  ===========================================
Setup slack, func SS       +36.0 ps
Hold slack, func FF        +0.9 ps
Clock latency, skew        203.6 ps, 26.9 ps
Port skew                  12.5 ps
Placed cells, utilization  59,634, 54.1%
Router violations, DRC     0, 0
Power (workload)           87.9 mW, 63.2 mW of it the SRAMs' 4 mW each
IR drop                    0.615%
=========================  ===========================================

The failures were these lines of the report::

    FAIL  electrical   port_buffers: 177 ports meet logic with no buffer or pad between:
                       est_ready, frame_abort, frame_valid, s_axi_araddr[0], ... and 172 more
    ERROR record       runs/signoff.csv has no row for yushan_est

The placement script had no port buffering, so the input ports drove their first
flip-flops and logic directly. The fix (commit 31afe70) buffers every input and
output at placement. The record needs a run with ``--record``.

The IR drop of this run was fed over every M9 strap, since the configuration had no
feed points yet. That figure shows little, so the bump model of the specification
(section 7.4) was added as generated feed points (commit 54acc76) before run 4.
