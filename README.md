# Yushan-EST

Yushan-EST is the uplink MU-MIMO estimator of a Wi-Fi 7 access point. After the FFT it
takes the four EHT-LTF symbols of a trigger-based frame (484 tones on four antennas),
estimates each user's common phase per symbol and phase slope across tones (carrier
and sampling offsets) and each antenna's receive IQ imbalance over up to three
iterations, and streams the per-user channel estimates and the image residuals to the
MIMO detector. It is an ASAP7 hard macro at 1.0625 GHz with about 52,500 standard
cells and nine 256 x 256 SRAMs, configured over AXI4-Lite. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

This is release 1.0 of the block for chip integration. The hand-off views (LEF
abstract, Liberty at the slow, typical and fast corners, and the integration SDC) are
committed in [views/](views), and the integrator's notes are section 7 of
[doc/interface.rst](doc/interface.rst).

![Routed layout, runs 6 and 7](doc/images/layout.png)

## Targets and results

The measured figures come from run 7 ([runs/07_release.rst](runs/07_release.rst)),
the release run: a clean checkout of commit ed87cb3 (tag v1.0) rebuilt by `make
release`, signed off at the release bars, with the project's own checks on the same
database. Its routed DEF is byte for byte that of run 6
([runs/06_closure.rst](runs/06_closure.rst)), whose record gives the worst paths,
the congestion and the before-and-after figures against run 4. The figures that the
project's own scripts give are marked (own).

| Target | Limit | Measured |
|---|---|---|
| Clock `clk` | 1.0625 GHz (941.17 ps) at SS, 0.63 V, 100 C | setup slack +33.2 ps (TT +207.1, FF +274.2) |
| Hold, at FF | met | hold slack +1.9 ps (SS +11.6, TT +6.5) |
| Shift mode, `clk` at 200 MHz | met | setup +2,304.5 ps, hold +1.9 ps |
| Insertion delay `clk` / `clk_axi` (own) | 350 / 420 ps | 221.8 / 208.2 ps (means 200.6 / 205.0 ps) |
| Skew per domain (own) | 80 ps | 35.2 / 7.0 ps |
| clk_axi mean against clk mean (own) | within 30 ps | 4.3 ps after |
| SLVT share (own) | at most 28% of cells | 13.1% (7,797 of 59,448) |
| Outline | frozen die, at most 65,950 um2 | 292.14 x 225.72 um (65,942 um2), 52.7% at the floorplan |
| Routing layers (own) | signals M1 to M7, M8 and M9 power | signals on M2 to M7, clock on M4 to M7, supply pins on M9 |
| Static IR drop, 4 mW per SRAM, bump model | at most 2% per rail | 1.25% (8.7 mV), 87.6 mW on the workload |
| Latency, sample read to estimate write | exactly 18 cycles | asserted on every word in the RTL |
| Per-stage slack from the routed database (own) | every stage positive | worst setup +33.1 ps (edge 13), worst hold +13.8 ps (edge 2) |
| Pipeline register fanout after placement (own) | at most 32 loads | largest 27 loads |
| Iteration, users covered by the lanes | at most 7,800 cycles | 7,783 (`FIGURE iteration_cycles`) |
| Cells at synthesis | about 50,000 | 52,469 (one lane) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at the release bars (31 passed) |

## Status

Release 1.0 is commit ed87cb3, tagged v1.0. Its release run ended in SIGNOFF PASS at
the release bars with 31 checks passed and three not applicable (frozen, antenna,
levels), and every own check passed on the same database. The commits after the tag
add a ninth planted fault, the run records and notes. `signoff/pending` holds no
rows, and there is no `tb/pending`.

RTL freeze was declared at commit 5b92e21, with the outline recorded in
[runs/04_port_buffers.rst](runs/04_port_buffers.rst). The outline is now a fixed
setting of the floorplan, and the target check fails on any other die. Three RTL
changes were made after the freeze, each with its finding: the shared complex multiply
(proved equal to the frozen RTL), assertions that hold from any start state, and lane
and estimator activity that ends with each pass, so that their clock gates close.

Closed since run 4: the die-area goal, the fixed outline, the lane clock gates, the
assertions on every run (every bench run, from a reset start or a random one, runs
with every assertion on), the worst-path and congestion records, the planted faults
of every own check, the shared complex multiply, content stamps for the views, the
committed views under sign-off's rebuilt check and their read-back, and the
integrator's page.

Known limits, each written down where it applies:

- The SRAM timing and power views are typical only and carry no power, so paths
  through the SRAMs, the SRAM arcs of the block's own Liberty views, and the power and
  IR-drop figures are estimates (the SRAMs are taken at 4 mW each). The SRAMs have no
  layout in the kit, so DRC and LVS treat them as black boxes by their LEF pins.
- Sign-off's rtl check proves the final netlist against the RTL except 640 of 33,982
  compare points in the tone estimator's correlation, which rest on 20,000 random
  cycles. The project's equivalence check proves the placed netlist equal to the RTL
  in full.
- Six mutants of the sign-off draw survive. 101 is proved equivalent (`make formal`).
  17 and 99 change only power, and 92 is cleared within the minimum reset. 24 and 100
  have no proof, only the reasoning and trace comparisons of
  [runs/06_closure.rst](runs/06_closure.rst).
- Port hold at the fast corner is +1.9 ps on `scan_in` and +6.9 ps on `sample_data`,
  after an 8 ps hold uncertainty, and the interface asks the parent to time those
  ports first.
- The lane's gate closes 16 cycles after a pass's last issue where 11 would do, and
  after an abort in mid-pass the residual estimator's gate stays open until the next
  pass (power only).
- The clock tree builder hangs the divider about halfway down the tree rather than at
  the root. The clk_axi mean is 4.3 ps from clk's.
- The layout depends on the thread count. The committed views come from an 8-thread
  build, the default, and other counts fail the rebuilt check until the views are
  renewed with `make copy_views`.
- The image estimate holds only when a tone pair and its mirror pair carry
  uncorrelated training signs, and the slope estimate only when the two tones of a
  pair share a sign (specification, section 3.9).

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the
flow through placement (synthesis, floorplan, power grid, scan, global placement,
scan stitching, placement), the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout, the floorplan and scan target check, and
the property proof of `make formal`.

`make release` rebuilds every result from a clean checkout to GDS and the views,
runs the whole sign-off at the release bars (`--release`) and then the project's own
checks on the same database (floorplan and scan targets, per-stage slack, SLVT share,
scan shift simulation, clock tree, four-state simulation, layout picture, views
read-back), the worst-path table and the congestion picture. `make signoff` does the
same at the ordinary bars. The sign-off's faults check plants a fault for each own
check (`signoff/yushan_est.faults.toml`, `tests/faults/`).

`make views` writes the hand-off views into `build/yushan_est/views/`, beside the GDS,
netlist and SPEF in `build/yushan_est/final/`. `make copy_views` renews the committed
`views/` from them, and sign-off's rebuilt check holds the two equal. `make read_views`
reads the committed views back as a parent would. `make eco` runs the timing ECO stage
on the routed database, which repairs setup and hold only where they fail.
`make record` renews `runs/signoff.csv`. `build/` may be a link to a folder elsewhere
and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout
(GDS merge), SymbiYosys with ABC (`make formal`), Verilator and Python 3. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`. The block is one flat level, so
flat timing across a hierarchy does not apply.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench, the SRAM simulation model and the property proof |
| model/ | Bit-exact reference model, table and case generators, model self-checks |
| tests/ | Generated testbench cases, the scan shift test and the planted faults |
| constraints/ | Timing constraints by mode (`func`, `shift`) |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing and the project's own checks |
| tools/ | Tool-specific make include, synthesis script and notes |
| signoff/ | Sign-off configuration, locked limits, bump feed points, faults and open items |
| views/ | Hand-off views, generated by `make views` and copied by `make copy_views` |
| doc/ | Specification, interface and design review |
| runs/ | Run table and run records |
