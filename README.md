# Lampanga-IMD

Lampanga-IMD is the intra mode decision engine of one core of an 8K60 HEVC/VVC
encoder. For every 64x64 luma CTU it predicts, costs and ranks the reduced
candidate set of the RBCC heuristic (26 intra modes on 14 block shapes, 364
candidates for each luma sample), returns the three best modes of every block
to partition decision, and sends the finalists' predictions, chroma included,
to the reconstruction block. It is one flat level, `lampanga_imd`, on ASAP7
with the yield-approved cell list, at a 1.4 GHz core clock, with 30 SRAMs.

![Routed layout](runs/layout.png)

The picture shows the released layout, run `final-9` of release 1.0 (the
same picture as run `final-8`, byte for byte): the twelve two-clock
original SRAMs in two columns at the west, the ten above-line SRAMs in five
N/FN pairs along the north, and the eight recon stores at the east edge.

## Results

The table gives two layouts, and neither is signed off: both whole runs end
SIGNOFF OPEN on the neighbour-loop goal alone. Release 1.0 is commit
`62b25d4` (layout `final-9`, whole sign-off run `full-7`). Main holds the
neighbour-loop change since; a clean checkout of commit `707d576` was
rebuilt and taken through the whole sign-off run (layout `final-10`, run
`full-8`). Each figure comes from the run that its column or row names.

| Target | Limit | Release 1.0, `final-9` / `full-7` | Main, `final-10` / `full-8` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 groups passed, open: goals (neighbour loop) | SIGNOFF OPEN, 27 groups passed, open: goals (neighbour loop) |
| Prediction | H.266 8.4.5 with PDPC, luma and chroma | lane unit bench 12,012 of 12,012 tiles at 4, 2 and 1 rows; 12 top-level runs on cases from the model with PDPC (`pdpc-1`, `narrow-1`) | the same lanes (the loop change leaves them alone); 12 of 12 top-level runs |
| Function: bench, 12 runs | BENCH PASS | 12 of 12 pass (16 of 16 items; 59 s, over the command's 40 s note) | 12 of 12 pass (16 of 16 items; 57 s, over the 40 s note) |
| Throughput, `ctu_cycles` | at most 103,936 / lanes + 2,080 = 106,016 | 100,334 at 1 lane | 100,126 at 1 lane |
| Neighbour loop | 10 cycles | 26, the worst of eight cases at 23 to 26 (open) | 21, the worst of eight cases at 19 to 21 (open, after three attempts, `runs/neighbour_loop.rst`) |
| Lanes | 2 to 6, or fewer where sign-off can't hold the size | 1 (below the range, see the specification's Size; `runs/lanes.rst`) | 1 |
| Setup, flow's report | met | core_clk +5.6 ps after the route ECO (-0.6 ps before), fabric_clk +229.2 ps | core_clk +3.1 ps after the route ECO (-1.5 ps before), fabric_clk +258.1 ps |
| Hold, flow's report | met | +3.6 ps (both clocks) | +8.0 ps (both clocks) |
| Sign-off setup, func, SS / TT / FF | met | +9.5 / +155.4 / +202.3 ps | +9.9 / +130.4 / +182.3 ps |
| Sign-off hold, func, SS / TT / FF | met | +20.0 / +10.4 / +1.3 ps | +22.9 / +14.1 / +8.7 ps |
| Sign-off setup, shift, SS / TT / FF | met | +7,153.9 / +7,264.0 / +7,324.2 ps (hold as func) | +7,200.5 / +7,283.4 / +7,330.0 ps (hold as func) |
| core_clk insertion delay, SS / TT / FF | at most 380 ps at SS | 271.2 / 207.8 / 174.9 ps | 274.7 / 207.4 / 173.5 ps |
| core_clk skew, SS / TT / FF | at most 60 ps at SS | 29.5 / 27.6 / 28.2 ps | 30.2 / 25.3 / 24.5 ps |
| Port registers' spread, SS / TT / FF | within 25 ps of the mean | 10.0 / 7.7 / 6.9 ps | 12.3 / 10.1 / 8.9 ps |
| Global routing overflow | none before detailed routing | 1,887 tracks (3,742 after the first route; open) | 1,840 tracks (3,620; open, `runs/overflow.rst`) |
| Router violations | none | 0 | 0 |
| Static IR drop, per rail | at most 3% | VDD 1.07% (7.5 mV), VSS 1.43% (10.0 mV) | VDD 1.01% (7.1 mV), VSS 1.52% (10.6 mV) |
| LVS | clean | passes (7 of 7 items; no deck for devices, metal traced to every pin) | passes (7 of 7) |
| DRC | no class beyond a stock block's | passes on 111 of 551 windows (75,693 markers in 15 stock rules, not judged) | passes on 111 of 551 windows (73,585 markers in 14 stock rules) |
| SLVT share | at most 25%, none sequential | 15.1% routed, 17.3% synthesized, none sequential | 13.9% routed, 18.8% synthesized, none sequential |
| Off-list instances | none | none in the synthesized, placed and routed netlists and DEFs | none |
| Outline | 1.5:1, 56% start utilisation | 283.500 x 189.000 um (the limits' die-area goal); 59.6% at the start, 67.0% routed (open) | the same outline; 67.2% routed (open) |
| Scan | 32 chains, full scan | shift simulation 32 of 32 chains (27,682 flops) on the routed netlist | 32 of 32 chains (27,710 flops) |
| Reset, four-state | no unknown control output | passes on RTL and routed netlist | passes on RTL and routed netlist |
| Equivalence, routed netlist | proved | equal to the RTL in functional mode (6 of 6 items; 36 compare points by random cycles only); glitches and crossings unchecked | the same (36 of 86,256 compare points by random cycles only) |
| Coverage | 90% of lines and branches | lines 99.4%, branches 98.8% | lines 99.4% (3,008 of 3,025), branches 98.8% (1,195 of 1,209) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | 28 of 30 / 18 of 20 (`mutants-7`, `runs/mutants.rst`) |
| Power, workload at 714 ps | reported | 110.9 mW at TT (62.2 mW of cells, 48.6 mW of SRAMs, an estimate) | 112.7 mW at TT (64.1 mW of cells, 48.6 mW of SRAMs) |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS | built and checked (`make views check-views`; sizes in `runs/release.rst`) | built and checked on `final-10` from the same checkout (`make views check-views`: all views pass); not released |

The requirements estimate the size; the specification's Size section
corrects the plan for one lane with PDPC:

| Size | Requirements' estimate | Corrected plan | Release 1.0 (`final-9`) | Main (`final-10`) |
|---|---|---|---|---|
| Placed logic cells | about 80,000 instances | about 143,000 | 142,332 (clock tree included) | 142,971 |
| Synthesized cells | | about 126,000 | 125,252 | 126,133 |
| Taps | | 4,400 | 4,393 | 4,393 |
| SRAMs | 30 | 30 | 30 | 30 |

## Release 1.0

Release 1.0 is commit `62b25d4` (its code is that of `7c2c402`; later
commits of that line changed only records and documents), and the results
of its column above come from it. From a
clean checkout of it, `make signoff` rebuilt the layout (run `final-9`),
ran the whole `signoff run` in both modes with `--record` (run `full-7`) and
the project's own checks, and `make views check-views` built and checked
the hand-off views. Then `signoff run --release` ran on the same layout
(run `release-1`). The release record (`runs/release.rst`) has both
verdicts and the report lines of every open item.

| Run | Verdict |
|---|---|
| `full-7`, `make signoff` | SIGNOFF OPEN: 27 groups passed, open: goals (`bench_max_neighbour_loop` 26 against 10, listed in `signoff/pending`); own checks all passed, exit 0 |
| `release-1`, `signoff run --release` | SIGNOFF FAIL (exit 1): 28 groups passed, failed: goals (`bench_max_neighbour_loop` 26 against 10, the item that `full-7` left open; a release bars open items) |

Release 1.0 is therefore not signed off. Closed at release: function (12
bench runs, PDPC of H.266 in both lanes, coverage, mutants), equivalence of
the routed netlist, timing in both modes at SS, TT and FF, clocks, IR drop,
LVS, the sampled DRC, scan, the approved cells, throughput (`ctu_cycles`
100,334 against 106,016) and the hand-off views. Open at release, each with
its figure and cause in Open items below: the neighbour loop (26 cycles
against 10), the global router's overflow before detailed routing (1,887
tracks), utilisation (59.6% at the start and 67.0% routed against 56% and
64%) and the flow's setup after placement (-40.6 ps, closed by the later
steps).

## After the release

Since the release, main holds three attempts on the neighbour loop
(`runs/neighbour_loop.rst`), merged at commit `4f79bd6`: the recon intake
reports a block done a cycle earlier, the gather builds at the latest of its
bounds, and the slot queue offers a block to the search four cycles before
its build. The loop went from 26 to 21 cycles and `ctu_cycles` from 100,334
to 100,126. From a clean checkout of commit `707d576`, `make signoff`
rebuilt the layout (run `final-10`, the figures of run `loop-1` to the last
digit), ran the whole `signoff run` in both modes with `--record` (run
`full-8`: SIGNOFF OPEN, 27 groups passed, the neighbour-loop goal alone
open) and the project's own checks (all passed, exit 0); `runs/signoff.rst`
has the record. Main is not released: release 1.0 and its views stay those
of `62b25d4`.

![Routed layout of main](runs/layout_final10.png)

The picture is the routed layout of run `final-10`, with the macros where
release 1.0 has them.

The RTL was frozen at commit `a165c02`. Since then it changed where sign-off
runs or the specification called for it: `0aea898` after a failing
four-state check, `7b77ef8` after the mutation check could not read the RTL,
the PDPC of H.266 in both prediction lanes (run `pdpc-1`), the reference
builder's masks (run `area-1`) and a two-row finalist lane (run `narrow-1`)
before the release, and the loop attempts after it.

## Open items

In short (the figures are in `signoff/pending`):

- Three RTL faults are known and not yet mended, so the layout and sign-off
  figures above are of a design that has them. A late return of a
  discarded CTU can be taken as new data after two overlapping resets of
  one domain or four spaced ones, because the CTU count restarts and the
  two-bit reset epoch wraps (the specification's Clocks, resets and modes
  still claims otherwise). A reset of the fabric domain alone withdraws a
  `pred_*` or `rank_*` beat that is waiting for ready. The finalist lane
  (two rows, six credits) takes about 0.43 tiles a cycle, enough at one
  lane but short of the throughput goal from four lanes up.
- The interface does not yet bound how long `recon_ready` can stay low
  while the frontier write queue is full.

- The neighbour loop takes 26 cycles at release 1.0 and 21 on main (run
  `full-8`), against 10 (bench run `neighbour_loop`, judged by the limits'
  goal). Three attempts, now merged, moved the recon report, the gather's
  build and the block's issue earlier (`runs/neighbour_loop.rst`). From the
  build to the first predicted tile now takes the 9 cycles that the lane
  needs, and the build comes 12 cycles after the last returned tile,
  because every word of the waiting block is read after the request, one a
  cycle. Even with the samples written into the slot in the cycle after the
  last tile, this lane gives 13 at best, since the search and the lane take
  12 cycles from the descriptor and no descriptor can come before the last
  tile. The goal needs the first tile held in the lane ahead of its array
  read, the returned samples written straight into the slot and a gather
  issued while one neighbour is still awaited: a redesign of the
  scheduler's issue rule, the gather, the slots, the search issue and the
  lane's front end. The bench run itself passes at any figure and the
  limits' goal judges it, because a run that failed above 10 lost the
  figure and stopped coverage and mutants (run `assert-1`).
- The global router ends with 1,887 overflowed tracks before detailed
  routing at release 1.0 and 1,840 on main (run `final-10`), mostly M6 over
  the reference builder and the window cuts. Three structural attempts
  (halved rail stacks, density caps over the reference builder, clock wires
  from M2) did not lower it (`runs/overflow.rst`); the cause left is the
  wiring of the reference path itself. The detailed router finishes with no
  violation.
- The flow's placed report misses core_clk setup by 40.6 ps at release 1.0
  and 343.2 ps on main, before the repairs of the clock-tree and routing
  steps, which close it.
- Utilisation is 59.6% at the start and 67.0% routed at release 1.0 (67.2%
  on main), against 56% and the floorplan check's 64%, since PDPC grew the
  netlist inside the outline that the limits freeze.
- The synthesized count (125,252 at release 1.0, 126,133 on main) is above
  the 110,000 or so that one sign-off run was thought to hold. The whole
  runs `full-6` to `full-8` held it on four jobs, and `release-1` on six.
- The sign-off DRC samples windows (111 of 551), so some windows of the die
  were never checked.
- The equivalence of the routed netlist rests on random cycles for 36
  compare points of the finalist lane's projection registers, as the
  sign-off command notes; the rest is proved.
- Release 1.0 is made but not signed off: its release run `release-1`
  ended SIGNOFF FAIL on the neighbour-loop goal alone, since a release
  allows nothing open (`runs/release.rst`). Main is not released.
- The bench's 12 runs take about 57 to 60 s, over the 40 s that the command
  notes as slowing the gate-level and mutation checks.
- Two mutants over all modules and two in control logic survive; by a
  reading of the RTL, no legal input reaches any of them, which no prover
  settled (`runs/mutants.rst`).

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
`signoff run --only lock,design,bench,coverage,mutants` (twelve bench runs,
the command's limit), all sixteen bench runs (`make bench`), the workload at
two to six lanes (`make bench-lanes`), synthesis, placement,
clock tree, routing, fill and GDS at full size with scan, the cell, floorplan,
slack and router-violation checks with their failing cases, the clock check
at SS, TT and FF with its failing case, the layout picture,
`signoff run --early` on the placed layout, the hand-off views with their
check and its failing case, and the equivalence check of the routed netlist.
It ends with a count of passed and failed steps. `.ci/run`
installs what it needs and calls it. From a clean checkout of commit
`2700f0d` (the loop attempts after the release), with an empty HOME,
`scripts/ci.sh` (the steps of `make ci`) passed 21 of 21 steps in 49 minutes
on eight threads, with the sign-off run `full-7` beside it. On the code of
release 1.0, `.ci/run` passed 21 of 21 in 48 min 40 s (commit `fa03e61`),
CI passed on the landing of commit `707d576` in 2,895 s, and `.ci/run`
passed 21 of 21 in 41 min from a clean checkout of commit `9cd75a1` and in
40 min from one of commit `5f58ae7`, each with an empty HOME on eight
threads. The slack and floorplan checks report a miss that
`signoff/pending` lists as open and pass on it, and fail on a listed item
that is met, so that its row goes.

`make signoff` builds the final layout, runs the whole `signoff run` on it
(with `--record`, which writes `runs/signoff.csv`) and then the project's own
checks (`make check-own`: scan shift simulation,
four-state reset check, clock check, approved cells, floorplan and the
workload at two to six lanes). Other
targets: `make synth`, `make place`, `make cts`, `make route`, `make final`,
`make bench`, `make bench-lanes`, `make check-floorplan`, `make check-cells`, `make early`,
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
