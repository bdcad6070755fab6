# Yushan-EST

Yushan-EST is the uplink MU-MIMO estimator of a Wi-Fi 7 access point. After the FFT it
takes the four EHT-LTF symbols of a trigger-based frame (484 tones on four antennas),
estimates each user's common phase per symbol and phase slope across tones (carrier
and sampling offsets) and each antenna's receive IQ imbalance over up to three
iterations, and streams the per-user channel estimates and the image residuals to the
MIMO detector. It is an ASAP7 hard macro at 1.0625 GHz with about 53,000 standard
cells and nine 256 x 256 SRAMs, configured over AXI4-Lite. The specification is
[doc/specification.rst](doc/specification.rst) and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed layout, run 4](doc/images/layout.png)

## Targets and results

The measured figures come from run 4 ([runs/04_port_buffers.rst](runs/04_port_buffers.rst)),
the whole sign-off of commit 5b92e21 and the project's own checks on the same
database. Run 5 ([runs/05_release_rebuild.rst](runs/05_release_rebuild.rst)) rebuilt
commit 82cc243 from a clean checkout with `make signoff`, gave the same routed DEF byte
for byte and ended in SIGNOFF PASS with the record check passing. The figures that
the project's own scripts give are marked (own).

| Target | Limit | Measured |
|---|---|---|
| Clock `clk` | 1.0625 GHz (941.17 ps) at SS, 0.63 V, 100 C | setup slack +36.8 ps (TT +244.2, FF +299.8) |
| Hold, at FF | met | hold slack +11.2 ps (SS +23.5, TT +18.0) |
| Shift mode, `clk` at 200 MHz | met | setup +2,300.9 ps, hold +11.2 ps |
| Insertion delay `clk` / `clk_axi` (own) | 350 / 420 ps | 218.7 / 210.3 ps (means 203.8 / 203.3 ps) |
| Skew per domain (own) | 80 ps | 25.5 / 14.8 ps |
| clk_axi mean against clk mean (own) | within 30 ps | 0.5 ps ahead |
| SLVT share (own) | at most 28% of cells | 16.5% (9,890 of 59,859) |
| Outline | 1.3:1, 53% starting utilization | 287.82 x 221.40 um core, 52.7% at the floorplan |
| Routing layers (own) | signals M1 to M7, M8 and M9 power | signals on M2 to M7, clock on M4 to M7, supply pins on M9 |
| Static IR drop, 4 mW per SRAM, bump model | at most 2% per rail | 1.25% (8.7 mV), 87.8 mW on the workload |
| Latency, sample read to estimate write | exactly 18 cycles | asserted on every word in the RTL |
| Per-stage slack from the routed database (own) | every stage positive | worst setup +32.7 ps (edge 7), worst hold +13.7 ps (edge 12) |
| Pipeline register fanout after placement (own) | at most 32 loads | largest 27 loads |
| Iteration, users covered by the lanes | at most 7,800 cycles | 7,783 (`FIGURE iteration_cycles`) |
| Cells at synthesis | about 50,000 | 52,712 (one lane) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS |

## Status

The design is signed off: the whole sign-off of run 5 (a clean rebuild of commit
82cc243) ended in SIGNOFF PASS with 29 checks passed and five not applicable (frozen,
antenna, rebuilt, levels, faults), and the project's own checks passed on the same
database. `signoff/pending` holds no rows, and there is no `tb/pending`.

RTL freeze is declared at commit 5b92e21. The outline that 53% starting utilization
at 1.3:1 gives is recorded in [runs/04_port_buffers.rst](runs/04_port_buffers.rst):
a core of 287.82 x 221.40 um (63,723 um2) and a die of 292.14 x 225.72 um
(65,942 um2). From here on an RTL change needs a reason from a report, a review or a
failing test.

Known limits, each written down where it applies:

- The SRAM timing and power views are typical only and carry no power, so paths
  through the SRAMs and the power and IR-drop figures are estimates (the SRAMs are
  taken at 4 mW each), and the SRAMs have no layout in the kit: DRC and LVS treat them
  as black boxes by their LEF pins.
- Sign-off's rtl check proves the final netlist against the RTL except 637 of 33,976
  compare points in the tone estimator's correlation, which rest on 20,000 random
  cycles. The project's equivalence check proves the placed netlist equal to the RTL in full.
- Seven mutants of the default draw survive. Each was worked through and found to
  change no port; the reasoning is in [runs/04_port_buffers.rst](runs/04_port_buffers.rst).
- The four-stage complex multiply is written out separately in image compensation, the
  lane and the tone estimator. A shared module would remove the repetition; it was not
  made after RTL freeze.
- With one lane, the lane's clock gate stays open from the first pass until the next
  reset, which costs idle power and no function.
- The RTL's own assertions are checked from a reset start. The testbench's runs from
  a random start state were made with them switched off, since several fire on the
  random state before the reset has acted.
- The image estimate holds only when a tone pair and its mirror pair carry
  uncorrelated training signs, and the slope estimate only when the two tones of a
  pair share a sign (specification, section 3.9).

## Build and test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the
flow through placement (synthesis, floorplan, power grid, scan, global placement,
scan stitching, placement), the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout and the floorplan and scan target check.
`make signoff` rebuilds the design from a clean checkout to GDS, runs the whole
sign-off and then the project's own checks (clock tree, per-stage slack, SLVT share,
scan shift simulation, four-state simulation, floorplan and scan targets).
`make views` writes the hand-off views for chip integration (LEF, Liberty at the slow,
typical and fast corners, SDC) into `build/yushan_est/views/`, beside the GDS, netlist
and SPEF in `build/yushan_est/final/`; doc/interface.rst section 7 lists them.
`make eco` runs the timing ECO stage on the routed database: it repairs setup and hold
only where they fail and otherwise leaves the design unchanged, as it did on run 4.
`make record` renews `runs/signoff.csv`. `build/` may be a link to a folder
elsewhere and is never committed.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst), OpenROAD (pictures), KLayout
(GDS merge), Verilator and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. The block is one flat level, so flat timing across a
hierarchy does not apply.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Top-level testbench and the SRAM simulation model |
| model/ | Bit-exact reference model, table and case generators, model self-checks |
| tests/ | Generated testbench cases and the scan shift test |
| constraints/ | Timing constraints by mode (`func`, `shift`) |
| flow/ | Floorplan, power grid, scan, placement, clock tree, routing and the project's own checks |
| tools/ | Tool-specific make include, synthesis script and notes |
| signoff/ | Sign-off configuration, locked limits, bump feed points and open items |
| doc/ | Specification, interface and design review |
| runs/ | Run table and run records |
