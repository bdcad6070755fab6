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

Two implementations of release 1.2's function are handed to chip integration, as the
following table gives. Both have the same die, pins and supply pins, so a parent takes
either LEF without a change to its floorplan.

| Implementation | Clock | Built as | ID read | Views |
|---|---|---|---|---|
| Release 1.2 | 1.0625 GHz | Metal-only change on release 1.1's routed database | 0x5945_1201 | [views/1_2/](views/1_2) |
| 1.125 GHz grade (`yushan_est_1125`) | 1.125 GHz | New base from release 1.2's RTL | 0x5945_1211 | [views/1125/](views/1125) |

Release 1.2 changes only the ID register's VERSION field (0x12), on three of release
1.1's spare cells, with every cell, the fill, the supply wiring and the layers V7 to M9
as in release 1.1. Release 1.1, an ECO on release 1.0's routed database, closes its
clock gates after an abort and as soon as a lane's pipeline has drained, keeps at least
10 ps of hold on the scan and sample inputs and holds 182 spare cells. The 1.125 GHz
grade is synthesized, placed, clocked and routed afresh at 888.88 ps. It reads GRADE 1
in bits 7 to 4 of the ID register, and it builds in what release 1.1 added by ECO: hold
of at least 10 ps on every path and the 182 spare cells in release 1.1's groups and mix.
Release 1.1's views are in [views/eco/](views/eco) and release 1.0's in
[views/](views). The integrator's notes are section 7 of
[doc/interface.rst](doc/interface.rst), and the grade is section 10 of the
specification.

![Routed layout of release 1.2, run 9](doc/images/layout.png)
![Routed layout of the 1.125 GHz grade, run 10](doc/images/layout_1125.png)

## Targets and results

The measured figures come from run 9 ([runs/09_release_1_2.rst](runs/09_release_1_2.rst)),
the release run: a clean checkout of commit 430a52b rebuilt by `make release`, the three
releases signed off at the release bars, with the project's own checks on the same
databases. The figures that the project's own scripts give are marked (own).

| Target | Limit | Release 1.2 (run 9) |
|---|---|---|
| Clock `clk` | 1.0625 GHz (941.17 ps) at SS, 0.63 V, 100 C | setup slack +33.2 ps (TT +207.3, FF +273.8) |
| Hold, at FF | met, and at least +10 ps since release 1.1 | hold slack +12.5 ps (SS +27.7, TT +17.8) |
| Shift mode, `clk` at 200 MHz | met | setup +2,304.5 ps, hold +12.5 ps |
| Insertion delay `clk` / `clk_axi` (own) | 350 / 420 ps | 221.8 / 208.2 ps (means 200.7 / 205.0 ps) |
| Skew per domain (own) | 80 ps | 35.1 / 7.0 ps |
| clk_axi mean against clk mean (own) | within 30 ps | 4.3 ps after |
| SLVT share (own) | at most 28% of cells | 13.0% (7,799 of 59,791) |
| Outline | frozen die, at most 65,950 um2 | 292.14 x 225.72 um (65,942 um2), unchanged |
| Routing layers (own) | signals M1 to M7, M8 and M9 power | signals on M2 to M7, clock on M4 to M7, supply pins on M9 |
| Static IR drop, 4 mW per SRAM, bump model | at most 2% per rail | 1.25% (8.7 mV), 87.6 mW on the workload |
| Latency, sample read to estimate write | exactly 18 cycles | asserted on every word in the RTL |
| Per-stage slack from the routed database (own) | every stage positive | worst setup +33.1 ps (edge 13), worst hold +13.8 ps (edge 2) |
| Pipeline register fanout after placement (own) | at most 32 loads | largest 27 loads |
| Iteration, users covered by the lanes | at most 7,800 cycles | 7,783 (`FIGURE iteration_cycles`) |
| Cells at synthesis | about 50,000 | 52,574 for release 1.2's RTL; the layout keeps release 1.1's 52,802 |
| Metal-only change, frozen | base layers, placement, pins, pin order, outline, clock tree, V7 to M9 | no cell added, removed, moved or resized; 11 nets rerouted, none a clock net |
| Supply wiring against release 1.1 (own) | unchanged | 124,312 statements of VDD and VSS equal |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at the release bars for the three releases |

## Status

Release 1.2 is commit 430a52b. Its release run (run 9) ended in SIGNOFF PASS at the
release bars for `yushan_est` (release 1.0), `yushan_est_eco` (release 1.1) and
`yushan_est_1_2` (release 1.2, 32 checks passed), with every own check passing on the
three databases, in 114 min 46 s, and left the checkout clean.
The commits after 430a52b add the run record, the README, the layout picture and notes.
`signoff/pending` holds no rows, and there is no `tb/pending`. Release 1.1 is commit
fdc9187 (run 8) and release 1.0 is commit ed87cb3 (run 7). Releases are named by commit.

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
- The SRAM timing and power views are typical only and carry no power, so paths
  through the SRAMs, the SRAM arcs of the block's own Liberty views, and the power and
  IR-drop figures are estimates (the SRAMs are taken at 4 mW each). The SRAMs have no
  layout in the kit, so DRC and LVS treat them as black boxes by their LEF pins.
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
- The clock tree builder hangs the divider about halfway down the tree rather than at
  the root. The image estimate holds only under the input conditions of specification
  section 3.9.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the
flow through placement, the equivalence check of the placed netlist against the RTL,
the early sign-off of the placed layout, the floorplan and scan target check and the
property proof of `make formal`. For release 1.1 it then runs the lock, design, bench,
mutants and coverage checks on the patched copy, rebuilds release 1.0 to its routed
database and checks its MD5, runs the four ECO stages, proves the ECO's netlist equal to
the patched RTL and checks the ECO's floorplan and scan targets. For release 1.2 it runs
the same bench checks on its patched copy, checks release 1.1's routed DEF against its
MD5, runs the metal-only stage, proves release 1.2's netlist equal to its patched RTL,
checks its floorplan and scan targets with the fill in place, and compares its supply
wiring and rerouted nets with release 1.1's DEF. It leaves out the sign-off of the
routed layouts, their GDS and views, which `make release` runs. CI passed in 19 min 17 s
from a clean clone of 472d615 with an empty HOME.

`make release` rebuilds every result from a clean checkout, signs off releases 1.0, 1.1
and 1.2 in turn at the release bars (`--release`), each followed by the project's own
checks on its database, and stops with a failure if any of them fails. `make signoff`
does the same at the ordinary bars. `make release_base` rebuilds and signs off release
1.0 alone, `make release_1_1` release 1.1 with release 1.0's database as its base, and
`make release_1_2` release 1.2 with both earlier databases as its bases. The own checks
of release 1.1 are the `eco_*` targets of [tools/release_eco.mk](tools/release_eco.mk),
and those of release 1.2 the `r12_*` targets of
[tools/release_1_2.mk](tools/release_1_2.mk). `make pictures` copies the layout picture
from the build into `doc/images`, and nothing else writes there.

`make views`, `make eco_views` and `make r12_views` write each release's hand-off views
under its build folder, beside the GDS, netlist and SPEF in `final/`. `make copy_views`,
`make eco_copy_views` and `make r12_copy_views` renew `views/`, `views/eco/` and
`views/1_2/`, which sign-off's rebuilt check holds equal to them. The `read_views`
targets read the committed views back as a parent would. `make hold_tables` gives hold
by start point for the three releases and the read-data timing of releases 1.1 and 1.2.
`make record` renews `runs/signoff.csv` for all three. `build/` may be a link to a
folder elsewhere and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout
(GDS merge), SymbiYosys with ABC (`make formal`), GNU patch, Verilator and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The block is one flat level,
so flat timing across a hierarchy does not apply.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file |
| eco/ | Releases 1.1 and 1.2: RTL and bench patches, design files, base MD5s |
| tb/ | Top-level testbench, the SRAM simulation model and the property proof |
| model/ | Bit-exact reference model, table and case generators, model self-checks |
| tests/ | Generated testbench cases, the scan shift test and the planted faults |
| constraints/ | Timing constraints by mode (`func`, `shift`) |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing, ECO and metal-only stages and the project's own checks |
| tools/ | Tool-specific make includes, synthesis script and notes |
| signoff/ | Sign-off configurations of the three releases, locked limits, bump feed points, faults and open items |
| views/ | Hand-off views of release 1.0, of release 1.1 in views/eco and of release 1.2 in views/1_2 |
| doc/ | Specification, interface and design review |
| runs/ | Run table and run records |
