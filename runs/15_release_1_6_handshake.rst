============================================
Run 15: Release 1.6, Handshake in an Update
============================================

The interface promised that a read of IMAGE, CPE or SLOPE in release 1.6 waits for a
running update and returns its new value, also after an abort. Where the next frame's
handshake is taken before that update's last store, the read returns the next frame's
start values instead. The logic is right and the documents were corrected. Release
1.6 is now commit 78806ad, which differs from 728cad6 (run 14) in the documents and in
one comment of the RTL, and this record gives the finding and the release run that
rebuilt and signed off that commit.

1. The finding
==============

After an abort, an update that has started runs on, and its last store can come after
the block is idle again (cycle 38 + 38 (U - 1) of a frame of U users). The next
frame's handshake may come two cycles after the abort. The update unit clears its busy
flag on ``frame_start`` and loads every register with the frame's start values in the
same edge (``rtl/update_unit.sv``, the busy register and the CPE, SLOPE and IMAGE
state). The AXI4-Lite slave's read wait follows that busy flag, so a waiting read is
answered after the start values are loaded, and the update's values that were not yet
stored never show.

A copy of the bench with a probe test (not committed) showed it with three iterations
and an abort 35 cycles after an update's start. A read of IMAGE0 was taken 7 cycles
after the abort and the next frame's handshake 13 cycles after it. The read was
answered 4 cycles after the handshake, as the following table gives. Cycles are the
bench's.

===============  =====  ======  =====  =====  =========  ========  =====================
Case, frame      Users  Update  Abort  Read   Handshake  IMAGE0    Read returns
===============  =====  ======  =====  =====  =========  ========  =====================
users4, frame 0  4      2nd     17607  17614  17620      0099fc05  ffffffff (next start)
users4, frame 0  4      4th     33173  33180  33186      0099fc05  ffffffff (next start)
users4, frame 0  4      6th     48739  48746  48752      009afc04  ffffffff (next start)
gaps, frame 2    3      4th     33173  33180  33186      fe560352  fdfd0300 (next start)
===============  =====  ======  =====  =====  =========  ========  =====================

IMAGE0 is the register as it stood just before the handshake, and it took the next
frame's IMAGE_INIT0 one cycle after it. Releases 1.0 to 1.5 end the update in the same
way, though there the read does not wait. The next frame runs from its own start
values, so nothing of a frame that runs is lost. What is lost is the rest of the last
update of the abandoned frame, which the handshake replaces anyway.

2. The correction
=================

Interface section 5.3 now states that a frame handshake before the update's last store
ends the update and that its unstored values never show, and that a read in release
1.6 returns the new value, or the next frame's start values where that frame's
handshake ends the update first. The row of section 5.4, known limits 4.10 and
release notes 8.2 say the same. The AXI4-Lite slave's header comment in
``eco/release_1_6.patch`` was corrected in the same four lines, so that no line of the
RTL moved. No logic, constraint, script or test changed.

3. The run
==========

A fresh clone of commit 78806ad, with no build folder, an empty HOME, an environment
holding only PATH and a copy of the locked files beside it, was rebuilt by
``make release_1_6`` at the default 8 threads, started at 19:33:27 (run
``20261225-193327-78806ad``). The synthesized netlist came out with run 14's MD5
(15a96d0d600de5a9190e35edc1fc7959), and the DEF with the working build's,
19cc5538f0944be0af3669598c31525f. CI ran in another clone of the same commit beside it
and passed in 388.3 s.

The sign-off (``signoff run signoff/yushan_est_1_6.toml -j 8 --release``) compared its
figures with the working build's record rows and found them equal, and the views and
the layout picture came out equal to the committed ``views/1_6`` and
``doc/images/layout_1_6.png``::

    PASS  mutants      2 of 2 items passed, 1525 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 91 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_iteration_cycles=7783 synth_cells=58045 die_area_um2=65942 core_area_um2=63723
      cell_area_um2=10066 wire_length_um=7.0702e+05 power_mw=62.857 period_ns=0.88888
      setup_slack_ns=0.043744 hold_slack_ns=0.0128 timed_endpoints=53668 ...
    SIGNOFF PASS yushan_est_1_6: 31 passed; not applicable: frozen, antenna, levels

The figures line is folded here. The own checks followed on the same database (among
them ``HOLD BUFFERS PASS: 3600 buffers, limit 3997``, both group checks at 9.0 and 8.4 ps, and the
pass-time test at 7,783 cycles a further user), and the run ended by itself at
20:09:44 with these lines::

    sign-off run 20261225-193327-78806ad at commit 78806ad0dd1e0feca1ce127f5b73e51e90620f8f
      signoff_1_6    PASS  signoff 0, own checks 0, checkout unchanged
      checkout       PASS  unchanged
    RUN PASS 20261225-193327-78806ad

The eight surviving mutants are those of run 14 (16, 18, 28, 29, 93, 101, 102, 103).

4. Release 1.6
==============

The figures of run 15 against run 14 are given in the following table.

==========================================  ==============  ==============
Figure                                      Run 14          Run 15
==========================================  ==============  ==============
Commit                                      728cad6         78806ad
Synthesized netlist MD5                     15a96d0d        15a96d0d
DEF MD5                                     19cc5538        19cc5538
Sign-off at the release bars                31 passed       31 passed
Worst setup at SS, ps                       +43.7           +43.7
Worst hold at FF, ps                        +12.8           +12.8
Power on the workload, mW                   62.86           62.86
Cells at synthesis                          58,045          58,045
Hold buffers (own)                          3,600           3,600
SLVT share (own)                            9.3%            9.3%
Pass time, two and three users, cycles      7,783           7,783
Duration of the release run                 36 min 37 s     36 min 17 s
==========================================  ==============  ==============

5. Not done
===========

The probe test was run on a copy of the bench and is not part of the bench, since the
corrected behaviour is a statement of the documents and no logic changed. Only release
1.6 was signed off in this run. The power tables and ``make formal`` were not run for
release 1.6.
