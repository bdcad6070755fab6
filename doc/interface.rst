=====================================
Yushan-EST Interface
=====================================

1. Ports
========

Every input is registered at the block edge, with at most a gate or two of handshake
logic in front of the first flip-flop, and every output leaves a register. Ports are
driven by a BUFx4_ASAP7_75t_L and load 4 fF. The ports are listed in the following
table, with the edge of the block on which each sits.

=============  ======  =====  =====  ====================================================
Port           Dir     Width  Edge   Description
=============  ======  =====  =====  ====================================================
clk            in      1      South  Main clock, 1.0625 GHz
rst_n          in      1      South  Block reset, active low
s_axi_aresetn  in      1      South  AXI4-Lite reset, active low
sample_valid   in      1      West   Sample beat valid
sample_ready   out     1      West   Sample beat ready
sample_first   in      1      West   First beat of a frame
sample_data    in      128    West   Four antennas, antenna a in bits 32a+31:32a, I upper
frame_valid    in      1      South  Frame request valid
frame_ready    out     1      South  Frame request ready, high only while idle
frame_users    in      3      South  Users of the frame
frame_abort    in      1      South  Abandon the current frame
frame_done     out     1      South  The frame's last estimate was accepted
est_valid      out     1      East   Estimate beat valid
est_ready      in      1      East   Estimate beat ready
est_data       out     256    East   One channel or residual word
est_user       out     2      East   User of a channel word, 0 on residual words
est_resid      out     1      East   Residual word
est_last       out     1      East   Last beat of the frame
s_axi_aw*      in/out  -      South  awvalid, awready, awaddr[11:0], awprot[2:0]
s_axi_w*       in/out  -      South  wvalid, wready, wdata[31:0], wstrb[3:0]
s_axi_b*       in/out  -      South  bvalid, bready, bresp[1:0]
s_axi_ar*      in/out  -      South  arvalid, arready, araddr[11:0], arprot[2:0]
s_axi_r*       in/out  -      South  rvalid, rready, rdata[31:0], rresp[1:0]
axi_phase      out     1      South  Phase of the divided clock
test_mode      in      1      South  Test mode
scan_en        in      1      South  Scan shift enable
scan_in        in      8      South  Scan chain inputs
scan_out       out     8      South  Scan chain outputs
=============  ======  =====  =====  ====================================================

1.1 Timing budgets
------------------

The budgets below count from the mean clock arrival at the block's registers. The FFT
and the detector share the block's clock tree with no skew budget at the edge.

===================================  ======  ======  =================
Ports                                Input   Output  Clock
===================================  ======  ======  =================
sample_*, frame_*, est_*, axi_phase  380 ps  420 ps  clk
s_axi_*                              940 ps  940 ps  clk_axi (see 5.2)
All ports in shift mode              2.0 ns  2.0 ns  clk at 200 MHz
===================================  ======  ======  =================

2. Frame control
================

A frame starts with a handshake on the frame port. ``frame_ready`` is high only while the
block is idle and out of reset. In the cycle in which ``frame_valid`` and ``frame_ready``
are both high, the block takes ``frame_users`` and the AXI4-Lite settings (section 5)
and starts loading. A ``frame_users`` of 0 is taken as 1, and 5 to 7 as 4.

``frame_abort`` is sampled in every cycle. While the block loads samples or runs its
iterations, a high ``frame_abort`` ends the frame. A ``frame_abort`` high in the cycle
of the frame handshake aborts that frame. The block raises ``frame_ready`` in the second
cycle after the one in which ``frame_abort`` is high, sends no estimate and gives no
``frame_done``, and sets the ABORTED status bit. Every clock gate of the datapath is
closed from the 31st cycle after ``frame_ready`` rises (specification, section 8.1),
except in releases 1.5 and 1.6 the update unit's, which stays open while an update that
had started, or the first codes of the aborted pass's removal, run on. While the block
is idle or reading out its estimates, ``frame_abort`` is ignored, and a read-out always
completes. The read-out starts in the cycle after the last update releases it (at cycle
39 of the table in section 5 of the specification, or in release 1.5 after the last
update's removal), five cycles before ``est_valid`` first rises, so an abort in those
five cycles is ignored too.

``frame_done`` is high for one cycle, the cycle after the beat with ``est_last`` is
accepted. ``frame_ready`` rises in the same cycle.

3. Sample stream
================

The sample port is a valid/ready stream of 128-bit beats. A beat holds one tone on all
four antennas. A frame is 1,936 beats: symbol 0 tones -244 to -3 and 3 to 244 in
order, then symbols 1, 2 and 3. ``sample_first`` is 1 on beat 0 only.

``sample_ready`` is 0 while the block is idle, and 1 from the cycle after the frame
handshake until beat 1,935 is accepted. Beat 1,936 is therefore never taken.

While loading, the block accepts and discards beats until one arrives with
``sample_first`` = 1. That beat is beat 0. A beat left over from an aborted frame or a
reset, which the FFT must hold under the valid/ready rules, is therefore dropped and
cannot shift the next frame. A beat with ``sample_first`` = 1 after beat 0 restarts the
frame at beat 0, overwriting what was stored, and sets the RESTART status bit.

4. Estimate stream
==================

The estimate port is a valid/ready stream of 256-bit beats. ``est_valid`` stays high, and
``est_data``, ``est_user``, ``est_resid`` and ``est_last`` stay unchanged, until the beat
is accepted. ``est_ready`` may change in any cycle. While ``est_ready`` is high, the
read-out sends one beat per cycle.

The beats of a frame with U users come in the following order.

====================  ========  =========  =========  =================================
Beats                 est_user  est_resid  est_last   Content
====================  ========  =========  =========  =================================
242 u to 242 u + 241  u         0          0          Channel of user u, pairs 0 to 241
242 U to 242 U + 241  0         1          1 on last  Image residual, pairs 0 to 241
====================  ========  =========  =========  =================================

A word holds tone pair p on the four antennas. Bits 32(4t + a) + 31 to 32(4t + a) hold
tone t of the pair on antenna a, I upper and Q lower. Channel words are H of the
specification (section 3.5) and residual words are R (section 3.6).

5. AXI4-Lite
============

5.1 Protocol
------------

The slave has a 12-bit address and 32-bit data, on clk_axi. It takes a write when the
write address and write data are both valid: ``s_axi_awready`` and ``s_axi_wready`` are
high together for one cycle. It then answers with ``s_axi_bvalid`` until ``s_axi_bready``
and takes no new write meanwhile. It takes a read (``s_axi_arready`` high for one cycle)
when no read response is pending, and answers with ``s_axi_rvalid`` until
``s_axi_rready``. In release 1.6 the answer to a read of IMAGE, CPE or SLOPE waits while
an update runs, at most until cycle 152 of the update (section 5.3). The response is
always OKAY. ``awprot`` and ``arprot`` are ignored.

5.2 Clock edge
--------------

The AXI4-Lite ports are timed on clk_axi. The master runs on clk and uses ``axi_phase``
to find the clk_axi edges: clk_axi rises at each clk edge that ends a cycle in which
``axi_phase`` is 1. The budgets of section 1.1 count from the mean arrival of clk_axi at
the block's registers, which the clock tree places within 30 ps of clk's mean arrival.

5.3 Registers
-------------

The registers are listed in the following table. Offsets are in bytes.

=================================================  ==========  ======  ========================================================================================
Offset                                             Name        Access  Fields
=================================================  ==========  ======  ========================================================================================
0x000                                              ID          RO      [31:16] 0x5945, [15:8] VERSION, [7:4] GRADE (see below), [1:0] NUM_LANES
0x004                                              CONTROL     RW      [1:0] ITERATIONS (0 acts as 1), reset value 3
0x008                                              STATUS      mixed   [0] BUSY (RO), [8] DONE, [9] ABORTED, [10] RESTART (write 1 to clear), [31:16] FRAMES (RO), reset value 0
0x010 + 4a                                         IMAGE_INIT  RW      [31:16] I, [15:0] Q: antenna a's starting image coefficient, reset value 0
0x020 + 4a                                         IMAGE       RO      Antenna a's last image coefficient, I upper, Q lower, reset value 0
0x040 + 0x20 u + 4 s                               CPE         RO      [23:0] user u's last common phase of symbol s, reset value 0
0x050 + 0x20 u                                     SLOPE       RO      [23:0] user u's last phase step per tone, reset value 0
Other, and any offset that is not a multiple of 4  (none)      RO      Read as 0, writes ignored
=================================================  ==========  ======  ========================================================================================

Bits outside the fields read 0, and ITERATIONS reads back as written.

VERSION holds the major release in bits 15 to 12 and the minor release in bits 11 to 8.
GRADE gives the clock grade of the implementation, 0 for 1.0625 GHz and 1 for
1.125 GHz. The implementations read the values in the following table.

==============  =======  =====  ===========
Implementation  VERSION  GRADE  ID read
==============  =======  =====  ===========
1.0             0x01     0      0x5945_0101
1.1             0x01     0      0x5945_0101
1.2             0x12     0      0x5945_1201
1.125 GHz       0x12     1      0x5945_1211
1.3             0x13     1      0x5945_1311
1.4             0x14     1      0x5945_1411
1.5             0x15     1      0x5945_1511
1.6             0x16     1      0x5945_1611
==============  =======  =====  ===========

The ID values are those of this block's single lane (NUM_LANES = 1). Releases 1.0 and 1.1
read alike, so software and production test can tell release 1.2 and the 1.125 GHz
grade from them but not the two from each other. The grade has release 1.2's function,
and releases 1.3 and 1.4 have the grade's function and clocks. Release 1.5 has the
grade's clocks and the repaired function of section 7.13, and release 1.6 release 1.5's
function with the pass time of section 7.14.

BUSY is 1 from the frame handshake until the frame ends or is aborted. DONE is set when
a frame ends with its last estimate, ABORTED when a frame is aborted and RESTART when a
frame is restarted by ``sample_first``. FRAMES counts the frames that ended with their
estimates and wraps at 2^16. A write is stored at the clk_axi edge after the one that
takes it, and a read returns the registers as they stand just before that edge. DONE is
set and FRAMES counts at the first clk_axi edge after the end of the cycle in which
``frame_done`` is high, ABORTED at the first clk_axi edge after the end of the cycle in
which ``frame_ready`` rises after the abort, and RESTART at the first clk_axi edge after
the end of the cycle that follows the restarting beat's acceptance.

IMAGE, CPE and SLOPE hold the values after the last update of the last frame. At a frame
handshake they return to the frame's start values (zero phases, IMAGE_INIT), one clk
cycle after the handshake. The channel estimates of a frame were formed with the phases
before its last update. Values of users beyond the frame's count are those of the start
of the frame (zero phases). An abort stops the pass in progress at once; an update that
has already started completes and its values show in these registers, and an update that
has not started when the abort is taken is not run. An update runs to its end if
``frame_abort`` is first high in its start cycle (cycle 21 of the table in section 5 of
the specification) or later. It stores its last value at cycle 38, and in releases 1.5
and 1.6 at cycle 38 + 38 (U - 1) in a frame of U users (cycle 152 with four), which may
be after the block is idle again. A frame handshake before that last store ends the
update, and the values that it has not yet stored never show. In release 1.6 a read of
IMAGE, CPE or SLOPE waits until then and returns the new value, or the next frame's
start values where that frame's handshake ends the update first. In the earlier
releases a read until then returns the old or the new value of each register.

5.4 Requests that meet
----------------------

The outcome of every case in which requests meet on one register or resource is given
in the following table.

======================================================  ==============================================================================================================================================================================================================
Case                                                    Outcome
======================================================  ==============================================================================================================================================================================================================
Read and write of one address in the same cycle         Both are taken; the read returns the value before the write
Write of 1 to a status bit as the block sets it         The bit stays set
Write to CONTROL or IMAGE_INIT during a frame           Stored, and used from the next frame handshake
Write to IMAGE_INIT stored at the frame handshake edge  Taken by that frame (IMAGE_INIT is read one clk cycle after the handshake)
Write to CONTROL stored at the frame handshake edge     Taken by the next frame (CONTROL is read at the handshake)
Read of IMAGE, CPE or SLOPE while an update runs        Release 1.6: waits for the update's end and returns the new value, or the next frame's start values where that frame's handshake ends the update first. Earlier: the old or the new value, never a mix of bits
Write address before write data, or the reverse         The slave waits for both; the order is free
New read while a read response is pending               Not taken until the response is accepted
New write while a write response is pending             Not taken until the response is accepted
Byte strobes                                            Honoured per byte on RW registers and on the write-1-to-clear bits of STATUS
======================================================  ==============================================================================================================================================================================================================

6. Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. During the clk
reset (from ``rst_n``) ``frame_ready``, ``sample_ready``, ``est_valid`` and ``frame_done``
are 0. During the clk_axi reset (from ``s_axi_aresetn``, and also during the clk reset)
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are 0.

The effect of each reset is given in the following table.

=============  ===========================================================================================================================================
Reset          Effect
=============  ===========================================================================================================================================
rst_n          Whole block: frame aborted without status, streams stopped, offsets and image coefficients cleared, AXI slave and registers at reset values
s_axi_aresetn  AXI slave and registers at reset values; a pending AXI response is dropped; the frame in progress and the clk domain's results continue
Both           As rst_n
=============  ===========================================================================================================================================

Each reset input passes two synchronizer flip-flops, so the ports and registers behind a
reset take their reset values at the third edge of its domain's clock after the input
falls, and the reset ends at the second edge after it rises. Section 7.5 gives the
minimum lengths. The readies can first rise at the following edges, counted from the
rising reset input, and a request that a master holds across the reset is taken once
they do.

=====================  ======================================  ===============================
Reset released         Ports                                   Readies can first rise at
=====================  ======================================  ===============================
rst_n                  frame, sample and estimate streams      Third clk edge
rst_n                  AXI4-Lite                               Fifth clk_axi edge (eighth clk edge)
s_axi_aresetn          AXI4-Lite                               Third clk_axi edge
=====================  ======================================  ===============================

After ``rst_n`` the divider passes the first two edges at the full rate and divides from
the third, so the clk_axi reset ends two clk_axi cycles after the divider starts.

While ``rst_n`` holds the clk domain in reset, the divider passes every clk pulse, and
clk_axi rises at clk edges that ``axi_phase`` does not mark. In release 1.5 the clk
domain's reset also holds the AXI4-Lite slave in reset from the clk edge at which it
takes effect, so the readies and valids are 0 from the cycle in which ``frame_ready``
falls and no transfer is taken at those edges. Releases 1.0 to 1.4 reset the slave from
``rst_n`` only through its own synchronizer, two clk edges later. A pending
``s_axi_bvalid`` or ``s_axi_rvalid`` stays 1 for two more cycles, and a handshake in
them completes at an edge that ``axi_phase`` does not mark.

7. Integration
==============

The block is a hard macro with one clock input, two supplies and eight scan chains.
This section gives what the parent needs to place, power, clock, reset, test and time
it. The figures come from the release runs that section 1 of the release notes lists.

7.1 Outline and pins
--------------------

The outline is 292.14 by 225.72 um, frozen with the RTL. The block is placed in the R0
(N) orientation only, because its pin edges face the parent's sample source on the
west, the estimate sink on the east and the control, AXI4-Lite, test and clock pins on
the south. The north edge has no pins. The signal pins are minimum-width shapes on M4
on the west and east edges and on M5 on the south edge, at the positions that the LEF
abstract gives. The parent must leave the keep-outs of the following table around the
outline.

=====  =============  ==================  ======================================
Edge   Pins           Placement keep-out  Reason
=====  =============  ==================  ======================================
West   M4, 131 pins   10 um               Pin access for 128 data bits on M4
East   M4, 262 pins   10 um               Pin access for 256 data bits on M4
South  M5, 141 pins   10 um               Pin access, clock and reset entry
North  none           2 um                Spacing to the block's edge shapes
=====  =============  ==================  ======================================

7.2 Routing over the block
--------------------------

The parent routes no signal over the block. Beyond 10 um from the edge the LEF
obstructs M1 to M7 in merged areas that leave only slits of about 2 um where a layer
carries no metal of the block, and the parent must not route through those slits.
Within 10 um of the edge the LEF gives the block's own shapes, so that the parent's
wires can reach the pins. M8 carries the block's horizontal power straps, which stand
as obstructions, and M9 carries its supply pins. The parent joins its supply to the M9
straps from above and adds no M8 or M9 wire over the block.

7.3 Power
---------

The supply pins are the M9 straps VDD and VSS, 1.6 um wide and running north to south,
each net at a 10 um pitch, VSS from x = 3.86 um and VDD from x = 8.86 um. The IR-drop
figure assumes micro-bumps on a 50 um pitch per rail, VDD and VSS interleaved. VDD
bumps stand at x = 25 + 50i um and y = 25 + 50j um from the block's origin, and VSS
bumps at x = 50 + 50i um and y = 50 + 50j um, 24 VDD and 20 VSS bumps in all. Each
stands on a 16 um pad that feeds the M9 strap segments of its own net beneath it. The
whole 2% static IR-drop budget belongs to this level, and the block's figure of 1.25%
(8.7 mV, at the workload's power) uses 62% of it. Each SRAM counts its Liberty view's
clock-pin energy and leakage, about 3.0 mW, plus a 4 mW estimate, so the figure lies
above what 4 mW per SRAM alone would give. The drop in
the bumps, the package and any parent grid ahead of the bumps must fit in the rest.

7.4 Clock
---------

The parent drives ``clk`` from the tree that also clocks the FFT and the detector, so
the block edge has no skew budget and the port budgets of section 1.1 count from the
mean clock arrival at the block's registers. The timing views give that arrival as the
block's own clock tree delay, a mean of 200.6 ps and at most 221.8 ps at the slow
corner. The block makes clk_axi itself by dividing clk by two, and a parent AXI4-Lite
master runs on clk with a half-rate enable aligned by the ``axi_phase`` output
(section 5.2). The clk_axi registers' mean arrival lies within 30 ps of clk's.

7.5 Reset sequence
------------------

Both resets are asserted together at power-up and held while ``clk`` runs. ``rst_n``
resets the whole block and ``s_axi_aresetn`` the AXI4-Lite slave and its registers
alone. The minimum low times are given in the following table, and they cover the two
synchronizer stages, the clock gates' latch cycle, the divider's start and the deepest
handshake register behind each port.

=================  ======================================  ==============================
Reset              Minimum low time                        Clock needed while low
=================  ======================================  ==============================
rst_n              8 clk cycles                            clk
s_axi_aresetn      4 clk_axi cycles (8 clk cycles)         clk
=================  ======================================  ==============================

Section 6 gives what each reset does at the ports and when the readies first rise.

7.6 Scan
--------

Every register is on one of eight scan chains, shifted on ``clk`` with ``test_mode`` and
``scan_en`` at 1 and clk at up to 200 MHz. In test mode every clock gate and the
divider pass every pulse, so the whole block shifts on one clock. ``test_mode`` must be
0 and ``scan_en`` 0 in functional operation. Each chain runs from ``scan_in[c]`` to
``scan_out[c]``. The kit's scan flip-flop has an inverted output only, so a chain with an
odd number of flip-flops delivers its bits inverted and one with an even number delivers
them true. A lockup latch where a chain passes from one clock branch to another adds no
shift cycle. The chains of each implementation are given in the following table as
flip-flops, output polarity and lockup latches, as the scan shift check of each routed
database found them. Releases 1.1 and 1.2 keep release 1.0's chains. Releases 1.3 and
1.4 hold 10,433 flip-flops, nine more than the grade's 10,424, release 1.5 holds
11,326, with the registers of its removal step (section 7.13), and release 1.6 holds
11,629, with the second bank of the lane's sums (section 7.14).

=====  ===========  ============  ===================  ===================  ===================  ===================  ===================  ===================
Chain  Input        Output        Releases 1.0 to 1.2  Grade                Release 1.3          Release 1.4          Release 1.5          Release 1.6
=====  ===========  ============  ===================  ===================  ===================  ===================  ===================  ===================
0      scan_in[0]   scan_out[0]   1,303, inverted, 1   1,303, inverted, 1   1,305, inverted, 1   1,305, inverted, 1   1,416, true, 1       1,454, true, 1
1      scan_in[1]   scan_out[1]   1,303, inverted, 1   1,303, inverted, 1   1,304, true, 1       1,304, true, 1       1,416, true, 1       1,454, true, 1
2      scan_in[2]   scan_out[2]   1,303, inverted, 0   1,303, inverted, 0   1,304, true, 0       1,304, true, 0       1,416, true, 0       1,454, true, 0
3      scan_in[3]   scan_out[3]   1,303, inverted, 0   1,303, inverted, 0   1,304, true, 0       1,304, true, 0       1,415, inverted, 0   1,453, inverted, 0
4      scan_in[4]   scan_out[4]   1,303, inverted, 1   1,303, inverted, 0   1,304, true, 1       1,304, true, 0       1,416, true, 1       1,454, true, 0
5      scan_in[5]   scan_out[5]   1,303, inverted, 0   1,303, inverted, 0   1,304, true, 0       1,304, true, 0       1,416, true, 0       1,453, inverted, 0
6      scan_in[6]   scan_out[6]   1,303, inverted, 0   1,303, inverted, 0   1,304, true, 0       1,304, true, 0       1,416, true, 0       1,454, true, 0
7      scan_in[7]   scan_out[7]   1,303, inverted, 0   1,303, inverted, 0   1,304, true, 0       1,304, true, 0       1,415, inverted, 0   1,453, inverted, 0
=====  ===========  ============  ===================  ===================  ===================  ===================  ===================  ===================

7.7 Hand-off views
------------------

The views of release 1.1 are committed in the ``views/eco`` folder. They are generated
by ``make eco_views`` from the ECO's routed database and its extracted parasitics and
renewed only by ``make eco_copy_views``, and each sign-off run of release 1.1 proves
them equal to the views it builds. Release 1.0's views stay in ``views``, made by ``make
views`` and renewed by ``make copy_views``. The two abstracts have the same pins, byte
for byte, and differ only in the obstructions that the rerouted nets changed. The
timing views of release 1.1 carry the new hold margins of the scan and sample inputs.
The GDS, the routed netlist and the parasitics are build products of ``make signoff``,
under ``build/yushan_est_eco/final`` for release 1.1. The views are listed in the
following table.

==========  ===============================  =======================================================
View        File                             Content
==========  ===============================  =======================================================
Abstract    views/eco/yushan_est.lef         Pins, obstructions and supply pins
Timing      views/eco/yushan_est_CORNER.lib  One cell, ``yushan_est``, at each corner of section 7.8
SDC         views/eco/yushan_est.sdc         Functional mode as signed off
Layout      final/yushan_est.gds             Standard cells and SRAMs merged under the routed design
Netlist     final/yushan_est.v               Routed netlist without taps and fill
Parasitics  final/yushan_est.spef            Extracted from the routed wires
==========  ===============================  =======================================================

The timing views give every port's arcs and checks against ``clk``, and the block's
own clock tree as the minimum and maximum tree delays of ``clk``. The AXI4-Lite ports
are also timed against clk, because clk_axi is made inside the block, so their setup is
checked over one clk period. The parent can give these paths two clk periods for
setup, with hold checked at the launching edge, in the phase that ``axi_phase`` marks
(section 5.2). The arcs carry no on-chip-variation derate and no input driver, so the
parent applies its own 5% derate and its own drivers. Each corner's view should be read
in a timing session of its own, because with several corners loaded the timer took the
slow view's clock tree delay at every corner.

The views of release 1.2 are committed in the ``views/1_2`` folder, made by ``make
r12_views`` and renewed by ``make r12_copy_views``. Its abstract has the same 536 PIN
sections and obstructions as release 1.1's, though it lists VDD and VSS first, because
its database is read back from the spliced DEF. Its timing views differ from release
1.1's in the clock-to-output of ``s_axi_rdata[9]``, 12.3 ps later at the slow corner,
8.2 ps at the typical and 6.0 ps at the fast, and of ``s_axi_rdata[8]``, 1.0 ps later
at the slow corner, where the new wires couple into the register's output nets. Every
other value moved by at most 0.43 ps.

In release 1.1 every hold path keeps at least 12.5 ps at the fast corner in both modes,
over an 8 ps hold uncertainty, and the worst input path keeps 16.4 ps on ``scan_in`` and
on ``sample_data`` (sign-off and the project's hold table of run 8). That leaves the 4 to 6 ps by which the parent's flat timing
reads hold inside a block worse than the block alone, so no port needs to be timed
ahead of the others. In release 1.0 the margins were 1.9 ps on ``scan_in`` and 6.9 ps
on ``sample_data``, and the parent had to check those ports first.

The SRAMs have a typical timing view only, which serves every corner with a 10% derate.
Arcs of the block's views whose paths pass through an SRAM are therefore estimates, and
so are the power and IR-drop figures, which take each SRAM at its view's clock-pin
energy and leakage plus a 4 mW estimate, about 7 mW in all.

The SDC holds the functional mode as the block was signed off, in ps and fF: clocks,
margins, derates, port delays, the BUFx4_ASAP7_75t_L driver and the 4 fF load. Its port
delays refer to the register clock pin whose arrival lies nearest the mean at the slow
corner, which stands for the mean arrival of section 1.1.

7.8 Corners
-----------

Each timing view is written in a session of its own from the same parasitics, at the
corners in the following table. Each file's library is named after its corner
(``yushan_est_slow`` and so on).

========  ==========  ======  ===========  ================================
Corner    Cells       Supply  Temperature  File
========  ==========  ======  ===========  ================================
slow      SS          0.63 V  100 C        views/eco/yushan_est_slow.lib
typical   TT          0.70 V  25 C         views/eco/yushan_est_typical.lib
fast      FF          0.77 V  0 C          views/eco/yushan_est_fast.lib
========  ==========  ======  ===========  ================================

7.9 Spare cells
---------------

Release 1.1 holds 182 spare cells for later changes in the metal layers alone, in 13
groups of 14 near the registers of the units (two for the lane, the update unit and the
reader, one for each other unit). A group holds two each of INVx2, NAND2x1, NOR2x1 and
AO22x1, one each of NAND3x1, NOR3x1, AOI21x1, OAI21x1 and BUFx2, and its own TIELOx1, all
LVT. Every input is tied low and every output is open. There are no spare flip-flops.
The places of the groups are given in section 8.6 of the specification. The spares add
no port and no arc to the views.

Release 1.2 used three spares of the group ``axi0`` (a NOR2, a NAND2 and an AO22) for the
ID register's new version, so that group keeps 10 of its 13 and the other groups all of
theirs (specification section 9.2).


7.10 The 1.125 GHz grade
------------------------

The 1.125 GHz grade takes release 1.2's place in a parent without a change to the
floorplan. Its LEF has the same size and the same 536 PIN sections, shapes and layers
as release 1.2's, with its own obstructions, and its supply pins and bump feed points
are those of section 7.3. Its views are in ``views/1125``. The parent times the grade
with its own Liberty views and SDC, whose clocks are 888.88 ps for ``clk`` and
1777.76 ps for ``clk_axi``. The port budgets are those of section 1.1 in picoseconds,
so the parent's share of each edge path is 52 ps shorter than at 1.0625 GHz. The ID
register reads 0x5945_1211 (section 5.3).

The grade holds release 1.1's 182 spares in the same 13 groups and mix, created at
placement where each unit's registers are densest. The groups' centres are given in the
following table, in um from the block's origin.

==========  ==============================  ======  ======
Group       Unit                            x       y
==========  ==============================  ======  ======
lane0       ``g_lane[0].u_user_lane``       157.14  129.66
lane1       ``g_lane[0].u_user_lane``       129.49  96.35
tone0       ``g_lane[0].u_tone_estimator``  194.14  91.74
resid0      ``u_resid_estimator``           253.44  97.61
image0      ``u_image_comp``                102.43  93.07
update0     ``u_update_unit``               118.16  53.58
update1     ``u_update_unit``               162.17  43.89
sequencer0  ``u_sequencer``                 138.56  80.17
axi0        ``u_axi_regs``                  97.45   60.31
reader0     ``u_sample_reader``             53.88   102.19
reader1     ``u_sample_reader``             101.98  113.21
ingest0     ``u_sample_ingest``             26.84   130.06
stream0     ``u_est_stream``                253.54  124.51
==========  ==============================  ======  ======

7.11 Release 1.3
----------------

Release 1.3 takes the grade's or release 1.2's place in a parent without a change to
the floorplan. Its LEF has the grade's size and the same 536 PIN sections, shapes and
layers, with its own obstructions, and its supply pins and bump feed points are those
of section 7.3. Its views are in ``views/1_3``. The parent times it with its own
Liberty views and SDC, whose clocks and port budgets are the grade's (section 7.10).
The ID register reads 0x5945_1311 (section 5.3).

Each SRAM's clock runs only in the cycles in which the SRAM is enabled, and image
compensation, the update unit and the estimate stream stop their clocks while idle,
so the block draws about a third less power than the grade on the workload at
sign-off (62.9 mW against 91.0 mW, run 11). In the scan modes ``test_mode`` opens
every gate, as in the earlier releases. Its eight scan chains are given in section 7.6. The power and IR-drop figures are estimates, since they rest on
the SRAMs' typical-only Liberty view and the 4 mW estimate of each SRAM.

Release 1.3 holds release 1.1's 182 spares in the same 13 groups and mix, created at
placement where each unit's registers are densest. Their places are given in
``build/yushan_est_1_3/reports/6_spares.tsv`` of a build.

7.12 Release 1.4
----------------

Release 1.4 takes release 1.3's, the grade's or release 1.2's place in a parent
without a change to the floorplan. Its LEF has release 1.3's size and the same 536 PIN
sections, shapes and layers, with its own obstructions, and its supply pins and bump
feed points are those of section 7.3. Its views are in ``views/1_4``. The parent times
it with its own Liberty views and SDC, whose clocks and port budgets are the grade's
(section 7.10). The ID register reads 0x5945_1411 (section 5.3).

Release 1.4 has release 1.3's RTL, clock gates and function. Each unit gate is clocked
through a tap of its own, so that the registers behind it arrive with the ungated
registers, and each SRAM's clock pin leads the registers that drive its inputs. The
spare cells are release 1.3's (section 7.11). Their places are given in
``build/yushan_est_1_4/reports/6_spares.tsv`` of a build.

7.13 Release 1.5
----------------

Release 1.5 takes the place of release 1.4, 1.3, the grade or release 1.2 in a parent
without a change to the floorplan. Its LEF has release 1.4's size and the same 536 PIN
sections, shapes and layers, with its own obstructions, and its supply pins and bump
feed points are those of section 7.3. Its views are in ``views/1_5``. It is closed at
the grade's 888.88 ps, and a parent that clocks it at 1.0625 GHz (941.17 ps) times it
with the same views and port budgets, which are given in picoseconds (section 1.1), so
that parent's share of each edge path is 52 ps longer. The ID register reads
0x5945_1511 (section 5.3).

Release 1.5 has release 1.4's clock gates and taps, and two repairs of the function that
every earlier implementation lacks. The other users of a frame are taken out of each
user's symbol correlations after the pass by their codes turned by the phase difference
of the estimates (specification, section 3.7). With two users whose carrier offsets are
within 0.012 cycles a symbol, and without noise, the error of the symbol phases is then
no more than 0.0002 cycles larger after three iterations than after one, where in
releases 1.0 to 1.4 it grows with the iterations. How far it falls depends on how alike
the users' channels are across the antennas. Each pass of a frame with more than one
user takes 38 cycles more for each further user than section 5 of the specification
gives (its section 13), which release 1.6 restores. The clk reset also holds the
AXI4-Lite slave in reset from the edge at which it takes effect (section 6).

Release 1.5 holds 893 flip-flops more than release 1.4, the removal's registers in the
update unit less the per-tone removal's in the tone estimator, and all are on the scan
chains of section 7.6. The spare cells are release 1.4's 182 in 13 groups, created at
placement. Their places are given in ``build/yushan_est_1_5/reports/6_spares.tsv`` of a
build.

7.14 Release 1.6
----------------

Release 1.6 takes the place of release 1.5, 1.4, 1.3, the grade or release 1.2 in a
parent without a change to the floorplan. Its LEF has release 1.5's size and the same
536 PIN sections, shapes and layers, with its own obstructions, and its supply pins and
bump feed points are those of section 7.3. Its views are in ``views/1_6``. Like release
1.5 it is closed at the grade's 888.88 ps and may be clocked at 1.0625 GHz with the same
views and port budgets (section 7.13). The ID register reads 0x5945_1611 (section 5.3).

Release 1.6 has release 1.5's function, removal and estimates. Every pass of a frame
of two to four users takes 7,783 cycles, as in a frame of one user, so the first
estimate of a frame of one iteration comes 7,783 cycles later for each further user
(specification, section 5), where release 1.5 takes 38 cycles more a pass for each
further user. A read of IMAGE, CPE or SLOPE waits while an update runs (section 5.3).

Release 1.6 holds 303 flip-flops more than release 1.5, most of them the second bank
of the lane's correlation sums, each bank behind a unit gate of its own, and all are
on the scan chains of section 7.6. The spare cells are release 1.5's 182 in 13 groups,
created at placement. Their places are given in
``build/yushan_est_1_6/reports/6_spares.tsv`` of a build.
