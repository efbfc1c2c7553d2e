# Lampanga-IMD

Lampanga-IMD is the intra mode decision engine of one core of an 8K60 HEVC/VVC
encoder. For every 64x64 luma CTU it predicts, costs and ranks the reduced
candidate set of the RBCC heuristic (26 intra modes on 14 block shapes, 364
candidates for each luma sample), returns the three best modes of every block
to partition decision, and sends the finalists' predictions, chroma included,
to the reconstruction block. It is one flat level, `lampanga_imd`, on ASAP7
with the yield-approved cell list, at a 1.4 GHz core clock, with 30 SRAMs.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run `final-3`: the twelve two-clock
original SRAMs in two columns at the west, the ten above-line SRAMs in five
N/FN pairs along the north, and the eight recon stores at the east edge.

## Status

The RTL is frozen (commit `a165c02`, with two later changes that sign-off
runs called for: `0aea898` after a failing four-state check, `7b77ef8` after
the mutation check could not read the RTL), and the full-size design goes from a clean
checkout to a routed, filled GDS with `make final`. The design is **not
signed off**: the whole sign-off run `full-2` on the final layout had not
ended when this was written (its DRC samples about 120 windows at 2 to 30
minutes each), so there is no verdict yet. Of the groups that finished, all
passed but IR drop, which fails far over its limit; `runs/signoff.rst` gives
them and the DRC markers seen so far. Figures are from run `final-3`, the layout
of commit `7b77ef8`, and from the whole sign-off run `full-2` on it, unless a
row says otherwise. `signoff/pending` lists every miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function: bench, 12 runs | BENCH PASS | 12 of 12 pass | `full-2` |
| Throughput, `ctu_cycles` | at most 103,936 / lanes + 2,080 = 106,016 | 99,531 at 1 lane | bench `workload` |
| Lanes | 2 to 6, or fewer where sign-off can't hold the size | 1 (below the range, see the specification's Size) | `runs/lanes.rst` |
| Instances | about 80,000 placed | 124,541 placed logic cells, 4,393 taps, 30 SRAMs; 109,626 synthesized (open) | `final-3` |
| Setup, flow's report | met | core_clk +8.2 ps, fabric_clk +241.7 ps | `final-3` |
| Hold, flow's report | met | core_clk +0.5 ps, fabric_clk +9.8 ps | `final-3` |
| Sign-off timing, both modes, SS/TT/FF | met | met: worst setup +14.8 ps (func, SS), worst hold +2.0 ps (func and shift, FF); SRAM paths are estimates on typical views | `full-2` |
| core_clk insertion delay, SS | at most 380 ps | 262.4 ps | `make clock-check` on `final-3` |
| core_clk skew, SS | at most 60 ps | 52.5 ps | `make clock-check` |
| Port registers' spread, SS/TT/FF | within 25 ps of the mean | 8.8 / 9.0 / 10.0 ps | `make clock-check` |
| Global routing overflow | none before detailed routing | 2,551 tracks, best 154 in run f5 (open) | `final-3`, `runs/first_pass.rst` |
| Router violations | none | 0 | `final-3` |
| Static IR drop, per rail | at most 3% | VDD 34.3%, VSS 62.3% (open): the M9 straps have no mesh between them | `full-2`, `runs/signoff.rst` |
| LVS | clean | passes (7 of 7 items) | `full-2` |
| DRC | no class beyond a stock block's | unfinished: 11 rules beyond the stock list in 45 of about 120 windows, most at the supply grid's via stacks (open) | `full-2`, `runs/signoff.rst` |
| SLVT share | at most 25%, none sequential | 9.5% routed, 13.8% synthesized, none sequential | `make check-cells-final` |
| Off-list instances | none | none in the synthesized, placed and routed netlists and DEFs | `make check-cells-final` |
| Outline | 1.5:1, 56% start utilisation | 283.500 x 189.000 um, 55.91% at freeze, 63% routed | `make check-floorplan-final` |
| Scan | 32 chains, full scan | shift simulation 32 of 32 chains on the routed netlist | `make scan-shift` |
| Reset, four-state | no unknown control output | passes on RTL and routed netlist | `make xcheck-final` |
| Equivalence, routed netlist | proved | equal to the RTL in functional mode (85 s); glitches and crossings unchecked | `make equivalence` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `full-2` |
| Mutants, all / control | 26 of 30 / 14 of 20 | not reached in `full-2`; 25 of 30 in mutants-3 (open) | `full-2`, `runs/mutants.rst` |
| Neighbour loop | 10 cycles | 22 to 26, estimated from unit latencies (open) | unit benches |
| Power, workload at 714 ps | reported | 59.4 mW at the typical corner, SRAMs by their Liberty (estimate) | `full-2` |

## Open items

In short (the figures are in `signoff/pending`):

- The design is still larger than planned: 124,541 placed logic cells at one
  lane against about 80,000 instances.
- The global router ends with 2,551 overflowed tracks (154 at best); three
  attempts at it are in `runs/first_pass.rst`. The detailed router finishes
  with no violation.
- The neighbour loop takes an estimated 22 to 26 cycles against 10.
- The lanes omit H.266's position-dependent sample filter (PDPC).
- The supply grid fails static IR drop (VDD 34.3%, VSS 62.3% against 3%):
  the vertical M9 straps are joined only through the M1 and M2 rails. Its via
  stacks from the M2 rails to the M9 straps also break DRC rules beyond the
  stock list, and two cell-level rules (GCUT.AUX.1, ACTIVE.AUX.1) are not yet
  traced. The grid needs a horizontal M8 mesh and new stacks.
- The whole sign-off run has not ended yet, so mutants, the gate-level bench
  and DRC have no verdict from it.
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
