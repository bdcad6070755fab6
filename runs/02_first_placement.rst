=====================================
Run 2: First placement
=====================================

The two-lane netlist of run 1 (66,036 cells after synthesis, 12,564 registers) was
taken through the floorplan, power grid, scan swap, global placement, scan stitching
and placement at commit eaa053b, with 8 threads. The core came out at 296.3 by
227.9 um from 9,658 um2 of cells, 916 um2 of scan growth and 25,137 um2 of SRAMs at 53%.

Timing at the slow corner with ideal clocks was read after each step.

==========================  ===========  ===
Step                        Worst setup  TNS
==========================  ===========  ===
Global placement            -13.2 ps     < 0
Placement, repair_design    -22.9 ps     < 0
Placement, repair_timing    +28.7 ps     0
Global routes of placement  +34.5 ps     0
==========================  ===========  ===

The worst paths before repair were all arithmetic partial products: image
compensation's mirror operand into the residual estimator's product register, the
CORDIC's stage-to-stage add, and the lane's rotation partial products. Their
operands fan out to the partial-product rows, so the cause was the unbuffered
operand fanout after placement rather than logic depth. repair_timing in functional
mode (test_mode and scan_en held at 0) was added to flow/place.tcl, which cleared them.

Global routing used 16% of capacity, with 6 gcell edges over 100% and none short of
tracks, the tightest at (251, 132) um at the mouth of an east macro channel. The
largest register fanout after placement was 28 loads, under the limit of 32. The
eight scan chains held 1,570 or 1,571 flip-flops each, with one lockup latch in each
of two chains. The flow through placement took about a minute.

Not checked in this run: hold, clock tree, routing.
