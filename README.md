# Yushan-EST

Yushan-EST is the uplink MU-MIMO estimator of a Wi-Fi 7 access point. After the FFT it
takes the four EHT-LTF symbols of a trigger-based frame (484 tones on four antennas),
estimates each user's common phase per symbol and phase slope across tones (carrier
and sampling offsets) and each antenna's receive IQ imbalance over up to three
iterations, and streams the per-user channel estimates and the image residuals to the
MIMO detector. It is an ASAP7 hard macro for 1.0625 GHz and 1.125 GHz, with about
58,000 standard cells and nine 256 x 256 SRAMs, configured over AXI4-Lite. The
specification is [doc/specification.rst](doc/specification.rst), and the ports,
registers and the integrator's notes (section 7) are in
[doc/interface.rst](doc/interface.rst). What each release changed is in
[doc/release_notes.rst](doc/release_notes.rst), and the limits that remain are in
[doc/known_limits.rst](doc/known_limits.rst).

![Routed layout of release 1.6, run 14 at commit 728cad6](doc/images/layout_1_6.png)

## Implementations

Six implementations are handed to chip integration, as the following table gives.
All have the same die, pins and supply pins, so a parent takes any of their LEFs
without a change to its floorplan.

| Implementation | Clock | Built as | ID read | Views |
|---|---|---|---|---|
| Release 1.2 | 1.0625 GHz | Metal-only change on release 1.1's routed database | 0x5945_1201 | [views/1_2/](views/1_2) |
| 1.125 GHz grade (`yushan_est_1125`) | 1.125 GHz | New base from release 1.2's RTL | 0x5945_1211 | [views/1125/](views/1125) |
| Release 1.3 (`yushan_est_1_3`) | 1.125 GHz | New base, the grade with gated SRAM and unit clocks | 0x5945_1311 | [views/1_3/](views/1_3) |
| Release 1.4 (`yushan_est_1_4`) | 1.125 GHz | New base, release 1.3 with each gated register group clocked with the ungated registers | 0x5945_1411 | [views/1_4/](views/1_4) |
| Release 1.5 (`yushan_est_1_5`) | 1.0625 and 1.125 GHz | New base, release 1.4 with the two repairs below | 0x5945_1511 | [views/1_5/](views/1_5) |
| Release 1.6 (`yushan_est_1_6`) | 1.0625 and 1.125 GHz | New base, release 1.5 with every pass 7,783 cycles | 0x5945_1611 | [views/1_6/](views/1_6) |

A new design takes release 1.6, whether it clocks the block at 1.0625 GHz or at
1.125 GHz. Release 1.6 is closed at 1.125 GHz, and the port budgets are given in
picoseconds, so at 1.0625 GHz the parent's share of each port path is 52 ps longer
(interface, sections 7.13 and 7.14). Releases 1.2 to 1.5 and the grade stay for parents
that have already integrated them, and carry the faults that release 1.6 does not
have, as the following table gives.

| Fault | In releases 1.0 to 1.4 and the grade | In release 1.5 | In release 1.6 |
|---|---|---|---|
| Removal of the other users (specification, section 3.7) | With two users whose carrier offsets differ, the symbol phases move away from the truth with the iterations (0.041 cycles after three iterations on the worst of the model's two-user checks) | Each other user's code is turned by the difference of the phase estimates; with offsets within 0.012 cycles a symbol and without noise, the error after three iterations is no more than 0.0002 cycles above that after one | As release 1.5 |
| AXI4-Lite slave in the `rst_n` reset (interface, section 6) | `s_axi_bvalid` and `s_axi_rvalid` can stay 1 for two cycles after `frame_ready` falls, and a handshake then completes at a clk_axi edge that `axi_phase` does not mark | Every ready and valid is 0 from the cycle in which `frame_ready` falls | As release 1.5 |
| Pass time in frames of two to four users (specification, section 5) | 7,783 cycles | 7,783 + 38 cycles for each further user (7,821 to 7,897), missed | 7,783 cycles |

## Targets and results

The figures of release 1.2 come from run 9 ([runs/09_release_1_2.rst](runs/09_release_1_2.rst)),
a clean checkout of commit 430a52b rebuilt by `make release`, those of the grade from
run 10 ([runs/10_grade_1125.rst](runs/10_grade_1125.rst)), commit 9305203, and those of
release 1.3 from run 11 ([runs/11_release_1_3.rst](runs/11_release_1_3.rst)), commit
44e9f18. Those of release 1.4 come from run 12
([runs/12_release_1_4.rst](runs/12_release_1_4.rst)), a clean checkout of commit
a63d264 rebuilt by `make release`, which signed all six configurations off at the
release bars. Those of release 1.5 come from run 13
([runs/13_release_1_5.rst](runs/13_release_1_5.rst)), a clean checkout of commit 0f59409
rebuilt by `make release_1_5` and signed off at the release bars, with the same DEF and
figures as its working build ([runs/1_5_working_build.rst](runs/1_5_working_build.rst)).
Those of release 1.6 come from run 14 ([runs/14_release_1_6.rst](runs/14_release_1_6.rst)),
a clean checkout of commit 728cad6 rebuilt by `make release_1_6` and signed off at the
release bars, with the same DEF and figures as its working build
([runs/1_6_working_build.rst](runs/1_6_working_build.rst)). Run 15
([runs/15_release_1_6_handshake.rst](runs/15_release_1_6_handshake.rst)) rebuilt commit
78806ad, whose RTL differs from 728cad6's in one comment, the same way,
with the same netlist, DEF and figures.
The figures that the project's own scripts give are marked (own). Every power and IR-drop figure is an
estimate, since it rests on the SRAMs' typical-only Liberty view and the 4 mW estimate
of each SRAM.

| Target | Limit | Release 1.2, 1.0625 GHz (run 9) | Grade, 1.125 GHz (run 10) | Release 1.3, 1.125 GHz (run 11) | Release 1.4, 1.125 GHz (run 12) | Release 1.5, 1.0625 and 1.125 GHz (run 13) | Release 1.6, 1.0625 and 1.125 GHz (run 14) |
|---|---|---|---|---|---| --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 941.17 ps (release 1.2) or 888.88 ps, and at least +40 ps of setup for releases 1.4 to 1.6 | setup +33.2 ps (TT +207.3, FF +273.8) | setup +50.3 ps (TT +188.5, FF +248.1) | setup +31.2 ps (TT +177.3, FF +235.1) | setup +42.7 ps (TT +169.9, FF +236.9) | setup +44.9 ps (TT +177.9, FF +245.1) | setup +43.7 ps (TT +174.7, FF +237.4) |
| Hold, at FF | at least +10 ps | +12.5 ps (SS +27.7, TT +17.8) | +12.3 ps (SS +30.2, TT +19.6) | +12.3 ps (SS +29.1, TT +18.9) | +12.5 ps (SS +31.7, TT +20.5) | +12.6 ps (SS +31.7, TT +19.2) | +12.8 ps (SS +29.3, TT +19.8) |
| Hold buffers (own) | release 1.4: at most the grade's 3,584; releases 1.5 and 1.6: as many per flip-flop, 3,894 and 3,997 | | 3,584 | 4,449 | 3,237 | 3,639 | 3,600 |
| Shift mode, 200 MHz | met | setup +2,304.5 ps, hold +12.5 ps | setup +2,308.0 ps, hold +12.3 ps | setup +2,319.8 ps, hold +12.3 ps | setup +2,340.0 ps, hold +12.5 ps | setup +2,276.3 ps, hold +12.6 ps | setup +2,350.4 ps, hold +12.8 ps |
| Insertion delay `clk` / `clk_axi` (own) | 350 / 420 ps | 221.8 / 208.2 ps | 228.5 / 214.6 ps | 241.4 / 220.7 ps | 224.3 / 216.5 ps | 224.0 / 215.8 ps | 227.7 / 214.7 ps |
| Skew per domain (own) | 80 ps | 35.1 / 7.0 ps | 31.3 / 9.9 ps | 32.2 / 16.3 ps | 23.0 / 7.6 ps | 22.8 / 6.5 ps | 24.8 / 10.4 ps |
| clk_axi mean against clk mean (own) | within 30 ps | +4.3 ps | +0.5 ps | -10.8 ps | -0.4 ps | -0.1 ps | -3.5 ps |
| Spread of the gated register groups' means, ungated included (own) | releases 1.4 to 1.6: at most 10 ps at SS and at FF | | | | 8.3 ps at SS, 7.1 ps at FF | 6.7 ps at SS, 7.3 ps at FF | 9.0 ps at SS, 8.4 ps at FF |
| SRAM clock pins against the clk mean (own) | about 50 ps ahead | | 49 to 57 ps ahead | 56 to 67 ps ahead, each on its own gate | 38 to 56 ps ahead of their writers at FF, each on its own gate | 37 to 49 ps ahead of their writers at FF, each on its own gate | 36 to 51 ps ahead of their writers at FF, each on its own gate |
| SLVT share (own) | at most 28% of cells | 13.0% (7,799 of 59,791) | 15.4% (9,480 of 61,503) | 18.0% (11,264 of 62,638) | 8.0% (4,877 of 61,017) | 8.2% (5,386 of 65,707) | 9.3% (6,097 of 65,910) |
| Outline | at most 65,950 um2 | 292.14 x 225.72 um (65,942 um2) | the same die | the same die | the same die | the same die | the same die |
| Pins and supply pins (own) | equal | | 536 PIN sections equal to release 1.2's | 536 PIN sections equal to the grade's | 536 PIN sections equal to release 1.3's | 536 PIN sections equal to release 1.4's | 536 PIN sections equal to release 1.5's |
| Routing layers (own) | signals M1 to M7, M8 and M9 power | signals M2 to M7, clock M4 to M7, supply pins on M9 | the same | the same | the same | the same | the same |
| Power on the workload | release 1.3: at most 81.9 and 67.8 mW, releases 1.4 to 1.6: at most 62.87 mW | 87.6 mW, 63.1 mW of it the SRAMs | 91.0 mW, 64.6 mW of it the SRAMs | 62.9 mW, 40.5 mW of it the SRAMs | 62.5 mW (62.45), 40.5 mW of it the SRAMs | 62.7 mW (62.68), 40.5 mW of it the SRAMs | 62.9 mW (62.86), 40.5 mW of it the SRAMs |
| Power on the idle-heavy case (`gaps`, own) | release 1.3: 20% below the grade | | 87.2 mW | 58.7 mW (32.7% below) | 58.2 mW (own estimate, workload 62.4 mW by the same tables) | 59.0 mW (sign-off's power run on this case) | 59.0 mW (sign-off's power run on this case) |
| Power on the four-user case (`users4`, own) | stated, no goal | | | 60.6 mW | 60.1 mW | 61.3 mW (sign-off's power run on this case) | 61.7 mW (sign-off's power run on this case) |
| Static IR drop, bump model | at most 2% per rail | 1.25% (8.7 mV) | 1.28% (9.0 mV) | 0.88% (6.2 mV) | 1.25% (8.7 mV) | 0.88% (6.2 mV) | 0.89% (6.2 mV) |
| Latency, sample read to estimate write | exactly 18 cycles | asserted on every word in the RTL | the same RTL | asserted, with the unit gates | asserted, with the unit gates | asserted, with the unit gates | asserted, with the unit gates |
| Per-stage slack (own) | every stage positive | setup +33.1 ps (edge 13), hold +13.8 ps (edge 2) | setup +42.6 ps (edge 7), hold +14.6 ps (edges 1 and 4) | setup +26.5 ps (edge 7), hold +13.4 ps (edge 7) | setup +40.1 ps (edge 7), hold +14.1 ps (edge 12) | setup +40.1 ps (edges 7 and 15), hold +13.5 ps (edge 5) | setup +40.0 ps (edge 15), hold +13.8 ps (edge 7) |
| Pipeline register fanout after placement (own) | at most 32 loads | 27 | 24 | 28 | 25 | 32 | 22 |
| Iteration, users covered by the lanes | at most 7,800 cycles | 7,783 | 7,783 | 7,783 | 7,783 | 7,783 | 7,783 |
| Pass time, frames of two to four users | 7,783 cycles (specification, section 5) | 7,783 | 7,783 | 7,783 | 7,783 | 7,821 to 7,897, missed | 7,783 |
| Cells at synthesis | about 50,000 | 52,574 (layout keeps release 1.1's 52,802) | 53,868 | 53,558 | 54,185 | 57,429 | 58,045 |
| Spare cells | release 1.1's 182 in 13 groups | 179 left, 3 used | 182 in 13 groups, at placement | 182 in 13 groups, at placement | 182 in 13 groups, at placement | 182 in 13 groups, at placement | 182 in 13 groups, at placement |
| ID register | tells implementations apart | 0x5945_1201 | 0x5945_1211 | 0x5945_1311 | 0x5945_1411 | 0x5945_1511 | 0x5945_1611 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars |

## Status

Release 1.6 is commit 78806ad. Its release run (run 15) rebuilt it from a clean
checkout with its working build's DEF MD5, and its sign-off at the release bars and
every own check passed. Release 1.5 is commit 0f59409 (run 13). What each implementation closed is given in the following
table. [doc/release_notes.rst](doc/release_notes.rst) gives
each change with its reasons, its release run and its figures beyond the table above.

| Implementation | Closed |
|---|---|
| Release 1.2 | The ID register tells release 1.2 from the earlier releases, and the spare cells have carried a change in the metal layers alone |
| Grade | A 1.125 GHz implementation that a parent takes in place of release 1.2, with an ID of its own |
| Release 1.3 | About 31% less power than the grade on the workload, with the same function, clocks, die and pins |
| Release 1.4 | The setup margin that release 1.3 lost (+42.7 ps at SS against +31.2 ps), every gated register group within 8.3 ps of the others at SS and 7.1 ps at FF, 3,237 hold buffers against the grade's 3,584, at 8.0% SLVT and 62.5 mW |
| Release 1.5 | The removal of section 3.7 of the specification, under which two users with different carrier offsets no longer move away from the truth with the iterations, and the AXI4-Lite slave takes no transfer in the `rst_n` reset, with release 1.4's die, pins, goals and the same 18-cycle latency and 7,783-cycle iteration of a one-user frame (setup +44.9 ps at SS, 62.7 mW); each pass of a frame of two to four users takes 38 cycles more for each further user, against the specification's 7,783 (known limits, section 1.2) |
| Release 1.6 | Release 1.5's function with every pass 7,783 cycles in frames of one to four users, and reads of the update's registers that wait for the update to end, with release 1.5's die, pins and goals (setup +43.7 ps at SS, 62.9 mW) |

`signoff/pending` holds no rows. The limits that stay open, among them release 1.5's
pass time, the eight mutants that survive in release 1.6, the iteration where more
lanes than the built one cover several users, the SRAM views that make every power
figure an estimate and the checks that CI leaves to sign-off, are given in
[doc/known_limits.rst](doc/known_limits.rst).

## Build and test

The test command, which CI runs, is:

    make ci THREADS=8

CI calls it as `bash .ci/run` from a clean checkout. Eight threads are the default, so
`make ci` runs the same. It runs several makes side by side, which together hold the
checks of the following table. The routed layouts, their sign-off and the checks on
them run in `make signoff` and `make release`.

| Check | Release 1.0 | Grade | Release 1.3 | Release 1.4 | Release 1.5 | Release 1.6 |
|---|---|---|---|---|---|---|
| The model's self-checks, and both case folders against the model | CI | | | | | |
| Sign-off's lock, design and bench checks | CI | CI | CI | CI | CI | CI |
| Sign-off's mutants and coverage | CI | sign-off | sign-off | sign-off | sign-off | CI |
| The bench's `pass_time` test | | | | | | CI |
| Synthesis | CI | CI | CI | CI | CI | CI |
| Layout through placement | CI | sign-off | sign-off | sign-off | sign-off | CI |
| Equivalence of the placed netlist with the (patched) RTL | CI | | | | | CI |
| Early sign-off | CI, placed layout | CI, synthesized netlist | CI, synthesized netlist | CI, synthesized netlist | CI, synthesized netlist | CI, placed layout |
| Floorplan and scan targets at placement | CI | sign-off | sign-off | sign-off | sign-off | CI |
| Property proof of the update unit (`make formal`) | CI | | | | | |
| Routed layout, GDS, views, LEF comparison | sign-off | sign-off | sign-off | sign-off | sign-off | sign-off |
| Whole sign-off and the own checks on the routed database | sign-off | sign-off | sign-off | sign-off | sign-off | sign-off |

Release 1.1's ECO and release 1.2's metal-only change are not built by make, CI or
`make release`, since releases 1.5 and 1.6 need neither. Their scripts, patches and
configurations stay in the tree ([tools/release_eco.mk](tools/release_eco.mk),
[tools/release_1_2.mk](tools/release_1_2.mk)) and run at commit 914698d, with
`make release_1_1` and `make release_1_2`.

CI (`bash .ci/run`) passed from a clean clone of 7227a9f with an empty HOME and an
environment holding only PATH in 5 min 59 s (359.4 s), on a machine with nothing else
running. From a clean clone of 78806ad it passed in 388.3 s beside release 1.6's release
run (run 15).

`make release` rebuilds every result from a clean checkout in one make. It builds
release 1.0, the grade and releases 1.3 to 1.6 side by side, and signs each
configuration off at the release bars (`--release`) as soon as its database exists,
with no more than two sign-offs side by side (`tools/signoff_slot.sh`), each followed
by the project's own checks on its database. It fails if any of them fails. `make signoff`
does the same at the ordinary bars. The other targets are given in the following table.

| Target | Result |
|---|---|
| `release_base`, `release_1125`, `release_1_3`, `release_1_4`, `release_1_5`, `release_1_6` | One configuration rebuilt and signed off |
| `views`, `grade_views`, `r13_views`, `r14_views`, `r15_views`, `r16_views` | Each implementation's hand-off views under its build folder, beside the GDS, netlist and SPEF in `final/` |
| `copy_views`, `grade_copy_views`, `r13_copy_views`, `r14_copy_views`, `r15_copy_views`, `r16_copy_views` | `views/`, `views/1125/`, `views/1_3/` to `views/1_6/` renewed, which sign-off's rebuilt check holds equal to the build |
| The `read_views` targets | The committed views read back as a parent reads them |
| `model_checks` | The model's self-checks, and the expected files of `tests/cases` and `tests/cases_1_5` against the model |
| `record`, `record_1125`, `record_1_3`, `record_1_4`, `record_1_5`, `record_1_6` | `runs/signoff.csv` renewed for every configuration that `make release` builds, or for one of them alone |
| `pictures` | The layout pictures copied from the builds into `doc/images`, which nothing else writes |

The own checks of the grade are the `grade_*` targets of
[tools/grade_1125.mk](tools/grade_1125.mk), those of release 1.3 the `r13_*` targets
of [tools/release_1_3.mk](tools/release_1_3.mk), those of release 1.4 the `r14_*`
targets of [tools/release_1_4.mk](tools/release_1_4.mk), those of release 1.5 the
`r15_*` targets of [tools/release_1_5.mk](tools/release_1_5.mk) and those of release
1.6 the `r16_*` targets of [tools/release_1_6.mk](tools/release_1_6.mk). `build/` may be a link
to a folder elsewhere and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout
(GDS merge), SymbiYosys with ABC (`make formal`), GNU patch, flock (util-linux),
Verilator and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
The block is one flat level, so flat timing across a hierarchy does not apply.

## Repository

The folders are given in the following table.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | Releases 1.1 to 1.6 and the grade: RTL and bench patches, design files, base MD5s |
| tb/ | Top-level testbench, the SRAM simulation models (release 1.3's turns read data unknown a period after each read) and the property proof |
| model/ | Bit-exact reference model, table and case generators, model self-checks |
| tests/ | Generated testbench cases (`tests/cases` for releases 1.0 to 1.4, `tests/cases_1_5` for releases 1.5 and 1.6), the scan shift test, the SRAM duty counter and the planted faults |
| constraints/ | Timing constraints by mode (`func`, `shift`), the grade's in constraints/1125 |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and metal-only stages and the project's own checks |
| tools/ | Tool-specific make includes, synthesis script and notes |
| signoff/ | Sign-off configurations of the seven releases and the grade, locked limits, modes, SRAM models, bump feed points, faults and open items |
| views/ | Hand-off views of release 1.0, of release 1.1 in views/eco, of release 1.2 in views/1_2, of the grade in views/1125, of release 1.3 in views/1_3, of release 1.4 in views/1_4, of release 1.5 in views/1_5 and of release 1.6 in views/1_6 |
| doc/ | Specification, interface, release notes, known limits and design review |
| runs/ | Run table and run records |
