=====================================
Yushan-EST Design Review
=====================================

1. Findings
===========

The architecture plan was reviewed against the requirements by reviewers with no part in
it, who worked concrete cases through it. A second reading of the plan added the sample
stream case S1. Each finding is given in the following table with its failing case, its
severity, the fix and the test or run that covers it. The findings of release 1.1, an
ECO on release 1.0's routed database, are given in section 2, and those of release 1.2,
a change in the metal layers alone on release 1.1's, in section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tone pair 0 of antenna 0 needs words 0, 60, 61, 121, 122, 182, 183 and 243 of one
       single-port macro within a few cycles. With one access a cycle the reader issues a
       sample every two cycles and a pass takes 15,488 cycles.
     - Serious
     - A 512-bit pair buffer per antenna, filled in the 24 cycles in which the other
       antennas are issued (eight reads per macro every 32 cycles). The latency counts
       from the issue out of the buffer.
     - Testbench run ``workload``: whole frames bit-exact against the model.
   * - R2
     - Ten phase errors on a serial CORDIC of 6 to 8 cycles each take 60 to 80 cycles,
       against 38 left of 7,800 after 7,744 samples and 18 of drain.
     - Serious
     - CORDIC pipelined to one angle a cycle with all angles back to back, a pipelined
       reciprocal path beside it, the next pass's pair buffers primed during the update.
     - ``FIGURE iteration_cycles`` of run ``workload``, bound 7,800 by the sign-off goal
       ``bench_iteration_cycles``.
   * - R3
     - The divider's phase register held clear by a synchronous reset gives a constant
       enable: clk_axi stops during rst_n, and the clk_axi domain never takes its reset
       when both resets are released together.
     - Serious
     - During rst_n the divider passes every pulse and the clk_axi domain is held in
       reset. Dividing starts at a fixed clk edge after release, and the clk_axi domain
       leaves reset two clk_axi cycles later.
     - Runs ``reset_both`` (both released in the same cycle from a random start, an AXI
       access in the first cycle after) and the four-state run.
   * - R4
     - A clock gate whose enable resets to idle stays closed during reset. An idle lane
       through a one-user frame keeps random write enables, which write a channel SRAM
       when the next two-user frame opens the gate.
     - Serious
     - Every clock-gate enable is ORed with its domain's reset, and the gate's latch
       cycle counts in the minimum reset length.
     - Run ``user1`` (one user, then two users) from random and all-ones starts in the
       gate-level simulation of sign-off, and the four-state run.
   * - R5
     - With the divider at the root and the register file near the clock pin, clk_axi's
       mean arrival can lie 150 ps ahead of clk's. Read data then misses a parent
       master's hold by about 60 ps at the fast corner while block sign-off passes.
     - Serious
     - The clk_axi branch is delayed so that its registers' mean arrival lies within
       30 ps of clk's. The interface states the edge from which the budgets count.
     - The project's clock script on the routed database (offset of the two means).
   * - R6
     - The periods were rounded up (0.9412 ns for 0.941176 ns).
     - Minor
     - Periods 0.94117 ns and 1.88234 ns. Shift mode has its own optional clk_axi entry.
     - Sign-off check ``sdc``.
   * - R7
     - With four users every code of ``est_user`` is taken, so residual words cannot be
       told from channel words.
     - Minor
     - An ``est_resid`` flag on the estimate port.
     - Runs ``workload`` and ``users4`` check the flag on every beat.
   * - R8
     - The iteration figure could come from a frame with more users than lanes, which
       reads about 15,500 cycles.
     - Minor
     - Only the workload run, with as many users as lanes, prints the figure.
     - Run ``workload``.
   * - R9
     - The unit estimate summed to 48,000 cells, and hold repair on 2,394 SRAM inputs at
       about 62 ps each needs 7,000 to 12,000 buffers.
     - Minor
     - Estimate corrected to about 55,000 cells with two lanes. The SRAM clock pins are
       tapped about 50 ps ahead of the register tree's mean.
     - Cell count at synthesis; hold buffer count after the clock tree.
   * - R10
     - ``axi_phase`` from the divider's root register arrives about 250 ps before the
       mean and fails the port window and output hold.
     - Minor
     - ``axi_phase`` leaves a copy of the phase register placed on the register tree.
     - Sign-off checks ``clocks`` and ``slack`` (output hold).
   * - S1
     - The FFT has sent 1,000 of 1,936 beats and holds beat 1,001 with sample_valid high
       and sample_ready low when frame_abort arrives. Under valid/ready rules it keeps
       that beat, which the next frame then stores as tone -244 of symbol 0, shifting
       every later sample by one tone. rst_n during loading does the same.
     - Serious
     - A ``sample_first`` flag on the sample stream. While loading, the block discards
       beats until the first beat with ``sample_first`` set.
     - Run ``abort``: a leftover beat held across the abort, then a frame that must come
       out bit-exact. Run ``reset_clk`` likewise for rst_n.
   * - S2
     - With one lane, the lane's activity was held from one pass's go to the next, so
       the lane and both estimators were clocked through every update, the read-out and
       every gap between frames. Their clock gates never closed and their drain counts
       never ran.
     - Minor
     - The sequencer gives the pass's users apart from the units' activity, which ends
       at the pass's last issue or an abort. Each unit's drain count covers the samples
       still in its pipeline, and its gate stays closed until the next go.
     - Assertions that each gate is open while a sample is in its pipeline and that
       every lane's gate enable is low once the sequencer has idled 17 cycles. Run
       ``gaps``: back-to-back frames and random gaps, bit-exact.

2. Release 1.1
==============

Release 1.1 changes the released block by an ECO. The plan of the ECO was read before
any work on it, and the findings of that reading are E1 to E5. E6 to E12 are the faults
of release 1.0 that the ECO mends, and the faults found while it was made. Each is given
in the following table in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A base taken from a release tag fails, because the repository keeps only its
       branch and no tag.
     - Serious
     - The base is release 1.0's routed database, rebuilt by ``make final`` from the
       unchanged tree. ``make eco_base`` copies it only when the MD5 of its DEF equals
       that of run 7, and stops with a message otherwise.
     - ``eco/base.md5``, the fault ``base_changed``, run 8.
   * - E2
     - With the RTL edited in place, ``make signoff`` lays the new RTL out from scratch in
       ``build/yushan_est``. Either a new layout is signed off, whose frozen placement
       fails on almost every cell, or make overwrites the ECO. ``make copy_views`` would
       overwrite release 1.0's views, and the faults name release 1.0's databases.
     - Serious
     - The RTL and bench changes are patches in ``eco/``, applied to a copy in
       ``build/yushan_est_eco``, with their own synthesis, configuration, faults and
       views (``views/eco``).
     - Both configurations signed off in run 8. Release 1.0's DEF unchanged.
   * - E3
     - The dont-use list bars the kit's delay cells, and the scan check follows a scan
       input back through buffers and inverters only, so a delay cell behind
       ``scan_in`` fails every chain.
     - Minor
     - The hold stage adds ``BUFx2_ASAP7_75t_L`` cells, which the check follows and the
       dont-use list allows. Neither changes.
     - The own scan check on the ECO database (10,424 of 10,424 flip-flops on their
       chains) and the scan shift simulation.
   * - E4
     - A resized cell that detailed placement moves fails the frozen check's placement.
     - Minor
     - Every cell of release 1.0 is locked around each legalization, and a cell is
       resized only where its new master fits in place. The ECO resized none.
     - Sign-off check ``frozen`` (placement, clock tree) in run 8.
   * - E5
     - The router moves untouched neighbours and clock trunks, and the frozen check's
       clock tree item compares only cells, places and sinks, so a claim that only the
       touched nets change cannot be shown.
     - Minor
     - Each stage reports every net whose wires differ from its start, with the clock
       nets among them named, and the clock figures come from the own clock check.
     - Stage reports in run 8 (no clock net rerouted), the own clock check.
   * - E6
     - After an abort in mid-pass the residual estimator's clock gate stays open until the
       next frame's first pass, because the aborted pass's last sample never arrives.
     - Minor
     - The gate follows the estimator's activity and drain count alone (specification,
       section 8).
     - Assertion that the gate is closed 31 cycles after an abort. Runs ``abort`` and
       ``abort_points``.
   * - E7
     - A lane's gate closes 16 cycles after a pass's last issue, where its pipeline has
       drained after 11.
     - Minor
     - The lane's drain count is 10 cycles, from the pipeline's depth (specification,
       section 8.2).
     - Assertions that the gate is closed 12 cycles after the last issue and open while
       a sample is in the lane. A drain of 9 fails the second.
   * - E8
     - Hold at FF is +1.9 ps on ``scan_in[1]`` and +6.9 ps on ``sample_data[50]``, and
       the parent's flat timing reads hold inside a block 4 to 6 ps worse, so these
       ports would fail there.
     - Serious
     - A buffer behind each scan and sample input, and ahead of any endpoint still short,
       to at least +10 ps at every corner (specification, section 8.5).
     - Sign-off goal ``hold_slack_ns`` at least 0.010 in the ECO's configuration.
   * - E9
     - The layout has no spare cells, so no later change can be made in the metal layers
       alone.
     - Minor
     - 182 tied spare cells in 13 groups near the units' registers (specification,
       section 8.6).
     - Stage report of ``12_spares``. Sign-off checks ``structure`` and ``frozen``.
   * - E10
     - Mutant 99, the lane's gate enable term inverted, survives, because it changes only
       power and mutant runs carry no assertions.
     - Minor
     - None in the design. The bench cannot observe a gate enable at the ports.
     - Listed in the README as a known limit.
   * - E11
     - The fixed-latency assertion expects a channel word from samples that the reader
       issues in the two cycles after an abort and the lanes drop. The ``abort`` run with
       bench seeds 16, 22 and 23 fails it, on release 1.0's RTL too.
     - Minor
     - The assertion counts a lane's word only while the lane takes samples. The function
       is unchanged.
     - Run ``abort`` with bench seeds 1 to 48. A write enable held low for one word still
       fails the assertion.
   * - E12
     - ``make signoff`` on a clean clone rewrote the committed congestion picture without
       its run label, so a release run left the checkout changed.
     - Minor
     - The pictures are written under ``build/`` and copied into ``doc/images`` only by
       ``make pictures``.
     - Run 8: the checkout is clean after ``make release``.

3. Release 1.2
==============

Release 1.2 changes the ID register's version field in the metal layers alone. The plan
of the change was read before any work on it, and the findings of that reading are M1
to M7. M8 and on were found while it was made. Each is given in the following table in
the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The rails lie on M1 and M2 and the straps on M5 to M9. A frozen check of whole
       layers on M8 and M9 alone passes a moved M5 strap and leaves V7 and V8 unchecked.
     - Serious
     - The frozen layers are V7, M8, V8 and M9, and an own comparison of the supply
       nets' special wiring against release 1.1's DEF fails on any difference.
     - Fault ``r12_strap_moved`` (a VDD strap on M5 moved) fails ``make r12_supply``.
   * - M2
     - The router reroutes untouched neighbours and clock trunks, which a frozen check
       with M1 to M7 free and a clock-tree check of cells, places and sinks both pass.
       Release 1.1's stages touched 365 nets and 384 were rerouted.
     - Serious
     - The touched nets are routed in a scratch session from the DEF with every other
       net held as special wiring, and spliced into the patched DEF. A goal holds
       sign-off's ``nets_rerouted`` to the 11 nets of the stage's list, and an own
       comparison of every net's wiring fails on a changed net outside that list.
     - Fault ``r12_net_rerouted`` (one untouched net's wiring changed) fails
       ``make r12_rerouted``.
   * - M3
     - Had synthesis merged the offset-0x000 decode with offset 0x008's, one group's
       NAND3 and NOR3 could not rebuild it, and a group has no tie-high cell.
     - Minor
     - The stage looks for the decode net and its complement first (both exist), takes
       a second group only where one cannot serve, builds any 1 from a spare with tied
       low inputs, and joins the read data ahead of the scan flip-flops' D pins.
     - ``reports/14_metal.rpt``: one group used, no constant needed.
   * - M4
     - Release 1.1's stage stamps follow every file in ``constraints/``, so a release
       1.2 file there would rerun its four stages.
     - Minor
     - Release 1.2 keeps its files out of ``constraints/`` and out of every input of
       release 1.1's stages.
     - Release run: release 1.1's stages are not rerun by release 1.2's.
   * - M5
     - The floorplan and scan target check counted fill in the cell area and fails
       above 56%. Release 1.2 keeps its fill, so the check would fail on it.
     - Serious
     - The check leaves fill out of the cell area, as the SLVT check does. Releases 1.0
       and 1.1 run it before fill and read the same figures.
     - Faults ``r12_die_widened`` and ``r12_scan_link_skip`` fail ``make r12_check``
       with fill in place.
   * - M6
     - Faults of a moved cell or a changed M8 shape would test only sign-off's own
       frozen check.
     - Minor
     - The faults of release 1.2 are its own: the base sum, the supply comparison, the
       rerouted-net comparison and the ID that the bench expects.
     - ``signoff/yushan_est_1_2.faults.toml``.
   * - M7
     - Read literally, an equivalence check with the patched copy would compare a
       netlist with a netlist.
     - Minor
     - The project's equivalence check proves release 1.2's netlist against the patched
       RTL. The copy's synthesis serves sign-off's equiv check.
     - ``make r12_equivalence``.
   * - M8
     - The spares and their tie nets are dont_touch, so disconnecting a spare's input
       stops the database edit.
     - Minor
     - The stage lifts dont_touch for each edit and sets it again, and the last session
       restores it on every spare and tie net, since a DEF does not carry it.
     - ``make r12_metal``: 14 connections changed, 182 spares dont_touch afterwards.
   * - M9
     - The new wires couple into neighbouring nets. The clock-to-output of
       ``s_axi_rdata[9]`` rose by 12.3 ps at SS, where its QN net took 1.2 fF more.
     - Minor
     - None needed: the output keeps its budget, and sign-off's slack is unchanged. The
       interface's section 7.7 gives the changed arcs.
     - Run 9: SIGNOFF PASS at the release bars, views read back.
   * - M10
     - The port delays refer to the register whose arrival is nearest the mean, and
       arrivals that moved by under a femtosecond chose another one, 1.76 ps earlier at
       SS, so the project's hold table reads the inputs 1.8 ps lower there.
     - Minor
     - None needed: sign-off's hold figures are equal in both releases. The run record
       gives the cause.
     - ``make hold_tables`` of run 9.
   * - M11
     - The database read back from the spliced DEF writes the VDD and VSS PIN sections
       of the abstract first, so the LEF differs from release 1.1's as text.
     - Minor
     - None needed: the 536 PIN sections and the obstructions are equal, and the views
       read back.
     - ``make r12_read_views`` of run 9.


4. The 1.125 GHz grade
======================

The 1.125 GHz grade implements release 1.2's function afresh at 888.88 ps. The plan of
the grade was read against the requirements and the repository before the work, and the
findings of that reading are G1 to G5. G6 and G7 were found in release 1.2's records. Each
is given in the following table in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The synthesis script read ``constraints/func.sdc`` by a fixed path, so the grade
       would have been synthesized at 941.17 ps without an error. The earlier releases'
       stages depend on ``constraints/*.sdc``, the layout environment fixed
       ``SDC_FILES``, and the shared entries held the 941.17 ps modes.
     - Serious
     - Synthesis takes ``SYNTH_SDC`` (release 1.0's file by default) and prints the
       path, and the grade's rule stops unless it names the grade's file. The grade's
       SDCs are in ``constraints/1125/``, and the modes are in one file per
       implementation.
     - Fault ``g_synth_base_sdc``. Releases 1.0 to 1.2 rebuild with their DEF MD5s.
   * - G2
     - The CORDIC's two worst stages are consecutive, so useful skew that helps one
       takes from the next.
     - Minor
     - No skew is used. The grade closed with synthesis at its own period, and neither
       SLVT placement by hand, skew nor an RTL change was needed.
     - Run 10, section 1.
   * - G3
     - With the divider at the root, clk_axi's mean would lie about 150 ps ahead of
       clk's, and the tree stage only warned when clk_axi was late.
     - Serious
     - The divider stays where release 1.0's tree hangs it, and the clock tree stage
       stops when the two means lie more than 30 ps apart.
     - Fault ``g_axi_branch_late`` (six delay cells behind the divider's gate: the
       stage stops at +343.0 ps).
   * - G4
     - The grade would read release 1.2's ID.
     - Serious
     - The ID register has a GRADE field in bits 7 to 4, and the grade reads
       0x5945_1211. The bench expects the value of the implementation under test.
     - The grade's bench (``make grade_bench``).
   * - G5
     - CI stood at 19 min 17 s against its 20-minute aim, and the grade adds its own
       chain.
     - Minor
     - The grade's chain runs in a make of its own beside the releases' chain.
     - CI's time in the README.
   * - G6
     - The specification says that each SRAM counts 4 mW, while sign-off adds the 4 mW
       to the Liberty's own clock-pin energy of about 3 mW, so each SRAM counts about
       7 mW.
     - Minor
     - The specification and the run records state the SRAM power as sign-off takes
       it, and that the power and IR-drop figures lie above what 4 mW per SRAM would
       give.
     - Specification section 7.4, run 10.
   * - G7
     - Release 1.2's release run found no locked files for release 1.0's lock item,
       since the copy was placed beside the clone after that sign-off began.
     - Minor
     - The release run of the grade has the locked files beside the clone from its
       start.
     - Run 10.

5. Release 1.3
==============

Release 1.3 is the low-power revision of the 1.125 GHz grade. Its plan was read before
the work, and the findings of that reading are P1 to P5. P6 to P8 were found in the
grade's records and in the work. Each is given in the following table in the same form
as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bench's SRAM model turns read data unknown on every edge without a read. A
       gated SRAM sees no such edge and holds its data, so a reader that uses read
       data a cycle late would pass release 1.3's bench and fail the grade's.
     - Serious
     - Release 1.3's model (``tb/fakeram7_256x256_timed.sv``) also turns read data
       unknown 1.25 periods after each read unless another read came. The bench,
       gate-level and mutant runs of release 1.3 use it.
     - Fault ``r13_est_read_late`` (one more tag stage in the estimate stream: the
       bench fails). Run alone with one read at a time, the same fault passes with the
       old model on gated SRAMs and fails with the timed one.
   * - P2
     - The clock tree stage took every macro clock pin off the clock net and hung it on
       a tap buffer, so the gate would have driven nothing. As a plain gate sink the
       macro pin would land about 75 ps late.
     - Serious
     - The stage taps each SRAM gate's clock pin instead, keeps the macro on the gate,
       places the gate beside the macro's clock pin, sizes it (the x2 gate took 68 ps
       into the macro pin), and stops when a macro clock pin has no gate of its own.
     - Faults ``r13_gate_bypassed_placed`` (the tree stage stops) and
       ``r13_gate_bypassed_routed`` (``make r13_sram_gates`` fails).
   * - P3
     - Three whole sign-offs side by side would take about 45 GB of 48 GB and
       oversubscribe 15 cores.
     - Serious
     - ``make signoff`` and ``make release`` hold at most two sign-offs at a time
       (``tools/signoff_slot.sh``).
     - Run 11, the release run.
   * - P4
     - The SRAM's 28.65 mW in the grade hold 1.16 mW of leakage and about 0.25 mW of
       input-pin energy, so not all of it can be saved.
     - Minor
     - The saving is derived from 3.03 mW of clock-pin power per SRAM alone.
     - Specification section 11.3.
   * - P5
     - The channel and residual SRAMs alone save more than a 10% goal needs, so four
       failed sample-SRAM gates would pass.
     - Minor
     - A second goal of 67.8 mW from the measured duties, and a check of each SRAM's
       clock-pin power against its expected figure.
     - Fault ``r13_power_ungated`` (the grade's tables fail on all nine SRAMs).
   * - P6
     - The grade's spare check compared its groups with a copy of release 1.1's mix.
     - Minor
     - The grade and release 1.3 read release 1.1's own table from its spare stage.
     - The grade's DEF rebuilt with its MD5.
   * - P7
     - The unit gates move registers behind a gate while the registers that launch into
       them stay on the ungated clock, which arrives earlier.
     - Minor
     - Hold repair adds buffers there (865 more than the grade in all, in the update
       unit and the estimate stream). They draw 0.25 mW in all.
     - Run 11, section 3.
   * - P8
     - The power tables' SRAM columns took the period from the fastest macro clock,
       which is wrong once every macro clock is gated.
     - Minor
     - The period is the bench's, and the ungated and gated clock-pin power are
       separate columns.
     - Run 11, section 2.

6. Release 1.4
==============

Release 1.4 is release 1.3 built again with its gated register groups clocked with
the ungated registers. Its plan was read before the work, and the findings of that
reading are Q1 to Q6. Q7 and Q8 were found in the work. Each is given in the following
table in the same form as section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A group check against the mean over all registers follows the gated groups,
       which hold over a third of the registers, and passes release 1.3's tree.
     - Serious
     - The reference is the ungated registers' mean, and the check fails on the
       spread of all group means, ungated included, at SS or at FF.
     - ``r14_groups`` fails on release 1.3's routed database (13.4 ps at SS).
   * - Q2
     - A gate that synthesis nests in a unit gate's domain, hung on the ungated tree,
       loads while the unit is gated off.
     - Serious
     - Only outermost unit gates are tapped, and nested gates stay in their parent's
       sub-tree.
     - Equivalence of the final netlist with the patched RTL (sign-off's ``equiv``
       and ``r14_final_equivalence``).
   * - Q3
     - Taps judged on placement parasitics can pass the tree stage and fail after
       routing.
     - Serious
     - Sized taps with a 5 ps aim, the taps aimed again on the routed database
       with a reroute of the changed nets, a flavour trim and the group check on
       the routed database. Routing had moved the update unit's group by about
       9 ps, and after the second aim the spread is 8.3 ps at SS and 7.1 ps at FF.
     - ``r14_groups`` at SS and FF, and the fault ``r14_group_late``.
   * - Q4
     - A change to the shared tree script rebuilds every earlier tree.
     - Serious
     - Every new step of ``cts.tcl``, ``route.tcl`` and ``scan_stitch.tcl`` is
       switched on from release 1.4's settings alone.
     - The five earlier DEFs rebuilt with their recorded MD5s after each change and
       in run 12, the release run.
   * - Q5
     - Moving the grade's and release 1.3's placements out of CI takes their early
       sign-off with them.
     - Serious
     - Their early sign-off runs in CI on their synthesized netlists.
     - ``make ci`` (``grade_synth_early``, ``r13_synth_early``).
   * - Q6
     - Re-hung groups move the mean and shrink the SRAMs' lead.
     - Minor
     - The unit gates are tapped first, the SRAM taps after, and all are aimed again
       together. The SRAM lead is aimed at FF.
     - ``r14_groups`` lists each SRAM's lead over its writers (38.5 to 55.9 ps at FF
       in run 12).
   * - Q7
     - Freed for every repair, the HB delay cells became port buffers and setup
       rebuffers, and the wider setup repair took a port's buffer out.
     - Serious
     - The HB cells are free for hold repair alone, and the port buffers are held from
       the tree stage to the end of routing.
     - Sign-off's ``electrical`` (port_buffers).
   * - Q8
     - The plan's cause, gated groups clocked late, did not hold on release 1.3's
       routed database, where they are early.
     - Minor
     - Specification section 12.1 gives the measured cause, and the hold buffers'
       excess was taken on by the group-by-group scan chains.
     - ``r14_hold_buffers`` by cause.
