# Lampanga-IMD

Lampanga-IMD is the intra mode decision engine of one core of an 8K60 HEVC/VVC
encoder. For every 64x64 luma CTU it predicts, costs and ranks the reduced
candidate set of the RBCC heuristic (26 intra modes on 14 block shapes, 364
candidates for each luma sample), returns the three best modes of every block
to partition decision, and sends the finalists' predictions, chroma included,
to the reconstruction block. It is one flat level, `lampanga_imd`, on ASAP7
with the yield-approved cell list, at a 1.4 GHz core clock, with 30 SRAMs.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run `final-5`: the twelve two-clock
original SRAMs in two columns at the west, the ten above-line SRAMs in five
N/FN pairs along the north, and the eight recon stores at the east edge.

## Status

The RTL is frozen (commit `a165c02`, with two later changes that sign-off
runs called for: `0aea898` after a failing four-state check, `7b77ef8` after
the mutation check could not read the RTL), and the full-size design goes from
a clean checkout to a routed, filled GDS with `make final`, and to its
hand-off views with `make views`. The design is **signed off**: the whole sign-off run `full-4`
(`signoff run` in both modes, SS/TT/FF) ended with SIGNOFF PASS, 28 groups
passed. The project's own targets that the command does not judge are not all
met (below, and in `signoff/pending`).
Figures are from run `final-5`, the layout of commit `c747b74`, and from the
whole sign-off run `full-4` on it (commit `ebe010f`), unless a row says
otherwise. `signoff/pending` lists every miss with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 groups passed, none open | `full-4`, `runs/signoff.rst` |
| Function: bench, 12 runs | BENCH PASS | 12 of 12 pass (56 s in all, over the command's 40 s note) | `full-4` |
| Throughput, `ctu_cycles` | at most 103,936 / lanes + 2,080 = 106,016 | 99,531 at 1 lane | bench `workload` |
| Lanes | 2 to 6, or fewer where sign-off can't hold the size | 1 (below the range, see the specification's Size) | `runs/lanes.rst` |
| Instances | about 80,000 placed | 126,774 placed logic cells, 4,393 taps, 30 SRAMs; 109,626 synthesized (open) | `final-5` |
| Setup, flow's report | met | core_clk +5.9 ps, fabric_clk +293.7 ps | `final-5` |
| Hold, flow's report | met | core_clk +8.3 ps, fabric_clk +9.8 ps | `final-5` |
| Sign-off timing, both modes, SS/TT/FF | met | met: worst setup +10.3 ps (func, SS), worst hold +7.6 ps (func and shift, FF); SRAM paths are estimates on typical views | `full-4` |
| core_clk insertion delay, SS | at most 380 ps | 275.1 ps | `make clock-check` on `final-5` |
| core_clk skew, SS | at most 60 ps | 52.4 ps | `make clock-check` |
| Port registers' spread, SS/TT/FF | within 25 ps of the mean | 10.6 / 9.7 / 9.7 ps | `make clock-check` |
| Global routing overflow | none before detailed routing | 2,596 tracks, best 154 in run f5 (open) | `final-5`, `runs/first_pass.rst` |
| Router violations | none | 0 | `final-5` |
| Static IR drop, per rail | at most 3% | VDD 1.17% (8.2 mV), VSS 1.43% (10.0 mV), fed only at the bump sites | `full-4`, `runs/power_grid.rst` |
| LVS | clean | passes (7 of 7 items; no deck for devices, metal traced to every pin) | `full-4` |
| DRC | no class beyond a stock block's | passes on 111 of 551 windows; two more draws of 111 on the same GDS (`--seed 2`, `--seed 3`) pass too | `full-4`, `runs/signoff.rst` |
| SLVT share | at most 25%, none sequential | 12.0% routed, 13.8% synthesized, none sequential | `make check-cells-final` |
| Off-list instances | none | none in the synthesized, placed and routed netlists and DEFs | `make check-cells-final` |
| Outline | 1.5:1, 56% start utilisation | 283.500 x 189.000 um, 55.91% at freeze, 63% routed | `make check-floorplan-final` |
| Scan | 32 chains, full scan | shift simulation 32 of 32 chains on the routed netlist | `make scan-shift` |
| Reset, four-state | no unknown control output | passes on RTL and routed netlist | `make xcheck-final` |
| Equivalence, routed netlist | proved | equal to the RTL in functional mode (79 s); glitches and crossings unchecked | `make equivalence` |
| Coverage | 90% of lines and branches | lines 99.6%, branches 99.0% | `full-4` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 26 of 30 (86.7%) / 18 of 20 (90%) | `full-4`, `runs/mutants.rst` |
| Neighbour loop | 10 cycles | 26, the worst of eight cases at 22 to 26 (open) | bench run `neighbour_loop` |
| Power, workload at 714 ps | reported | 104.5 mW at the typical corner: 55.9 mW of cells (internal 37.9, switching 19.0, leakage 2.6) and 48.7 mW of SRAMs, of which 45 mW are the 1.5 mW a macro that the specification adds (estimate) | `full-4` |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS | built; LEF and SS/TT/FF Liberty checked against the DEF (635 of 746 ports with full arcs, the rest listed) | `make views check-views` on `final-5` |

## Open items

In short (the figures are in `signoff/pending`):

- The design is still larger than planned: 126,774 placed logic cells at one
  lane against about 80,000 instances.
- The global router ends with 2,596 overflowed tracks (154 at best); three
  attempts at it are in `runs/first_pass.rst`. The detailed router finishes
  with no violation.
- The neighbour loop takes 26 cycles against 10 (bench run
  `neighbour_loop`, judged by the limits' goal).
- The lanes omit H.266's position-dependent sample filter (PDPC).
- The sign-off DRC samples windows: 111 of the die's 551 in `full-4`, and two
  more draws of 111 passed; the draws overlap, so some windows were never
  checked.
- The bench's 12 runs take 56 s, over the 40 s that the command notes as
  slowing the gate-level and mutation checks.
- Four mutants survive; `runs/mutants.rst` gives the reason for each.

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
`signoff run --early` on the placed layout, the hand-off views with their
check and its failing case, and the equivalence check of the routed netlist.
It ends with a count of passed and failed steps. `.ci/run`
installs what it needs and calls it.

`make signoff` builds the final layout, runs the whole `signoff run` on it
(with `--record`, which writes `runs/signoff.csv`) and then the project's own
checks (`make check-own`: scan shift simulation,
four-state reset check, clock check, approved cells and floorplan). Other
targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make bench`, `make check-floorplan`, `make check-cells`, `make early`,
`make equivalence`, `make picture-final`, `make views` (block LEF, Liberty at
SS, TT and FF, netlist, SPEF, constraints and GDS in `build/views`) and
`make check-views`. Unit benches have their own scripts
in `scripts/unit_*.sh`. `python3 tests/gen_cases.py` writes the bench cases
from the reference model, and `make power-sources` writes the power feed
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
