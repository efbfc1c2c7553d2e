# Lampanga-IMD

Lampanga-IMD is the intra mode decision engine of one core of an 8K60 HEVC/VVC
encoder. For every 64x64 luma CTU it predicts, costs and ranks the reduced
candidate set of the RBCC heuristic (26 intra modes on 14 block shapes, 364
candidates for each luma sample), returns the three best modes of every block
to partition decision, and sends the finalists' predictions, chroma included,
to the reconstruction block. It is one flat level, `lampanga_imd`, on ASAP7
with the yield-approved cell list, at a 1.4 GHz core clock, with 30 SRAMs.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run `final-1`: the twelve two-clock
original SRAMs in two columns at the west, the ten above-line SRAMs in five
N/FN pairs along the north, and the eight recon stores at the east edge.

## Status

The RTL is frozen (commit `a165c02`, with one later fix from a failing
four-state check in `0aea898`), and the full-size design goes from a clean
checkout to a routed, filled GDS with `make final`. The design is **not
signed off**: SIGNOFF_VERDICT_LINE Figures are from run `final-1`, the layout
of commit `ed0ae95`, and from the whole sign-off run `full-1` on it, unless a
row says otherwise. `signoff/pending` lists every miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function: bench, 12 runs | BENCH PASS | 12 of 12 pass | `full-1` |
| Throughput, `ctu_cycles` | at most 103,936 / lanes + 2,080 = 106,016 | 99,531 at 1 lane | bench `workload` |
| Lanes | 2 to 6, or fewer where sign-off can't hold the size | 1 (below the range, see the specification's Size) | `runs/lanes.rst` |
| Instances | about 80,000 placed | 128,441 placed logic cells, 4,393 taps, 30 SRAMs; 110,617 synthesized (open) | `final-1` |
| Setup, SS, flow's report | met | core_clk +12.9 ps, fabric_clk +266.2 ps | `final-1` |
| Hold, flow's report | met | core_clk +9.0 ps, fabric_clk +8.3 ps | `final-1` |
| Sign-off timing, both modes, SS/TT/FF | met | SIGNOFF_TIMING | `full-1` |
| core_clk insertion delay, SS | at most 380 ps | 264.4 ps | `make clock-check` on `final-1` |
| core_clk skew, SS | at most 60 ps | 38.8 ps | `make clock-check` |
| Port registers' spread, SS/TT/FF | within 25 ps of the mean | 8.3 / 7.8 / 8.8 ps | `make clock-check` |
| Global routing overflow | none before detailed routing | 504 tracks (open) | `final-1`, `runs/first_pass.rst` |
| Router violations | none | 0 | `final-1` |
| Static IR drop, per rail | at most 3% | SIGNOFF_IR | `full-1` |
| DRC, LVS | no class beyond a stock block's; LVS clean | SIGNOFF_DECKS | `full-1` |
| SLVT share | at most 25%, none sequential | 12.8% routed, 14.1% synthesized, none sequential | `make check-cells-final` |
| Off-list instances | none | none in the synthesized, placed and routed netlists and DEFs | `make check-cells-final` |
| Outline | 1.5:1, 56% start utilisation | 283.500 x 189.000 um, 55.91% at freeze, 63% routed | `make check-floorplan-final` |
| Scan | 32 chains, full scan | shift simulation 32 of 32 chains on the routed netlist | `make scan-shift` |
| Reset, four-state | no unknown control output | passes on RTL and routed netlist | `make xcheck-final` |
| Equivalence, routed netlist | proved | equal to the RTL in functional mode (85 s); glitches and crossings unchecked | `make equivalence` |
| Coverage | 90% of lines and branches | SIGNOFF_COVERAGE | `full-1` |
| Mutants, all / control | 26 of 30 / 14 of 20 | SIGNOFF_MUTANTS | `full-1` |
| Neighbour loop | 10 cycles | 22 to 26, estimated from unit latencies (open) | unit benches |
| Power, workload at 714 ps | reported | SIGNOFF_POWER | `full-1` |

## Open items

In short (the figures are in `signoff/pending`):

- The design is still larger than planned: 128,441 placed logic cells at one
  lane against about 80,000 instances.
- The global router ends with 504 overflowed tracks; three attempts at it are
  in `runs/first_pass.rst`. The detailed router finishes with no violation.
- The neighbour loop takes an estimated 22 to 26 cycles against 10.
- The lanes omit H.266's position-dependent sample filter (PDPC).
- SIGNOFF_OPEN_ITEMS
- The block's LEF and Liberty views are not built yet.

The design is one flat level, so no script for flat timing across a
hierarchy is needed.

## Building and testing

You need the machine's installed tools: the sign-off command `signoff`, which
is the project's sign-off (only SIGNOFF PASS signs a design off), the
synthesizer, router, simulators and equivalence checker that `tools/README.rst`
names with their versions, OpenROAD-flow-scripts with the ASAP7 platform,
KLayout, Verilator, and Python 3 with NumPy.

The test command is:

    make ci

It runs the model's tests, the approved-cell list and its failing case,
`signoff run --only lock,design,bench,coverage,mutants`, synthesis, placement,
clock tree, routing, fill and GDS at full size with scan, the cell, floorplan,
slack and router-violation checks with their failing cases, the clock check
at SS, TT and FF with its failing case, the layout picture,
`signoff run --early` on the placed layout, and the equivalence check of the
routed netlist. It ends with a count of passed and failed steps. `.ci/run`
installs what it needs and calls it.

`make signoff` builds the final layout, runs the whole `signoff run` on it
and then the project's own checks (`make check-own`: scan shift simulation,
four-state reset check, clock check, approved cells and floorplan). Other
targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make bench`, `make check-floorplan`, `make check-cells`, `make early`,
`make equivalence`, `make picture-final`. Unit benches have their own scripts
in `scripts/unit_*.sh`. `python3 tests/gen_cases.py` writes the bench cases
from the reference model, and `scripts/power_sources.py` writes the power feed
points of `signoff/lampanga_imd.toml` from the final DEF.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `imd_pkg.sv` holds shared tables |
| `tb/` | top-level testbench, unit benches, scan and reset benches |
| `model/` | Python reference model and cycle model |
| `tests/` | case generator, generated cases, doctored inputs for the checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | flow settings and hooks: floorplan, macros, pins, taps, grid, scan, clock tree |
| `scripts/` | approved cells, floorplan, slack, clock, scan, power feed and CI scripts |
| `tools/` | everything that names the synthesizer, router, simulators and checker |
| `views/` | generated views of the two-clock SRAM |
| `models/` | simulation models of the SRAMs and the clock gate |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, microarchitecture, test plan, scan, integration, design review |
| `runs/` | run table, run records, sign-off record and layout picture |
