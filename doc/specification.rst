=====================================
Yushan-EST Estimator Specification
=====================================

1. Design
=========

Yushan-EST estimates the carrier-frequency offset, the sampling-frequency offset and
the receive IQ imbalance of up to four uplink MU-MIMO users of a 40 MHz Wi-Fi 7
channel received on four antennas. One instance serves one radio of the access point.
It is a hard macro on ASAP7, hardened as one flat level named ``yushan_est`` and clocked
at 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C). It holds about 50,000 standard
cells and nine fakeram7_256x256 SRAMs.

After the FFT the block receives the four EHT-LTF symbols of a trigger-based frame,
484 tones by four antennas, and stores them. It then runs up to three estimation
iterations over the stored samples and streams per-user channel estimates and
per-antenna image residuals to the MIMO detector. Configuration and status use
AXI4-Lite on a clock divided by two inside the block.

The reference model is ``model/yushan_model.py``. The RTL is bit-exact to it, and this
specification defines both.

1.1 Parameters
--------------

The number of user lanes sets the area. It is fixed at synthesis. The first synthesis
counted 52,832 cells with one lane, 66,378 with two and 79,840 with three, so one lane
comes nearest the 50,000-cell target and is the value built. A frame with more users
than lanes takes one more pass per iteration for each further user.

=========  ======  ===================================================
Parameter  Value   Meaning
=========  ======  ===================================================
NUM_LANES  1       User lanes, one user each per pass (1 to 3 allowed)
Antennas   4       Receive antennas, one sample SRAM each
Users      1 to 4  Users of a frame, one channel SRAM each
Symbols    4       EHT-LTF symbols of a frame
Tones      484     Tones -244 to -3 and 3 to 244
=========  ======  ===================================================

2. Units and data flow
======================

The block is a single pipeline fed from four sample SRAMs. The units are listed in the
following table in data-flow order.

================  ===============================================================================
Module            Function
================  ===============================================================================
sample_ingest     Packs sample beats into 256-bit words and writes the sample SRAMs
sample_reader     Fills a pair buffer per antenna and issues one sample and its mirror per cycle
image_comp        Subtracts the image coefficient times the conjugate mirror sample
complex_multiply  Four-stage complex multiply with rounding and saturation, shared by three units
user_lane         Rotates by the user's phase, combines the symbols with the P-matrix signs
tone_estimator    Writes channel or residual words and forms the correlations
update_unit       CORDIC phase errors, reciprocal image ratio, new offsets and coefficients
sequencer         Frame control, passes, iterations, read-out
est_stream        Reads the channel and residual SRAMs into the estimate stream
axi_regs          AXI4-Lite slave and registers on the divided clock
sram_256x256      SRAM wrapper
clock_gate        Clock-gate wrapper (integrated clock gate with test enable)
clock_divider     Divide-by-two clock gate and phase register
reset_sync        Two-stage reset synchronizer
================  ===============================================================================

There is one ``user_lane`` and one ``tone_estimator`` per lane, and one more
``tone_estimator`` for the image residual.

Image compensation, the user lane and the residual estimator each instantiate
``complex_multiply`` for their four-stage multiply. The correlation multiplies of the
lane's ``tone_estimator`` round in the stage of their sum, so they are written out there.

2.1 Frame sequence
------------------

A frame passes through four phases. In loading, 1,936 beats are written to the sample
SRAMs. In the iterations, each iteration makes one pass over the stored samples for
every group of up to NUM_LANES users. Pass g serves users g x NUM_LANES onwards, and
lane l serves user g x NUM_LANES + l. A lane without a user in the pass is idle. After
every pass the update unit computes new offsets for the pass's users, and after the
first pass of an iteration it also computes new image coefficients. In read-out the
estimates of the last iteration are streamed out.

A frame with U users takes ceil(U / NUM_LANES) passes per iteration.

2.2 Sample memory layout
------------------------

Each antenna has its own sample SRAM of 256 words of 256 bits. A word holds eight
slots of 32 bits, I in the upper 16 bits and Q in the lower 16 bits. Tone index i
(0 to 483, tone numbers -244 to -3 then 3 to 244) of symbol s lies in slot j = i + 2 of
the symbol, word 61s + floor(j / 8), bits 32(j mod 8) + 31 to 32(j mod 8). The two slots
at each end of a symbol (0, 1, 486 and 487) hold zero. Four symbols use 244 words.

The mirror of slot j is slot 487 - j. The mirror of word 61s + v is therefore word
61s + 60 - v, with slot position p mapped to 7 - p. A tone pair (indices 2p and 2p + 1)
never straddles a word, and neither does its mirror pair.

The tone number of index i is i - 244 for i below 242, and i - 239 otherwise.

2.3 Channel and residual memory layout
--------------------------------------

Each user has a channel SRAM, and the image residual has a ninth. Word p (0 to 241)
holds tone pair p across the four antennas. Bits 32(4t + a) + 31 to 32(4t + a) hold tone
t of the pair (t = 0 for index 2p, 1 for 2p + 1) on antenna a, I upper, Q lower. A frame
uses 242 words of each.

2.4 Reader schedule
-------------------

The reader walks the 242 tone pairs. For each pair it issues the four antennas in turn,
eight cycles each, and within an antenna the pair's two tones with the four symbols of
each tone in consecutive cycles. A pass is 7,744 samples issued on consecutive cycles.

The four symbols of a tone lie in four words of one single-port macro, and each needs
its mirror word too. The reader therefore keeps a 512-bit pair buffer per antenna, which
holds the pair's two slots from the four symbol words and the two mirror slots from the
four mirror words. Antenna a's buffer is refilled for the next pair in the eight cycles
after it finishes issuing the current pair, so each macro makes eight reads every
32 cycles and is idle for the other 24. Before a pass, a prime step fills all four
buffers for pair 0 in parallel. The sequencer primes during the update, so the prime
costs no iteration time.

2.5 Estimate order
------------------

Read-out sends channel SRAM u for u = 0 to U - 1, words 0 to 241 each, then the
residual SRAM, words 0 to 241. A frame therefore gives 242 x (U + 1) beats. The channel
words are those of the last iteration, and the residual words those of the last
iteration's first pass.

3. Arithmetic
=============

All values are two's complement. Samples, sine and cosine and image coefficients are
16-bit with 15 fraction bits (Q15). Phases are unsigned 24-bit fractions of a cycle and
wrap. The reciprocal is 18-bit. Every multiply rounds half to even and saturates.

3.1 Rounding and saturation
---------------------------

The following operators are used throughout.

===============  =====================================================
Operator         Definition
===============  =====================================================
rne(x, k)        x / 2^k rounded to the nearest integer, ties to even
sat(x, w)        x clamped to -2^(w-1) .. 2^(w-1) - 1
rs(x, k, w)      sat(rne(x, k), w)
a x b (complex)  I = aI bI - aQ bQ, Q = aI bQ + aQ bI, exact before rs
conj(a)          (aI, -aQ), exact
===============  =====================================================

3.2 P matrix
------------

User u takes row u of the 4 x 4 EHT-LTF P matrix of IEEE 802.11, one spatial stream per
user. Only the signs matter, and they are given in the following table.

====  ========  ========  ========  ========
User  Symbol 0  Symbol 1  Symbol 2  Symbol 3
====  ========  ========  ========  ========
0     +1        -1        +1        +1
1     +1        +1        -1        +1
2     +1        +1        +1        -1
3     -1        +1        +1        +1
====  ========  ========  ========  ========

3.3 Sine and cosine table
-------------------------

A quarter-wave table holds Q[m] = round(32767 sin(2 pi m / 1024)) for m = 0 to 256,
rounded half to even. A phase theta addresses it with idx = ((theta + 2^13) >> 14) mod
1024, quadrant q = idx >> 8 and m = idx mod 256.

========  ===========  ===========
Quadrant  sin          cos
========  ===========  ===========
0         Q[m]         Q[256 - m]
1         Q[256 - m]   -Q[m]
2         -Q[m]        -Q[256 - m]
3         -Q[256 - m]  Q[m]
========  ===========  ===========

3.4 Image compensation
----------------------

For sample y of antenna a and its raw mirror ym (same symbol, tone -n):

- m = rs(beta_a x conj(ym), 15, 16), that is mI = rs(bI mI' + bQ mQ', 15, 16) and
  mQ = rs(bQ mI' - bI mQ', 15, 16) for ym = (mI', mQ');
- z = (sat(yI - mI, 16), sat(yQ - mQ, 16)).

3.5 User lane
-------------

For user u, symbol s and tone number n:

- theta = (cpe[u][s] + n x slope[u]) mod 2^24, with slope a signed 24-bit phase per tone;
- r = rs(z x (cos - j sin), 15, 16), that is rI = rs(zI cos + zQ sin, 15, 16) and
  rQ = rs(zQ cos - zI sin, 15, 16);
- pr = P[u][s] r, exact (17 bits);
- H[u][a][n] = (rs(sum of prI over s, 2, 16), rs(sum of prQ over s, 2, 16)).

H goes to user u's channel SRAM. The per-tone phase term n x slope is formed by a
pair-phase register that starts at -244 x slope, steps by 2 x slope from pair to pair
and by 7 x slope from pair 120 to pair 121, plus slope for the pair's second tone.

3.6 Correlations
----------------

Each lane's estimator accumulates over the whole pass, in 30-bit signed accumulators:

- c[u][s] += rs(pr[s] x conj(H), 15, 18) for every antenna and tone, with the tone's H;
- g[u] += rs(H[u][a][n + 1] x conj(H[u][a][n]), 15, 18) for every pair and antenna, with
  n the pair's first tone.

The residual estimator works in the first pass of an iteration only. Per antenna:

- q = rs(z x ym, 15, 18) (no conjugate);
- R[a][n] = (rs(sum of qI over s, 2, 16), rs(sum of qQ over s, 2, 16)), written to the
  residual SRAM;
- C[a] += q, and Pw[a] += rs(ymI^2 + ymQ^2, 15, 18).

No accumulator can overflow: a pass adds at most 1,936 terms of at most 2^17.

3.7 Phase update
----------------

After a pass, the other users of the frame are taken out of each pass user's symbol
correlations, and then each of the pass's users u takes cpe[u][s] = cpe[u][s] +
A(c[u][s]) for s = 0 to 3 and slope[u] = slope[u] + A(g[u]), mod 2^24. A is a vectoring
CORDIC.

The removal starts from t[s] = c[u][s] and runs over every other user v of the frame in
increasing order, with the phases as they stand when the pass ends (a user whose pass
came earlier in the iteration has already been updated):

- b[s] = P[u][s] P[v][s] (cos, sin) of (cpe[v][s] - cpe[u][s]) mod 2^24, from the table
  of section 3.3;
- mean = (rne(sum of bI, 2), rne(sum of bQ, 2)), and e[s] = b[s] - mean, exact;
- norm = max(2^30 - meanI^2 - meanQ^2, 2^26), and recip = floor(2^44 / norm);
- proj = (rs(sum of (eI cI + eQ cQ), 17, 32), rs(sum of (eI cQ - eQ cI), 17, 32)), with the
  sums over s of e[s] and c[u][s];
- w = (rs(projI recip, 14, 32), rs(projQ recip, 14, 32));
- t[s] = t[s] - rs(b[s] x w, 15, 32) for s = 0 to 3, exact.

Then c[u][s] = (sat(tI[s], 30), sat(tQ[s], 30)). A frame with one user skips the step.

The CORDIC works as follows:

- X and Y are the correlation's I and Q sign-extended to 32 bits, and Z = 0.
- If X < 0, X and Y are negated and Z = 2^23.
- For i = 0 to 15: if Y >= 0, then X, Y, Z become X + (Y >> i), Y - (X >> i),
  Z + ATAN[i], and otherwise X - (Y >> i), Y + (X >> i), Z - ATAN[i].
- A = Z mod 2^24. A(0, 0) is 0.

Shifts are arithmetic. ATAN[i] = round(atan(2^-i) / 2 pi x 2^24), rounded half to even.

Because the correlation of each symbol is taken against the four-symbol mean H, the
symbol phases converge to the offsets relative to their mean. In lane u another user v
turns by its own phase less user u's estimate, so its part of the correlation follows
b[s] from symbol to symbol once v's estimate has settled. The removal fits that pattern,
together with the constant part that is user u's own, to the four correlations by least
squares and takes the fitted part of v away, where norm / 2^30 is one less the squared
magnitude of the pattern's mean. With two users whose carrier offsets are within 0.012
cycles a symbol, and without noise, the largest error of a user's symbol phases against its
symbol 0 is no more than 0.0002 cycles larger after three iterations than after one. How
far it falls depends on how alike the users' channels are across the antennas, and no
bound is given. Larger offsets are not covered. The component of
user u's phases along P[u][s] P[v][s] is taken for v's, so with three users only part of
each pattern is estimated, and with four users on four symbols no phase can be estimated
and the phases stay where they are. The slope takes the adjacent-tone phase step of the
channel estimate, which includes the channel's mean delay as well as the sampling offset.

Releases 1.0 to 1.4 take each other user v out of every tone's samples as a combine held
constant over the four symbols, d[s] = pr[s] - sum over v of P[u][s] P[v][s] K_v with K_v =
rne(sum over s of P[u][s] P[v][s] pr[s], 2), and correlate d[s] in place of pr[s]. The part
of v that turns from symbol to symbol stays in d, so with two users whose carrier offsets
differ the symbol phases move away from the truth with the iterations. The reference model
keeps that removal as an option for the expected files of those releases.

3.8 Image coefficient update
----------------------------

After the first pass of an iteration, each antenna takes beta_a = image_update(beta_a,
C[a], Pw[a]). The correlation of the compensated sample with the raw mirror carries
about (2b - beta) times the power for an imbalance b, so beta/2 + C / (2 Pw) estimates b.
The divide follows the reply on reciprocal ROMs in the thread "Efficient division
algorithm?" (comp.arch.fpga, 2008): the divisor is normalized, its upper bits address a
reciprocal table, its lower bits interpolate linearly with a slope table, and the
corrected reciprocal multiplies the numerator once.

- If Pw = 0 the ratio is zero.
- Otherwise e is the position of Pw's leading one, M = Pw << (29 - e), i = (M >> 23)
  mod 64 and f = (M >> 13) mod 1024.
- T[k] = round(2^23 / (64 + k)) for k = 0 to 64 and S[k] = T[k] - T[k + 1].
- recip = T[i] - rne(S[i] f, 10), an 18-bit value near 2^17 / (M / 2^29).
- ratio = (rs(C.I x recip, e + 3, 16), rs(C.Q x recip, e + 3, 16)).
- beta = (sat(rne(beta.I, 1) + ratio.I, 16), sat(rne(beta.Q, 1) + ratio.Q, 16)).

3.9 Input conditions
--------------------

The estimates hold under two conditions on the samples, which the FFT side must meet.
The two tones of a pair carry the same training sign, because the slope is taken from
the phase step between them. The training signs of a pair and of its mirror pair are
uncorrelated over the frame, because the image estimate takes the product of a tone
and its mirror as the image term alone. The testbench's signals keep a sign per tone
pair for this reason.

3.10 Tables
-----------

The tables are generated by ``model/gen_tables.py`` into ``rtl/yushan_tables_pkg.sv``.
The reciprocal's relative error against 2^(17 + e) / Pw is below 8.1 x 10^-5 over the whole table (linear interpolation over 64 segments, as computed by the model's self-checks).

4. Pipeline
===========

4.1 Fixed latency
-----------------

The latency from a sample read to the estimate write is exactly 18 cycles. The sample
read is the clock edge at which the reader's issue register loads a sample from its
pair buffer (edge 0). The estimate write is the edge at which the channel or residual
SRAM captures the word that this sample completes. The last sample of each word is
antenna 3, tone 1, symbol 3 of the pair, and its word is captured at edge 18. An
assertion in the RTL checks this on every word.

The stages are allocated as in the following table.

========  ===========================================================  ==============
Edge      Register loaded                                              Unit
========  ===========================================================  ==============
0         Issue register: sample, mirror, antenna, tone, symbol, pair  sample_reader
1         Operand copies for the image multiplier and the lanes        sample_reader
2 to 5    Image multiply, rounding, saturation, subtract               image_comp
6         Per-lane copies of z, residual copies of z and the mirror    image_comp
7 to 10   Rotation multiply by sine and cosine, rounding, saturation   user_lane
11        Symbol combine with the P-matrix sign                        user_lane
12        Combine rounding and saturation                              user_lane
13 to 17  Correlation operands, word assembly, write registers         tone_estimator
18        Word captured by the SRAM                                    SRAM
========  ===========================================================  ==============

The residual path multiplies z by the mirror at edges 7 to 10, sums the symbols at 11
and rounds at 12, and then shares the word path. The lane's phase path runs from the
control at edge 1 to the sine and cosine at edge 6, so the table is not on the
18-cycle path. The two chained complex multiplies each take four stages, and no stage
holds more than one carry-propagate add after a multiply.

4.2 Loops
---------

The per-tone phase step and the symbol combine are the only one-cycle loops. Each is an
add of up to 24 bits with a select, and each closes within one cycle by itself.

4.3 Broadcast
-------------

Offsets and image coefficients change only between passes. The update unit loads them
into a register copy inside each lane and inside image compensation, so no broadcast net
lies on a one-cycle path and no pipeline register drives more than 32 loads.

5. Update and iteration time
============================

An iteration whose users the lanes cover takes at most 7,800 cycles, counted from the
first sample issue of one iteration to the first issue of the next. Of these, 7,744
issue samples and 18 drain the pipeline. The rest is the update, given cycle by cycle in
the following table for NUM_LANES = 1, in cycles after the last issue of a pass.

========  ====================================================================
Cycle     Event
========  ====================================================================
0         Last sample issued; the reader starts priming the next pass's buffers
18        Last channel and residual words written
20        Last correlation terms in the accumulators
21        Update starts: five angles and eight ratio parts issued back to back
21 to 38  CORDIC (an angle is stored 8 cycles after its issue) and ratio path
38        Last ratio part stored, register copies loaded into the lane and image compensation
39        Sequencer starts the next pass
40        First issue of the next pass
========  ====================================================================

After the last pass of the last iteration the read-out starts at cycle 39 instead of
the next pass, and the first estimate beat is valid five cycles later (the SRAM read,
the stream's read-data register and its output register).

The next pass therefore starts 7,783 cycles after the first issue of the one before,
which is the iteration time when the lane covers the frame's users, 17 below the bound. Each further lane adds five angles,
and with them five cycles, once the angles outlast the ratio path (two lanes: 18 cycles
from start to copies, three lanes: 23). The testbench's workload run measures the
iteration from the ports and prints it as ``FIGURE iteration_cycles``.

In a frame of U users, with U of 2 or more, every pass's update starts with the removal
of section 3.7. The update unit takes 38 cycles for each pair of a lane and another
user on one shared multiplier, and issues the angles 38 P + 4 cycles after the update
starts for P pairs, so with one lane the last value is stored at cycle 38 + 38 (U - 1).
The image coefficients are stored at cycle 38 as in the table. Where the next pass
serves other users than the update's, whose phases the update does not change, the
register copies are loaded and the next pass starts at cycle 39 as in the table, and
the removal and angles run on into that pass. After the last pass the same holds for
the read-out, which reads no phase. Every pass therefore starts 7,783 cycles after the
one before, in frames of one to four users, and the first estimate of a frame of one
iteration comes 7,783 cycles later for each further user (the testbench's
``pass_time`` test). For this each lane's estimator keeps its sums in two banks, each
behind a clock gate of its own. A pass accumulates into one bank, and the update unit
reads the other, which holds the pass before until the next pass ends, so no sum is
copied. The banks change over in the cycle before the update starts. The update unit
makes the next pass's first codes, mean and reciprocal from its go on or, where the
update runs on, once the angles are stored, since the codes read the phases.

Where the lanes cover a frame of two or more users (NUM_LANES of 2 or 3), the next
pass serves the same users and waits for the whole update, so an iteration takes
7,864 cycles for two users on two lanes, and 7,869 and 8,021 cycles for two and three
users on three lanes, above the bound of 7,800. The built block has one lane, where only
a frame of one user is covered.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are given in the following table.

=======  ================================  ==========  ==================
Clock    Source                            Frequency   Period constrained
=======  ================================  ==========  ==================
clk      Port                              1.0625 GHz  941.17 ps
clk_axi  Clock-gate output of the divider  531.25 MHz  1882.34 ps
=======  ================================  ==========  ==================

The divider is an integrated clock gate with enable ``phase | reset`` and test enable
``test_mode``. The phase register toggles on every clk edge, so clk_axi rises at every
second clk edge. A clk_axi edge coincides with the clk edge that ends a cycle in which
the phase register is 1. The output ``axi_phase`` comes from a second register that
toggles with the phase register, placed on the register tree, and shows this phase at
the boundary. Paths between clk and clk_axi are ordinary synchronous paths.

6.2 Resets
----------

Both reset inputs are active low and may be asserted and released at any time. Each is
synchronized by two flip-flops, so it acts from the second clock edge after it changes,
and every register resets synchronously (the kit's scan flip-flops have no asynchronous
reset).

- ``rst_n`` resets the whole block. While it is asserted, the divider passes every clk
  pulse and holds its phase register at 0, so the clk_axi domain is held in reset at the
  full rate and loads only reset values. After release the divider starts dividing at the
  next clk edge, and the clk_axi domain leaves reset two clk_axi cycles later.
- ``s_axi_aresetn`` resets only the clk_axi domain: the AXI4-Lite slave, the settings
  and the sticky status bits. The divider keeps dividing, and a frame in progress
  continues with the settings it took at its start. The results held in the clk domain
  (offsets and image coefficients) are kept.

The minimum reset length is eight clk cycles for ``rst_n`` and four clk_axi cycles for
``s_axi_aresetn``. These cover the two synchronizer stages, the clock gate's latch
cycle, the divider's start and the deepest handshake register behind each port.

No port accepts a transfer while the logic behind it is in reset: ``frame_ready``,
``sample_ready`` and ``est_valid`` are low during the clk reset, and the AXI4-Lite
ready and valid outputs are low during the clk_axi reset.

Every clock-gate enable is ORed with its domain's reset, so gated registers see clock
edges during reset.

Each lane and each estimator is clocked through its own clock gate, and image
compensation runs on the ungated clock. A unit's activity starts at the go of a pass
that includes it and ends at the pass's last issue or at an abort. A drain count then
keeps the gate open for the samples still in its pipeline, and the gate stays closed
from then until the next go, through the update, the read-out and any gap between
frames. This holds after an abort as after a completed pass. The lane's gate closes
at cycle 12 after the last issue, and both estimators' at cycle 32 (section 8.1).

6.3 Modes
---------

The block has two timing modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and clk runs at 200 MHz. In test mode every clock gate and the
divider pass every pulse, so scan shifts every register on one clock. The block has
full scan in eight chains.

7. Floorplan, clock and power
=============================

7.1 Outline
-----------

The outline is frozen. The core is 287.82 by 221.40 um, 2.16 um inside a die of 292.14
by 225.72 um. The floorplan takes these sizes as settings and reports the utilization
that its netlist reaches in them, so a later netlist changes the utilization but never
the die, the macro sites or the pins.

The frozen outline was sized at RTL freeze for 53% utilization at the floorplan in a
rectangle 1.3 times as wide as tall. Utilization counts the standard cells, with every
flip-flop taken as its scan twin, and the macros. The sizing from the netlist of RTL
freeze (run 4) is given in the following table.

================  ====================================================
Item              Value
================  ====================================================
Standard cells    7,675.8 um2 (52,712 cells)
Scan growth       759.8 um2 (10,422 flip-flops)
Macros            9 x 33.25 x 84.00 um = 25,137.0 um2
Sum               33,572.6 um2
Core at 53%       33,572.6 / 0.53 = 63,344.5 um2
Height at 1.3:1   (63,344.5 / 1.3)^0.5 = 220.74 um, 818 rows of 0.27 um
Height            820 rows, 221.40 um
Width             1.3 x 221.40 = 287.82 um, 5,330 sites of 0.054 um
Core              63,723 um2, 52.7% utilized at the floorplan
Die               292.14 x 225.72 um, 65,942 um2
================  ====================================================

Two rows were added to the 818 so that the M4 pins of the mirrored north macros lie on
the M4 tracks. The 2.16 um margin is a whole number of rows and of M4 pitches. The
target check fails on any other die or core, and on a utilization above 56% after
placement. The layout of runs 4 and 5 reached 53.2% after placement and 54.1% once
routed, without a violation. A smaller netlist only leaves more room, so there is no
lower bound.

7.2 Macros and pins
-------------------

Macros stand in two rows flush with the north and south core edges, never rotated by
90 degrees, because their M4 signal and supply pins follow M4's horizontal direction.
The four sample SRAMs sit in the west half, two in each row. The four channel SRAMs and
the residual SRAM sit in the east half, three in the north row and two in the south row.
Each macro is mirrored so that its pin edge faces the die's vertical centre line and its
clock and address pins face the middle band. A channel of at least 10 um is kept on
every pin edge, with a soft placement blockage at its mouth. The band of about 53 um
between the rows (221 - 2 x 84) carries the datapath from west to east. The update unit,
sequencer and register file sit in the gap of the south row, beside the south pins.

Samples enter on the west edge and estimates leave on the east edge. AXI4-Lite, frame
control, test and scan ports sit on the south edge, with clk and rst_n at its centre.

7.3 Clock tree
--------------

The tree is built from the clk pin at the south centre, with the divider at its root
and its trunk on M5 to M7. The insertion delay is at most 350 ps on clk and 420 ps on
clk_axi, and the skew at most 80 ps in each domain. The clk_axi branch is delayed so
that its registers' mean arrival lies within 30 ps of clk's, because the AXI4-Lite
budgets count from clk_axi's mean and a parent master runs on the shared clk tree. The
SRAM clock pins are tapped about 50 ps ahead of the register tree's mean. Their inputs
need about 60 ps of hold at the fast corner, and their read and write paths have over
500 ps of setup slack, so the early clock saves most of the hold buffers on 2,394 SRAM
inputs.

7.4 Power
---------

Standard-cell rails are on M1 and M2. Straps run on M5 and M6, with M5 straps over every
macro to reach its M4 supply stripes, and a mesh of wide M8 and M9 straps carries power
from the top. Signals use M1 to M7 only. The block's supply pins are its M9 straps.

The static IR drop is at most 2% per rail. The block is one level, so it takes the
whole budget. For the analysis the parent's connection is modelled as micro-bumps on a
50 um pitch per rail, VDD and VSS interleaved, each fed over the M9 strap segments under
a 16 um pad.

The SRAM models carry no power of their own beyond the energy of the clock pin and the
leakage in the Liberty view, about 3.0 mW per SRAM at 1.0625 GHz. Sign-off adds the
4 mW estimate of each SRAM to that figure, so each SRAM counts about 7.0 mW, and the
nine count 63.1 mW in release 1.2. The power and IR-drop figures of every release are
therefore above what 4 mW per SRAM alone would give.

7.5 Cells
---------

LVT is the main flavour. SLVT is used only where timing needs it, at most 28% of cells.

8. Release 1.1 changes
======================

Release 1.1 is an ECO on the routed database of release 1.0. Its RTL change alters only
when the user lane's and the residual estimator's clock gates close. Every output, the
18-cycle latency and the iteration time are as in release 1.0. The layout also gains
hold buffers behind the scan and sample inputs and groups of spare cells (sections 8.5
and 8.6). The outline, the pins, the clock tree and the place of every cell of release
1.0 are kept.

8.1 Clock gates
---------------

A gate is open while its unit is active and for its drain count after that, and closed
otherwise, apart from reset and the one cycle at each go in which an estimator clears
its sums. The residual estimator's gate follows its activity and drain count alone. It
keeps the pass's enable for the samples that reach it after the activity has ended,
but that enable no longer holds the gate open.

Cycles are counted as in section 5, from the pass's last issue (cycle 0). After an
abort they are counted from the first cycle in which the block is idle again, which is
the cycle in which ``frame_ready`` rises (cycle 0 of the abort). A gate closed from
cycle n passes the clock edge of cycle n and no later one. The gates are given in the
following table, with the cycles after an abort in parentheses.

===================  ========================================  ============  ======  ===========
Gate                 Activity start                            Activity end  Drain   Closed from
===================  ========================================  ============  ======  ===========
User lane            First issue of a pass with a user for it  2 (1)         10      12 (11)
Lane estimator       Go of a pass with a user for the lane     1 (0)         31      32 (31)
Residual estimator   Go of the first pass of an iteration      1 (0)         31      32 (31)
Image compensation   Not gated
===================  ========================================  ============  ======  ===========

Assertions in the RTL check each closing cycle of the table for the lane and the
residual estimator, after a pass and after an abort, and that each gate is open while
a sample is in the pipeline behind it.

8.2 Lane drain depth
--------------------

The lane's gated registers run from edge 2 to edge 12 of a sample (section 4.1). The
sequencer ends the lane's activity when the reader reports the last issue, at cycle 1,
and the lane registers it once more, so the lane's own activity falls at cycle 2. The
last sample loads the lane's edge-12 registers at cycle 12, so the gate enable must
stay high from cycle 2 to cycle 11, which is the drain count of ten cycles. The lane
estimator reads the lane's estimate and symbol terms from cycle 13 to cycle 16. These
registers load only on a new estimate, so the closed gate holds them for it.

8.3 After an abort
------------------

An abort ends the activity of every lane and estimator at cycle 0 of the abort. The
reader still issues the samples of cycles 0 and 1, which the lane no longer takes, so
the lane's last sample is that of cycle -1 and the drain of section 8.2 covers it. The
residual estimator takes the samples of cycles 0 and 1, because it keeps the enable
that it took with the pass's first sample. They reach it by cycle 7 and its last
gated register by cycle 15, within its drain of 31 cycles. The lane estimator's last
estimate arrives at cycle 11 and its last sums at cycle 19, also within its drain.

8.4 Release 1.0 behaviour
-------------------------

In release 1.0 the lane's drain count was 15 cycles, so its gate closed at cycle 17
after a pass and at cycle 16 after an abort. The residual estimator's gate stayed open
from the pass's first sample until the pass's last sample reached it, so it closed at
cycle 38 after a pass. An aborted pass never delivers that last sample, so after an
abort in mid-pass the gate stayed open until the next frame's first pass. Release 1.1
therefore saves five cycles of the lane's clock and six of the residual estimator's
at the end of every pass that includes them, and the residual estimator's clock from
cycle 31 of an abort to the next frame's first pass.

8.5 Input hold
--------------

The parent's flat timing reads hold inside a block 4 to 6 ps worse than the block's own
timing, so every hold path of release 1.1 keeps at least +10 ps after the 8 ps hold
uncertainty, at every corner and in both modes. A ``BUFx2_ASAP7_75t_L`` stands behind the
port buffer of each scan and sample input (``scan_in``, ``sample_data``,
``sample_valid`` and ``sample_first``, 138 inputs), and 14 more stand ahead of internal
endpoints that were still short. Each was placed only where the path had at least 70 ps
of setup to spare, and the scan check follows a chain through them as through any
buffer. Setup at SS stays within 5 ps of release 1.0's, and the inputs stay within their
budgets of section 1.1 of the interface.

8.6 Spare cells
---------------

Release 1.1 holds 182 spare cells for later changes in the metal layers alone. They stand
in 13 groups of 14, each where one unit's registers are densest and the router has
tracks left, and each group has its own tie cell. Every input is tied low, every output
is open, and the cells are kept from optimization. A group holds the cells of the
following table.

====================  =====  ===============================================
Cell                  Count  Use
====================  =====  ===============================================
INVx2_ASAP7_75t_L     2      Inverter
NAND2x1_ASAP7_75t_L   2      Two-input NAND
NOR2x1_ASAP7_75t_L    2      Two-input NOR
NAND3x1_ASAP7_75t_L   1      Three-input NAND
NOR3x1_ASAP7_75t_L    1      Three-input NOR
AO22x1_ASAP7_75t_L    2      AND-OR, and a multiplexer with one inverter
AOI21x1_ASAP7_75t_L   1      AND-OR-invert
OAI21x1_ASAP7_75t_L   1      OR-AND-invert
BUFx2_ASAP7_75t_L     1      Buffer
TIELOx1_ASAP7_75t_L   1      Tie cell of the group's inputs
====================  =====  ===============================================

The kit has no multiplexer cell, so the AND-OR cells stand in for one. There are no
spare flip-flops. A clocked spare would add a sink to a leaf net of the signed-off
clock tree, an unclocked one would leave a register without a clock, and neither could
join a scan chain without changing the chains of the interface. The groups are centred
at the places of the following table, in um from the die's lower left corner.

==========  ==========================  =======  =======
Group       Unit                        x        y
==========  ==========================  =======  =======
lane0       g_lane[0].u_user_lane       167.35   134.73
lane1       g_lane[0].u_user_lane       124.04   91.80
tone0       g_lane[0].u_tone_estimator  178.15   92.07
resid0      u_resid_estimator           253.75   102.33
image0      u_image_comp                124.15   145.80
update0     u_update_unit               113.35   48.60
update1     u_update_unit               156.55   48.60
sequencer0  u_sequencer                 134.95   70.20
axi0        u_axi_regs                  91.75    59.40
reader0     u_sample_reader             37.58    113.40
reader1     u_sample_reader             91.80    135.00
ingest0     u_sample_ingest             26.95    102.60
stream0     u_est_stream                275.35   113.13
==========  ==========================  =======  =======

The cells of a group are named ``spare_GROUP_*``, and their tie net
``spare_GROUP_low``.

9. Release 1.2 changes
======================

Release 1.2 is a change in the metal layers alone, made on the routed database of
release 1.1. The ID register's VERSION field reads 0x12 in place of 0x01, with the major
release in bits 15 to 12 and the minor release in bits 11 to 8 (section 5.3 of the
interface). Nothing else changes at the ports. Every cell of release 1.1, fill included,
keeps its master, place and orientation, and the outline, pins, clock tree, supply
wiring and the layers V7, M8, V8 and M9 are unchanged.

9.1 Read data
-------------

The ID term enters the read data only when the read address register holds offset
0x000. Of the version field, bit 8 loses that term, and bits 9 and 12 gain it. Each of
the three read-data registers ``s_axi_rdata[8]``, ``s_axi_rdata[9]`` and
``s_axi_rdata[12]`` loads its read data through an AND-OR gate whose other term holds
the register. The change takes the read data at that gate's input, on the functional
side of the scan flip-flop, and leaves the hold term and the scan path as they were.
The offset-0x000 decode and its complement already exist in the routed netlist, so no
decode is rebuilt.

9.2 Spare cells used
--------------------

Three spare cells of the group ``axi0`` beside the AXI4-Lite registers take the new
function, as the following table gives. A spare's inputs that the function does not use
stay tied low.

======================  =====  ===========================================  ================================
Spare                   Cell   Inputs                                       Output
======================  =====  ===========================================  ================================
``spare_axi0_nor2_0``   NOR2   Complement of bit 8's read data, decode      Bit 8's read data and not decode
``spare_axi0_nand2_0``  NAND2  Complements of bit 12's read data and of     Bit 12's read data or decode
                               the decode
``spare_axi0_ao22_0``   AO22   Bit 9's read data on A1 and A2, decode on    Bit 9's read data or decode
                               B1 and B2
======================  =====  ===========================================  ================================

The gates that drove the old read data of bits 8 and 12 keep their places and their
driven inputs, with their outputs left open. The group keeps 10 of its 13 spares, and
the other twelve groups all of theirs.

9.3 Routing
-----------

The router moves neighbouring wires and clock trunks even where wiring is fixed, so the
nets that the change touches are routed in a separate session from the DEF, with every
other net held there as special wiring, on M2 to M7. Their wiring is then spliced into
the patched DEF. The touched nets are the three new read-data nets, the nets that
gained or lost a pin and the group's tie net, eleven in all. No clock net is among them.

10. The 1.125 GHz grade
=======================

The 1.125 GHz grade is a second implementation of release 1.2's function for a chip
that runs its FFT and detector at 1.125 GHz. It is built afresh from release 1.2's RTL
with one more change, the ID register's GRADE field in bits 7 to 4, which reads 1, so
the grade reads 0x5945_1211 (section 5.3 of the interface). Synthesis, scan, floorplan,
grid, placement, clock tree, routing and fill run at the grade's clock. The level name
is ``yushan_est`` as in every release, and its sign-off configuration is
``yushan_est_1125``.

10.1 Clocks
-----------

The grade's clocks are given in the following table.

============  =========================  ==================  =====
Clock         Frequency                  Period constrained  Mode
============  =========================  ==================  =====
clk           1.125 GHz                  888.88 ps           func
clk_axi       562.5 MHz, divided by two  1777.76 ps          func
clk, clk_axi  200 MHz                    5.0 ns              shift
============  =========================  ==================  =====

The uncertainties (30 ps for setup, 8 ps for hold), the derates, hold at FF, the
insertion caps (350 and 420 ps), the skew cap (80 ps per domain), the clk_axi mean
within 30 ps of clk's and the SLVT cap (28% of cells) are those of release 1.0.

10.2 Port budgets
-----------------

The port budgets stay in picoseconds, as at 1.0625 GHz: 380 ps of input delay and
420 ps of output delay on the clk interfaces, and 940 ps each way on AXI4-Lite. The
paths of the FFT and the detector to and from the edge keep their delay at the faster
clock, so the block's share of each edge path is 52 ps shorter than at 1.0625 GHz.
Every input is still registered at the edge and every output still leaves a register.

10.3 Drop-in outline
--------------------

The grade is a drop-in for release 1.2. The die (292.14 x 225.72 um), the macro places
and orientations, the pins with their places, shapes and layers, the supply pins and
the bump feed points are those of release 1.2, made by release 1.0's floorplan, pin
and grid scripts. A parent can take either grade's LEF without a change to its
floorplan. Only the placement, clock tree and routing inside the outline differ.

10.4 What the grade designs in
------------------------------

The grade builds in what release 1.1 added by ECO. Hold repair on the routed database
leaves at least 10 ps of hold at FF in both modes on every path, the scan and sample
inputs included. The 182 spare cells of release 1.1 (section 8.6), in the same 13
groups and mix, are created after global placement where each unit's registers are
densest, with their inputs tied low. The clock divider stays where release 1.0's tree
hangs it, and the clock tree stage stops when the clk and clk_axi means lie more than
30 ps apart. The SRAM clock pins are tapped early, as in section 7.3.

11. Release 1.3
===============

Release 1.3 is the low-power revision of the 1.125 GHz grade. It keeps the grade's
function, clocks, die, pins, supply pins and bump feed points, and changes how the
SRAM clocks and the clocks of idle units run. It is built afresh like the grade, from
release 1.2's RTL with the grade's patch and one more patch, at 888.88 ps, and reads
0x5945_1311 (VERSION 0x13, GRADE 1). Its sign-off configuration is ``yushan_est_1_3``,
with the grade's limits, constraints and modes.

11.1 SRAM clock gates
---------------------

The SRAM's Liberty view charges 1.345 pJ on each rising and each falling edge of its
clock, whether or not the SRAM is enabled, which is 3.03 mW per SRAM at 1.125 GHz. In
release 1.3 each SRAM wrapper drives the macro's clock pin from its own clock gate,
enabled by the SRAM's ``ce`` and opened by ``test_mode`` in the scan modes. Every read
and write has ``ce`` high, so the gate passes exactly the edges at which the SRAM acts,
and the data are unchanged.

The gate is placed beside the macro's clock pin and drives that pin alone. Its clock
pin is tapped from the ungated register tree so that the macro's clock pin arrives
about 50 ps ahead of the register tree's mean, as in section 7.3. The enable is
captured at the gate about 60 ps before the macro's pin and has over 250 ps of setup
slack at SS. The clock tree stage stops when a macro clock pin is not driven by a gate
of its own.

A gated SRAM sees no edge without a read, so it keeps its read data where the ungated
macro's model gives unknown data. Release 1.3's SRAM model therefore also turns its
read data unknown 1.25 clock periods after each read, unless another read has come by
then. The capture one cycle after a read sees the data, and any later use fails.

11.2 Unit clock gates
---------------------

Image compensation, the update unit and the estimate stream get clock gates of their
own, as the lanes and estimators have. Each gate is built from the clock-gate wrapper,
its enable is the unit's activity, the reset or a drain count, and ``test_mode`` opens
it in the scan modes. The registers that tell when the unit is active, the drain
counters and the registers that drive output ports stay on the ungated clock. The
gates open and close as the following table gives.

======================  ==========================================================  ===========
Unit                    Gate open                                                   Registers
======================  ==========================================================  ===========
Image compensation      In every cycle with a valid sample on the stage-1 bus, in   788
                        the four cycles after it, and in every cycle in which the
                        update unit loads the image coefficients
Update unit             From the cycle in which an update starts while angles or    1,211
                        ratio parts are issued, and for eight cycles after the
                        last issue (16 cycles an update with one lane)
Estimate stream         From the cycle after a read-out starts while the read       536
                        sequence is active, stalls included, and for two cycles
                        after the last read
======================  ==========================================================  ===========

Every gate is also open while the block reset is asserted. An assertion in each unit
holds that its gate is open in every cycle in which a register behind it must load a
value that is used. The estimate stream's output beat registers drive the ``est_*``
ports and stay on the ungated clock, as do the update unit's phase, slope and image
registers (608 bits), which load at each frame start and feed the lanes.

The other units stay on the ungated clock, for the reasons in the following table.

======================  ==========================================================
Unit                    Reason
======================  ==========================================================
Sample reader           Active on 89% of the workload's cycles
Sample ingest           Synthesis already gates 1,174 of its 1,200 registers
AXI4-Lite registers     119 registers on the half-rate clk_axi; the enable would
                        need the AXI inputs, which have the whole budget
Sequencer               44 registers, active on every cycle of a frame
======================  ==========================================================

11.3 Power goals
----------------

The saving of an SRAM's gate is its clock-pin power, 3.03 mW at 1.125 GHz, times the
fraction of cycles in which the SRAM is idle. The bench's workload was run on release
1.3's RTL with a counter on every SRAM (``make r13_duty``), which gives the enabled
fractions of the following table. The workload uses one lane, so three channel SRAMs
are never enabled.

=================  =================  =============  ================
SRAM               Enabled, workload  Enabled, gaps  Saving, workload
=================  =================  =============  ================
sample_ram_0 to 3  23.20% each        19.28% each    2.33 mW each
chan_ram_0         3.81%              2.96%          2.91 mW
chan_ram_1         0%                 0.99%          3.03 mW
chan_ram_2         0%                 0.49%          3.03 mW
chan_ram_3         0%                 0%             3.03 mW
resid_ram          3.81%              2.96%          2.91 mW
All nine                                             24.23 mW
=================  =================  =============  ================

The grade draws 91.02 mW on the workload at sign-off, so the SRAM gates alone bring it
to 66.79 mW. The goals of release 1.3 on the workload are at most 81.9 mW (10% below
the grade) and at most 67.8 mW (66.79 mW with a margin of 1 mW), so that one gate that
saves nothing fails the second goal. The unit gates of section 11.2 come on top. On
the idle-heavy case (``gaps``) the power must lie at least 20% below the grade's on
the same case, 87.22 mW at sign-off. Every power figure rests on the SRAMs'
typical-only Liberty view and the 4 mW estimate of each SRAM (section 7.4), so power
and IR drop are estimates.

11.4 Hold buffers and leakage
-----------------------------

The grade's hold buffers draw 0.21 mW on the workload (3,436 from the tree stage's
repair and 148 from the repair on the routed database), 0.23% of its power, so they
stay, since no cheaper fix could save more than that. The unit gates add hold buffers
where a register on the ungated clock launches into a gated one, above all in the update
unit and the estimate stream, and release 1.3 has 4,449 that draw 0.25 mW (0.39%). No
hold buffer drives an SRAM input in the grade or in release 1.3, since the SRAM clock
pins are tapped early.

Leakage at TT is 1.35 mW in both, 1.47% of the grade's power and 2.14% of release
1.3's. The SRAMs' Liberty views give 1.16 mW of it, which no flavour changes. The
standard cells leak 0.19 mW in release 1.3, and its 11,264 SLVT cells 0.13 mW of that
(0.20% of the total), so swapping them to LVT could save at most about 0.1 mW and would
take setup slack from the paths they serve. SLVT is therefore not swapped back.

11.5 Drop-in outline and verification
-------------------------------------

Release 1.3 has the grade's die, macro places and orientations, pins with their
places, shapes and layers, supply pins and bump feed points, made by the same scripts,
and its LEF compares equal to the grade's. It designs in what the grade does (section
10.4): at least 10 ps of hold at FF on every path, release 1.1's 182 spare cells in its
13 groups and mix, read from release 1.1's own table, and the clk_axi mean within 30 ps
of clk's.

Continuous integration runs the lock, design and bench checks of every configuration,
mutants and coverage on release 1.0's RTL and on release 1.3's, and the flow through
placement of the three bases that are built afresh (release 1.0, the grade and release
1.3), with the equivalence of their placed netlists, their early sign-off and their
floorplan and scan targets. Release 1.1's ECO stages, release 1.2's metal-only stage,
the routed views with their LEF comparisons and the other configurations' mutants and
coverage run with the whole sign-off of each configuration. Since the placed netlist
comes before the clock tree, the check that every macro clock pin is driven by its own
gate runs at the tree stage and again on the routed database.

12. Release 1.4
===============

Release 1.4 is release 1.3 built again with its gated register groups clocked with
the ungated registers. It keeps release 1.3's RTL, clock gates, function, die, pins,
supply pins and bump feed points, and reads 0x5945_1411 (VERSION 0x14, GRADE 1). Its
sign-off configuration is ``yushan_est_1_4``, with the grade's limits, constraints and
modes.

12.1 Cause
----------

Release 1.3's worst setup paths at SS run from image compensation's ``lane_z``
registers into the lane's rotation multiplier at +31.2 ps, against +50.8 ps in the
grade. Sign-off times the launch at 236.0 ps and the capture at 213.3 ps, but these are
the late and early arrivals under the 5% derates, 34 ps apart on each pin. The mean
arrivals of release 1.3's groups on its routed database are given in the following
table, against the mean of the clk registers that no unit gate clocks.

==========================  ===========  ===========
Group                       SS (ps)      FF (ps)
==========================  ===========  ===========
Ungated registers (4,776)   230.8        154.4
Tone estimator              -2.1         -4.9
User lane                   -4.6         -6.7
Estimate stream             -0.3         +0.5
Image compensation          -13.4        -12.7
Residual estimator          -2.2         -4.1
Update unit                 -11.3        -7.5
==========================  ===========  ===========

Image compensation's registers are thus clocked early, not late. On the worst path
the clock costs release 1.3 22.6 ps between late launch and early capture, against
36.3 ps in the grade, and the data path is 58 ps longer (790 against 732 ps), mostly
in LVT full adders where the grade has SLVT. The 865 hold buffers that release 1.3
has over the grade sit on scan links between clock groups (682 more) and on paths
from clk_axi into clk (401 more), while the functional paths from ungated into gated
registers need fewer (35 against 54).

12.2 Clock tree
---------------

The tree stage is changed for release 1.4 alone, from its settings, so that no earlier
tree changes. The tree builder hangs each unit gate like any sink. The stage then
measures the mean arrival of the ungated clk registers, moves each outermost unit
gate's clock pin from its leaf to a tap buffer, and hangs that buffer on the ungated
net whose arrival, plus the tap, the gate and the gate's own sub-tree, lands the
group's mean on the ungated mean. Gates that synthesis put inside a unit's domain stay
inside their parent's sub-tree. The tap buffer stands beside the tapped net's nearest
pin, because a long stub on an upper net delayed every register below it (16 ps on
the ungated mean with six gates hung from the far end). The tap is an SLVT buffer,
x2 to x12f, chosen for the smaller of the two corners' misses, since SLVT scales
between SS and FF as the tree's own buffers do (an LVT tap left the update unit's group
14 ps apart between the corners). Where one buffer misses the 5 ps aim, the tap becomes
two SLVT buffers.

The SRAM taps are set after the unit gates, and then all taps are aimed again twice
at the ungated mean as it then stands, because the SRAM taps and the clk_axi delays
load the upper tree. An SRAM's lead serves the 50 ps hold time of its inputs, so it is
aimed at 45 ps at FF, where the lead is shortest. That is about 65 ps at SS, and
release 1.3's routed SRAMs led their writers by 37 to 48 ps at FF with no hold buffer
on an SRAM input. The stage stops when the group means, ungated included, spread over
more than 10 ps at SS or at FF after timing repair.

Routing moved the update unit's group about 9 ps earlier at both corners than the
tree stage's placement estimate, so the taps are aimed again on the routed database,
before any hold repair there. Each outermost gate's tap buffer and the delay buffer
ahead of it may take any size from x2 to x12f in SLVT or LVT, and the delay buffer
may be added or taken out. Of the configurations whose worst setup at SS stays at or
above 40 ps (or the routed slack, if lower), the stage keeps the one with the smallest
larger spread of the two corners, and among those within 0.2 ps the one that moves the
group least, since every move costs setup on some path. The changed cells are
legalized with every other cell locked, their nets are rerouted, and the groups are
measured again on extracted wires. A second round follows where the spread is still
over 8 ps. After the hold repair a trim may swap a tap, a unit gate or a buffer that a
unit gate drives to its other flavour, which has the same outline, where that narrows
the spread and keeps setup and hold. The own check ``r14_groups`` reads the routed
database at each corner in a session of its own, lists the groups and each SRAM's
lead over the groups of the registers that drive its inputs, and fails when the
group means, ungated included, spread over more than 10 ps at SS or at FF.

12.3 Hold buffers
-----------------

No hold buffer drives another, so their number is close to the number of endpoints
that would miss hold. Two changes in release 1.4 lower it. Hold repair, and no other
repair, may take the LVT HB delay cells, with which release 1.4's first layouts had
3,981 hold buffers against 4,433 without. Port buffers and setup repair keep to the
cells of release 1.3, and the buffers that meet the ports are held from the tree
stage on, since the wider setup margin's repair took one out. The scan chains walk each region's clk flip-flops one clock
group after another, since in those layouts a link between two groups carried 1.3
buffers on average and a link inside a group 0.21. The own check ``r14_hold_buffers`` counts the
buffers by cause and fails above the grade's 3,584.

The tree stage repairs hold on placement parasitics and the route stage on global
routes, each with a margin, and on extracted wires many of their buffers give more
delay than their paths need. After the taps are aimed again, a stage on the routed
database removes a repair buffer where every path through it keeps the hold ECO's
target without the buffer's delay, plus 2 ps for the wire that its driver takes over,
in both modes at SS, TT and FF. The targets are 13 ps, 17 ps from input ports and
6 ps from the AXI inputs. A buffer on a worst path of another removed buffer stays, as
do the buffers on port nets. The hold ECO that follows buffers every endpoint left
under its target.

12.4 Margin and recovery
------------------------

The tree stage's repair aims at 25 ps of setup and the repair on global routes at
20 ps, against 5 ps in release 1.3. After the hold repair on the routed database,
SLVT cells go back to LVT where every path through them keeps 40 ps of setup at SS and
no hold check under 20 ps at TT or FF loses slack. Cell sizes stay, because a smaller
ASAP7 cell has another outline and the reroute that it needs moved nets that were not
touched. The goals are setup of at least 40 ps at SS, hold of at least 10 ps at FF and
at most release 1.3's 62.87 mW on the workload.

13. Release 1.5
===============

Release 1.5 is release 1.4 with the removal of the other users of section 3.7 and the
AXI4-Lite slave held in reset by the clk reset (interface, section 6). It keeps release
1.4's clock gates, taps, die, pins, supply pins and bump feed points, and reads
0x5945_1511 (VERSION 0x15, GRADE 1). Its sign-off configuration is ``yushan_est_1_5``,
with the grade's limits, constraints and modes and release 1.4's goals.

In release 1.5 every update holds the next pass, and the read-out, until its removal and
angles end, so each pass of a frame of U users takes 7,783 + 38 (U - 1) cycles (7,821,
7,859 and 7,897 for two, three and four users) against the 7,783 of section 5, and a
read of IMAGE, CPE or SLOPE during an update returns the old or the new value. Release
1.6 (section 14) restores the pass time.

13.1 Removal step
-----------------

The update unit holds the step's datapath behind its own clock gate. One 32 x 20
signed multiplier, formed of two 32 x 10 half products like the image ratio's, serves
the 36 products of each other user: 16 for the projection, two for the weight, two for
the next user's squared mean and 16 for the terms. Its operands, half products, sum
and rounding each take a register. A second sine table, read through the update
unit's phase select, gives the codes, and a one-bit-a-cycle divider gives the
reciprocal in 19 cycles. Each user's codes, mean and reciprocal are made while the
previous user's products run, and the first one's from the pass's go on, since the
phases cannot change between the go and the update. The four totals of a lane are
held in 34 bits until the last user, then saturated to 30 bits for the CORDIC.
Release 1.5 has 11,326 flip-flops, 893 more than release 1.4, and 57,429 cells at
synthesis.

13.2 Layout
-----------

On release 1.5's first layout, the route stage's hold buffers took the tone
estimator's correlation multiplier path from +42.3 to +26.0 ps on global routes, and
the finished database kept +32.9 ps at SS in the layout tool. The route stage of
release 1.5 therefore repairs setup to 35 ps, and again to 35 ps after its hold repair,
where release 1.4 repairs to 20 ps once, before the hold repair. The flavour trim then
takes SLVT cells back to LVT down to its 40 ps floor. The tap aim keeps a gate's tap
chain as it was where no configuration keeps the setup floor. Hold buffers are held to
the grade's 3,584 in proportion to the flip-flops, 3,894 for release 1.5's 11,326.

14. Release 1.6
===============

Release 1.6 is release 1.5 with the pass time of section 5 restored: every pass starts
7,783 cycles after the one before in frames of one to four users, where release 1.5
takes 38 cycles more for each further user. The removal, its results and the 18-cycle
latency are release 1.5's, and the expected files are those of ``tests/cases_1_5``. It
keeps release 1.5's die, pins, supply pins, bump feed points, constraints, modes and
goals, and reads 0x5945_1611 (VERSION 0x16, GRADE 1). Its sign-off configuration is
``yushan_est_1_6``.

14.1 Changes
------------

The changes are given in the following table.

===============  ===========================================================================
Unit             Change
===============  ===========================================================================
Update unit      Releases the next pass, and after the last pass the read-out, once the
                 image coefficients are stored where that pass serves other users
                 (section 5). Takes the lane users of a running removal from its own copy
                 of the pass base, and starts the next pass's code prologue only once its
                 angles are stored.
Tone estimator   Keeps a lane's symbol and slope sums in two banks, each behind a clock
                 gate of its own, and shows the update unit the bank of the last finished
                 pass (section 5).
Sequencer        Starts the next pass or the read-out on the update unit's release, and
                 marks for the estimators the cycle in which the sums are final.
AXI4-Lite slave  A read of IMAGE, CPE or SLOPE waits while an update runs (interface,
                 section 5.3), since the update can end after the block is idle again.
===============  ===========================================================================

The bank gates are unit gates like those of release 1.4, each tapped from the
ungated tree (section 12), so release 1.6 has eight register groups besides the
ungated registers. Release 1.6 has 11,629 flip-flops, 303 more than release 1.5: the
second bank of the lane's sums (300), the bank select and the update unit's release
and prologue flags. Synthesis gives 58,045 cells.

14.2 Layout
-----------

Release 1.6 is laid out with release 1.5's flow and settings. Hold buffers are held to
the grade's 3,584 in proportion to the flip-flops, 3,997 for release 1.6's 11,629.
