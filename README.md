# Yushan-EST

Yushan-EST is the uplink MU-MIMO estimator of a Wi-Fi 7 access point. After the FFT it
takes the four EHT-LTF symbols of a trigger-based frame (484 tones on four antennas),
estimates each user's common phase per symbol and phase slope across tones (carrier
and sampling offsets) and each antenna's receive IQ imbalance over up to three
iterations, and streams the per-user channel estimates and the image residuals to the
MIMO detector. It is an ASAP7 hard macro at 1.0625 GHz, and in a second grade at
1.125 GHz, with about 53,000 standard cells and nine 256 x 256 SRAMs, configured over
AXI4-Lite. The specification is [doc/specification.rst](doc/specification.rst) and the
ports and registers are in [doc/interface.rst](doc/interface.rst).

Three implementations are handed to chip integration, as the following table gives.
All have the same die, pins and supply pins, so a parent takes any of their LEFs
without a change to its floorplan.

| Implementation | Clock | Built as | ID read | Views |
|---|---|---|---|---|
| Release 1.2 | 1.0625 GHz | Metal-only change on release 1.1's routed database | 0x5945_1201 | [views/1_2/](views/1_2) |
| 1.125 GHz grade (`yushan_est_1125`) | 1.125 GHz | New base from release 1.2's RTL | 0x5945_1211 | [views/1125/](views/1125) |
| Release 1.3 (`yushan_est_1_3`) | 1.125 GHz | New base, the grade with gated SRAM and unit clocks | 0x5945_1311 | [views/1_3/](views/1_3) |

A parent that clocks the block at 1.0625 GHz takes release 1.2. At 1.125 GHz it takes
release 1.3, which has the grade's function, timing views' clocks and budgets and draws
about a third less power. The grade stays for a parent that has already integrated it.

Release 1.3 clocks each SRAM through a clock gate of its own that passes only the edges
at which the SRAM is enabled, since the SRAM's Liberty view charges its clock-pin energy
on every edge, and gives image compensation, the update unit and the estimate stream
their own clock gates. Release 1.2 changes only the ID register's VERSION field (0x12),
on three of release 1.1's spare cells, with every cell, the fill, the supply wiring and
the layers V7 to M9 as in release 1.1. Release 1.1, an ECO on release 1.0's routed
database, closes its clock gates after an abort and as soon as a lane's pipeline has
drained, keeps at least 10 ps of hold on the scan and sample inputs and holds 182 spare
cells. The 1.125 GHz grade is synthesized, placed, clocked and routed afresh at 888.88
ps, reads GRADE 1 in bits 7 to 4 of the ID register, and builds in what release 1.1
added by ECO. Release 1.1's views are in [views/eco/](views/eco) and release 1.0's in
[views/](views). The integrator's notes are section 7 of
[doc/interface.rst](doc/interface.rst), the grade is section 10 of the specification
and release 1.3 section 11.

![Routed layout of release 1.2, run 9](doc/images/layout.png)
![Routed layout of the 1.125 GHz grade, run 10](doc/images/layout_1125.png)
![Routed layout of release 1.3, run 11](doc/images/layout_1_3.png)

## Targets and results

The figures of release 1.2 come from run 9 ([runs/09_release_1_2.rst](runs/09_release_1_2.rst)),
a clean checkout of commit 430a52b rebuilt by `make release`, and those of the 1.125
GHz grade from run 10 ([runs/10_grade_1125.rst](runs/10_grade_1125.rst)), commit
9305203. Those of release 1.3 come from run 11 ([runs/11_release_1_3.rst](runs/11_release_1_3.rst)),
whose release run rebuilt commit 44e9f18 from a clean checkout. The figures that the
project's own scripts give are marked (own). Every power and IR-drop figure is an
estimate, since it rests on the SRAMs' typical-only Liberty view and the 4 mW estimate
of each SRAM.

| Target | Limit (release 1.2 / grade, release 1.3) | Release 1.2, 1.0625 GHz (run 9) | Grade, 1.125 GHz (run 10) | Release 1.3, 1.125 GHz (run 11) |
|---|---|---|---|---|
| Clock `clk` at SS, 0.63 V, 100 C | 941.17 / 888.88 ps | setup +33.2 ps (TT +207.3, FF +273.8) | setup +50.3 ps (TT +188.5, FF +248.1) | setup +31.2 ps (TT +177.3, FF +235.1) |
| Hold, at FF | at least +10 ps | +12.5 ps (SS +27.7, TT +17.8) | +12.3 ps (SS +30.2, TT +19.6) | +12.3 ps (SS +29.1, TT +18.9) |
| Shift mode, 200 MHz | met | setup +2,304.5 ps, hold +12.5 ps | setup +2,308.0 ps, hold +12.3 ps | setup +2,319.8 ps, hold +12.3 ps |
| Insertion delay `clk` / `clk_axi` (own) | 350 / 420 ps | 221.8 / 208.2 ps | 228.5 / 214.6 ps | 241.4 / 220.7 ps |
| Skew per domain (own) | 80 ps | 35.1 / 7.0 ps | 31.3 / 9.9 ps | 32.2 / 16.3 ps |
| clk_axi mean against clk mean (own) | within 30 ps | +4.3 ps | +0.5 ps | -10.8 ps |
| SRAM clock pins against the clk mean (own) | about 50 ps ahead | | 49 to 57 ps ahead | 56 to 67 ps ahead, each on its own gate |
| SLVT share (own) | at most 28% of cells | 13.0% (7,799 of 59,791) | 15.4% (9,480 of 61,503) | 18.0% (11,264 of 62,638) |
| Outline | at most 65,950 um2 | 292.14 x 225.72 um (65,942 um2) | the same die | the same die |
| Pins and supply pins (own) | equal | | 536 PIN sections equal to release 1.2's | 536 PIN sections equal to the grade's |
| Routing layers (own) | signals M1 to M7, M8 and M9 power | signals M2 to M7, clock M4 to M7, supply pins on M9 | the same | the same |
| Power on the workload | release 1.3: at most 81.9 and 67.8 mW | 87.6 mW, 63.1 mW of it the SRAMs | 91.0 mW, 64.6 mW of it the SRAMs | 62.9 mW, 40.5 mW of it the SRAMs |
| Power on the idle-heavy case (`gaps`, own) | release 1.3: 20% below the grade | | 87.2 mW | 58.7 mW (32.7% below) |
| Static IR drop, bump model | at most 2% per rail | 1.25% (8.7 mV) | 1.28% (9.0 mV) | 0.88% (6.2 mV) |
| Latency, sample read to estimate write | exactly 18 cycles | asserted on every word in the RTL | the same RTL | asserted, with the unit gates |
| Per-stage slack (own) | every stage positive | setup +33.1 ps (edge 13), hold +13.8 ps (edge 2) | setup +42.6 ps (edge 7), hold +14.6 ps (edges 1 and 4) | setup +26.5 ps (edge 7), hold +13.4 ps (edge 7) |
| Pipeline register fanout after placement (own) | at most 32 loads | 27 | 24 | 28 |
| Iteration, users covered by the lanes | at most 7,800 cycles | 7,783 | 7,783 | 7,783 |
| Cells at synthesis | about 50,000 | 52,574 (layout keeps release 1.1's 52,802) | 53,868 | 53,558 |
| Spare cells | release 1.1's 182 in 13 groups | 179 left, 3 used | 182 in 13 groups, at placement | 182 in 13 groups, at placement |
| ID register | tells implementations apart | 0x5945_1201 | 0x5945_1211 | 0x5945_1311 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars |

Each SRAM counts its Liberty view's clock-pin energy and leakage (about 3.0 mW at
1.0625 GHz and 3.2 mW at 1.125 GHz, ungated) plus the 4 mW estimate of the
specification, so the power and IR-drop figures lie above what 4 mW per SRAM alone
would give. Release 1.3's gated SRAM clocks take 3.04 mW in all on the workload where
the grade's take 27.24 mW.

## Status

Release 1.3 is commit 44e9f18, with the fault mended in 302c0ed. Its release run (run 11) rebuilt all five
configurations from one clean checkout with the locked files beside it, in one `make
release`: releases 1.0, 1.1 and 1.2 and the grade with run 7's, run 8's, run 9's and
run 10's DEF MD5s, and release 1.3. Releases 1.0, 1.1 and 1.2 and the grade ended in SIGNOFF PASS at the release bars,
lock passing. Release 1.3's sign-off in that make failed on one fault whose command
failed without the fault too; commit 302c0ed mends the fault alone, and `make
release_1_3` in the same clone then signed release 1.3 off (SIGNOFF PASS at the release
bars, 31 passed, every own check passing) on the same database. Release 1.2's own checks passed. The `make release` exited 0, but only because `make release_1_3`, run beside it in the same clone, removed the failure mark of release 1.3's first sign-off before the first make tested it, so that exit status does not stand for the first sign-off. The commits after 44e9f18 change
no build input: they correct the power tables' SRAM columns (the checks' inputs are
unchanged), and add the layout picture, the run record, the README and notes. The
grade is commit 9305203 (run 10), release 1.2 is commit 430a52b (run 9), release 1.1
is commit fdc9187 (run 8) and release 1.0 is commit ed87cb3 (run 7). Releases are named
by commit. `signoff/pending` holds no rows, and there is no `tb/pending`.

Release 1.3 is built like the grade from release 1.2's RTL with the grade's patch and
one more (`eco/release_1_3.patch`), at the grade's constraints, in
`build/yushan_est_1_3`, with the grade's floorplan, grid, pin, scan and spare scripts
and its own settings (`flow/release_1_3.tcl`). The SRAM gates and unit gates are in the
RTL, and the clock tree stage hangs each SRAM gate on the ungated tree about 50 ps
ahead of the register mean (`flow/sram_gates.tcl`). Its sign-off configuration
`signoff/yushan_est_1_3.toml` includes the grade's locked limits, constraints and
modes, names release 1.3's SRAM model, and adds the goals of at most 81.9 mW and at
most 67.8 mW on the workload. The power tables (`make power_units`, `make r13_power`)
give power by group and by unit from a gate-level run of the bench, and the power check
holds release 1.3 to 20% below the grade on the idle-heavy case and each SRAM's clock
pin to its enabled share.

Closed with release 1.3: about 31% less power than the grade on the workload (62.9
against 91.0 mW at sign-off) and 33% less on the idle-heavy case (own), with the same
function, clocks, die and pins; a bench model that keeps a late use of read data
visible behind a gated SRAM; the grade's and release 1.3's spare checks reading release
1.1's own table; CI back under its 20-minute aim; and one release run over all five
configurations with at most two sign-offs side by side.

The grade is built by release 1.0's scripts from release 1.2's RTL with one more patch
(`eco/grade_1125.patch`, the GRADE field), at the grade's own constraints in
`constraints/1125/`, in `build/yushan_est_1125`. Synthesis and the layout stages take
their constraints from the environment, release 1.0's by default, so no grade file is
an input of the releases' stages. The `func` and `shift` modes are in one file per
implementation (`signoff/yushan_est.modes.toml`, `signoff/yushan_est_1125.modes.toml`).
The grade places every signal pin from release 1.2's abstract, creates release 1.1's
spare groups after global placement where each unit's registers are densest, repairs
hold on the routed database with release 1.1's hold stage, and stops at the clock tree
stage if the clk and clk_axi means lie more than 30 ps apart. Synthesis at 888.88 ps
closed setup at the first attempt, so no RTL change for timing was made.

Closed with the grade: a 1.125 GHz implementation that a parent takes in place of
release 1.2, an ID that tells it from release 1.2, constraints and modes by
implementation, the SRAM power stated as sign-off counts it, and a release run with the
lock item passing for every configuration.

Release 1.2 changes the ID register's VERSION field from 0x01 to 0x12 in the metal
layers alone, as a block owner does once the base layers are made. The RTL, bench,
cases and scripts of releases 1.0 and 1.1 stay as they are, so that make still rebuilds
both databases byte for byte, and `make r12_base` takes release 1.1's routed database
as the base only when its DEF has run 8's MD5. The RTL and bench change
(`eco/release_1_2.patch`) is applied after release 1.1's patches to a copy under
`build/yushan_est_1_2`, whose synthesis is the reference of sign-off's equiv check. The
metal-only stage (`make r12_metal`) finds the three changed read-data registers and the
offset-0x000 decode by query and simulation on the netlist of a copy of the database,
rewires three spare cells of the group beside the AXI4-Lite registers, routes the 11
touched nets in a scratch session with every other net held as special wiring, and
splices their wiring into the patched DEF. Its report,
`build/yushan_est_1_2/reports/14_metal.rpt`, lists each connection changed, the spares
used and left, and the nets rerouted. Release 1.2 has its own sign-off configuration
(`signoff/yushan_est_1_2.toml`) with the locked limits, a frozen table of the base
layers, placement, pins, pin order, outline, clock tree and the layers V7, M8, V8 and M9,
release 1.1's goals on hold and setup, a goal of at most 11 rerouted nets, its own
faults and its own views.

Closed in release 1.2: the ID register tells release 1.2 from the earlier releases,
the spare cells have carried a change, the supply wiring on the layers that signals
share is compared with the base, and the floorplan and scan target check leaves fill
out of the cell area.

Known limits, each written down where it applies:

- Releases 1.0 and 1.1 both read VERSION 0x01, so they cannot be told apart by the ID
  register.
- The SRAM timing and power views are typical only, so paths through the SRAMs, the
  SRAM arcs of the block's own Liberty views, and the power and IR-drop figures are
  estimates. Each SRAM counts its view's clock-pin energy and leakage plus 4 mW, about
  7 mW, as the specification's section 7.4 gives, and the run records up to run 9
  called the 63.1 mW of the nine "the SRAMs' estimate". The SRAMs have no layout in the
  kit, so DRC and LVS treat them as black boxes by their LEF pins.
- Sign-off's rtl check proves the final netlist against the RTL except 644 of 33,982
  compare points in the tone estimator's correlation, which rest on 20,000 random
  cycles. The project's equivalence check proves each later release's final netlist
  equal to its patched RTL in full.
- Six mutants of the sign-off draw survive in all releases: 17, 24, 92, 99, 100 and
  101. 101 is proved equivalent (`make formal`). The bench cannot observe a gate enable
  at the ports, so 99 and 17, which change only when a gate opens, and any mutant of
  release 1.1's gate change are caught only by the RTL's assertions, which mutant runs
  do not carry. The others have the reasoning and trace comparisons of
  [runs/06_closure.rst](runs/06_closure.rst).
- The gate change of release 1.1 saves a few tenths of a percent of each gate's cycles,
  and its hold buffers switch with every sample beat, so workload and idle-heavy power
  read the same in releases 1.0 and 1.1 (87.57 mW on the workload, 84.05 on gaps, 84.83
  on abort). Release 1.2 reads 87.57 mW on the workload.
- The ECO and the metal-only stage find changed cones, the decode and the edit points
  by random simulation. Only the equivalence checks show that nothing was missed.
- Release 1.2's new wires couple into their neighbours. The clock-to-output of
  `s_axi_rdata[9]` rose by 12.3 ps at SS (8.2 at TT, 6.0 at FF) in the Liberty views and
  that of `s_axi_rdata[8]` by 1.0 ps, within their budgets. The LEF lists the VDD and
  VSS PIN sections first, with the same shapes, since the database is read back from
  the spliced DEF.
- The old gates of bits 8 and 12's read data stay in place with open outputs, and bit
  9's AO22 spare takes each of its inputs twice.
- The project's hold table (`make hold_tables`) reads the AXI4-Lite inputs about 14 ps
  below sign-off's timer, which credits the clock path shared on the divided clock's
  branch. At SS it reads release 1.2's other inputs 1.8 ps below release 1.1's, because
  the constraints' reference register for port delays, the one nearest the mean clock
  arrival, changed with arrivals that moved by under a femtosecond. Sign-off's figure
  is the one signed off.
- Release 1.0's fixed-latency assertion fails on the `abort` run at bench seeds 16, 22
  and 23, though the function is right. Release 1.1's patch mends it.
- The layout depends on the thread count. The committed views come from 8-thread
  builds, the default.
- The grade's early sign-off judges the placed layout's constraints, taps and
  structure, not its slack. The placed timing of the run record is the layout tool's
  report with the scan flip-flops, clock gates, derates and uncertainty in and ideal
  clocks.
- The grade's hold repair adds 151 buffers (138 behind the scan and sample inputs),
  which switch with every sample beat, as in release 1.1.
- CI's 15 min 58 s was measured with one single-threaded gate-level simulation beside
  it, not on an idle machine.
- Release 1.3's SRAM duty and power come from the bench's workload and idle-heavy
  cases with one lane, in which three channel SRAMs are never enabled. A parent that
  runs more users sees more SRAM and lane power.
- Release 1.3's unit gates clock image compensation 23 ps after the lanes, which takes
  setup from the lane's input paths (+31.2 ps at SS against the grade's +50.3 ps), and
  the unit gates add 865 hold buffers (0.25 mW in all with the others).
- Release 1.3's early sign-off and CI's placed netlist come before the clock tree, so
  the SRAM gates' placement and taps are checked at the tree stage and on the routed
  database, not in CI.
- The power tables' gate-level runs take about 35 minutes a case, with the kit's RVT
  models for every flavour and no glitch power. Transitions through an unknown value
  (SRAM read data between reads) are not counted.
- The clock tree builder hangs the divider about halfway down the tree rather than at
  the root. The image estimate holds only under the input conditions of specification
  section 3.9.

## Build and test

The test command, which CI runs, is:

    make ci

It runs four makes side by side, which hold the checks of the following table. The
routed layouts, their sign-off and the checks on them run in `make signoff` and `make
release`.

| Check | Release 1.0 | Release 1.1 | Release 1.2 | Grade | Release 1.3 |
|---|---|---|---|---|---|
| Sign-off's lock, design and bench checks | CI | CI | CI | CI | CI |
| Sign-off's mutants and coverage | CI | sign-off | sign-off | sign-off | CI |
| Synthesis and layout through placement | CI | sign-off | sign-off | CI | CI |
| Equivalence of the placed netlist with the (patched) RTL | CI | | | CI | CI |
| Early sign-off of the placed layout | CI | | | CI | CI |
| Floorplan and scan targets at placement | CI | sign-off | sign-off | CI | CI |
| Property proof of the update unit (`make formal`) | CI | | | | |
| ECO stages, metal-only stage, with base MD5s | | sign-off | sign-off | | |
| Routed layout, GDS, views, LEF comparison | sign-off | sign-off | sign-off | sign-off | sign-off |
| Whole sign-off and the own checks on the routed database | sign-off | sign-off | sign-off | sign-off | sign-off |

CI (`bash .ci/run`) passed from a clean clone of 7c398ca with an empty HOME in 15 min
58 s, with nothing beside it but one single-threaded gate-level simulation.

`make release` rebuilds every result from a clean checkout in one make: it builds
release 1.0, the grade and release 1.3 side by side, release 1.1 on release 1.0's
routed database and release 1.2 on release 1.1's, and signs each configuration off at
the release bars (`--release`) as soon as its database exists, with no more than two
sign-offs side by side (`tools/signoff_slot.sh`), each followed by the project's own
checks on its database. It fails if any of them fails. `make signoff` does the same at
the ordinary bars. `make release_base`, `make release_1_1`, `make release_1_2`, `make
release_1125` and `make release_1_3` rebuild and sign off one configuration with the
bases it needs. The own checks of release 1.1 are the `eco_*` targets of
[tools/release_eco.mk](tools/release_eco.mk), those of release 1.2 the `r12_*` targets
of [tools/release_1_2.mk](tools/release_1_2.mk), those of the grade the `grade_*`
targets of [tools/grade_1125.mk](tools/grade_1125.mk) and those of release 1.3 the
`r13_*` targets of [tools/release_1_3.mk](tools/release_1_3.mk), among them
`r13_sram_gates`, which fails when a macro clock pin of the routed database is not
driven by its own gate, `r13_lef`, which compares release 1.3's LEF with the grade's,
and `r13_duty`, which gives each SRAM's enabled cycles on the workload and the
idle-heavy case. `make pictures` copies the layout pictures from the build into
`doc/images`, and nothing else writes there.

`make views`, `make eco_views`, `make r12_views`, `make grade_views` and `make r13_views` write each
implementation's hand-off views under its build folder, beside the GDS, netlist and
SPEF in `final/`. `make copy_views`, `make eco_copy_views`, `make r12_copy_views`,
`make grade_copy_views` and `make r13_copy_views` renew `views/`, `views/eco/`,
`views/1_2/`, `views/1125/` and `views/1_3/`,
which sign-off's rebuilt check holds equal to them. The `read_views` targets read the
committed views back as a parent would. `make hold_tables` gives hold by start point
for the three releases and the read-data timing of releases 1.1 and 1.2. `make record`
renews `runs/signoff.csv` for all five configurations, and `make record_1125` and `make
record_1_3` for the grade and release 1.3 alone. `build/` may be a link to a folder elsewhere and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout
(GDS merge), SymbiYosys with ABC (`make formal`), GNU patch, flock (util-linux),
Verilator and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The block is one flat level,
so flat timing across a hierarchy does not apply.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | Releases 1.1, 1.2 and 1.3 and the grade: RTL and bench patches, design files, base MD5s |
| tb/ | Top-level testbench, the SRAM simulation models (release 1.3's turns read data unknown a period after each read) and the property proof |
| model/ | Bit-exact reference model, table and case generators, model self-checks |
| tests/ | Generated testbench cases, the scan shift test, the SRAM duty counter and the planted faults |
| constraints/ | Timing constraints by mode (`func`, `shift`), the grade's in constraints/1125 |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and metal-only stages and the project's own checks |
| tools/ | Tool-specific make includes, synthesis script and notes |
| signoff/ | Sign-off configurations of the four releases and the grade, locked limits, modes, SRAM models, bump feed points, faults and open items |
| views/ | Hand-off views of release 1.0, of release 1.1 in views/eco, of release 1.2 in views/1_2, of the grade in views/1125 and of release 1.3 in views/1_3 |
| doc/ | Specification, interface and design review |
| runs/ | Run table and run records |
