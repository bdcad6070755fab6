=====================================
Run 1: Lane count at trial synthesis
=====================================

The whole RTL at commit 083243b was synthesized at 941.17 ps on the slow corner, once
for each lane count that the plan accepts, with the package's NUM_LANES changed in a
scratch copy. The synthesis estimate of the layout gave these figures.

=========  ======  =========  ==========  ===============
NUM_LANES  Cells   Registers  Area (um2)  Estimated slack
=========  ======  =========  ==========  ===============
1          52,832  10,422     32,445      +22 ps
2          66,378  12,564     34,455      +22 ps
3          79,840  14,698     36,411      0 ps
=========  ======  =========  ==========  ===============

The plan expected about 55,000 cells with two lanes. The datapath came out larger
(image compensation, the lane and its estimator about 18,500 cells against 11,000
planned), mostly in flip-flops of the fixed 18-stage pipeline and the estimator's
correlation operands, and the update unit took 14,000. One lane is nearest the
50,000-cell target, so NUM_LANES was set to 1 at commit 6972858. The area figures
include the nine SRAMs (25,137 um2).

A frame with more users than lanes takes more passes. With one lane, a two-user frame
takes two passes per iteration, and the workload run carries one user per frame so
that its iteration figure is that of one pass. On the RTL at commit 6972858 the bench
measured 7,783 cycles per iteration, against the bound of 7,800.

Worst paths at the estimate were all inside the CORDIC
(``u_update_unit.u_cordic.x_q`` to ``y_q`` of the next stage, two iterations per stage).
They were left as they were, since the estimate met the clock.
