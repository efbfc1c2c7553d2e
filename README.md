# Lampanga-IMD

Lampanga-IMD is the intra mode decision engine of one core of an 8K60 HEVC/VVC
encoder. For every 64x64 luma CTU it predicts, costs and ranks the reduced
candidate set of the RBCC heuristic (26 intra modes on 14 block shapes, 364
candidates for each luma sample), returns the three best modes of every block
to partition decision, and sends the finalists' predictions, chroma included,
to the reconstruction block. It is one flat level, `lampanga_imd`, on ASAP7
with the yield-approved cell list, at a 1.4 GHz core clock, with 30 SRAMs.

![Routed layout](runs/layout_final12.png)

The picture shows the routed layout of main, run `final-12` (the final DEFs
of runs `final-13` and `final-14` are byte-identical): the twelve
two-clock original SRAMs in two columns at the west, the ten above-line
SRAMs in five N/FN pairs along the north, and the eight recon stores at the
east edge. Release 1.0's layout is `runs/layout.png`.

## Results

The table gives two layouts, and neither is signed off. Release 1.0 is
commit `62b25d4` (layout `final-9`, whole sign-off run `full-7`). Main
holds the neighbour-loop change since and the mend of three RTL faults
(late returns after resets, waiting beats withdrawn by a fabric reset, the
finalist lane at two to six lanes), from two lanes up an interleaving
search issue with four reference slots, and the top's `LANES` parameter
passed to every unit that uses it. A clean checkout of commit `21afa9c` was
rebuilt and taken through the whole sign-off (layout `final-14`, run
`full-11`). Each figure comes from the run that its column or row names.

| Target | Limit | Release 1.0, `final-9` / `full-7` | Main, `final-14` / `full-11` |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 groups passed, open: goals (neighbour loop) | SIGNOFF OPEN, 27 groups passed, open: goals (neighbour loop) |
| Prediction | H.266 8.4.5 with PDPC, luma and chroma | lane unit bench 12,012 of 12,012 tiles at 4, 2 and 1 rows; 12 top-level runs on cases from the model with PDPC (`pdpc-1`, `narrow-1`) | the same lanes; 16 of 16 top-level runs (`make bench`), 12 of them in the sign-off |
| Function: bench | BENCH PASS | 12 of 12 pass (16 of 16 items; 59 s, over the command's 40 s note) | 12 of 12 pass (16 of 16 items; 41 s, over the 40 s note) |
| Throughput, `ctu_cycles` | at most 103,936 / lanes + 2,080 (106,016 at 1 lane) | 100,334 at 1 lane | 100,126 at 1 lane; 50,783 / 33,897 / 27,582 at 2 to 4 (met), 25,369 / 24,365 at 5 and 6 (open, run `rounds-3`); the same through the top's parameter (run `param-2`) |
| Neighbour loop | 10 cycles | 26, the worst of eight cases at 23 to 26 (open) | 21 (open, after three attempts, `runs/neighbour_loop.rst`) |
| Lanes | 2 to 6, or fewer where sign-off can't hold the size | 1 (below the range, see the specification's Size; `runs/lanes.rst`) | 1 |
| Setup, flow's report | met | core_clk +5.6 ps after the route ECO (-0.6 ps before), fabric_clk +229.2 ps | core_clk +5.0 ps after the route ECO (-5.6 ps before), fabric_clk +261.8 ps |
| Hold, flow's report | met | +3.6 ps (both clocks) | +4.2 ps |
| Sign-off setup, func, SS / TT / FF | met | +9.5 / +155.4 / +202.3 ps | +10.6 / +156.8 / +203.9 ps |
| Sign-off hold, func, SS / TT / FF | met | +20.0 / +10.4 / +1.3 ps | +23.3 / +14.0 / +3.8 ps |
| Sign-off setup, shift, SS / TT / FF | met | +7,153.9 / +7,264.0 / +7,324.2 ps (hold as func) | +7,166.0 / +7,272.0 / +7,328.1 ps (hold as func) |
| Clocks (16 items: insertion, skew, port spread) | at most 380 ps insertion and 60 ps skew at SS, ports within 25 ps | core_clk 271.2 ps insertion and 29.5 ps skew at SS, ports 10.0 ps | 16 of 16: core_clk 252.6 ps mean arrival at the port registers and 27.6 ps skew at SS, ports within 8.8 ps of their mean at every corner; own clock check: insertion 276.0 / 211.9 / 178.8 ps and skew 37.8 / 32.0 / 29.0 ps at SS / TT / FF, port spread 7.8 / 9.0 / 10.0 ps |
| Global routing overflow | none before detailed routing | 1,887 tracks (3,742 after the first route; open) | 1,396 tracks (2,938 after the first route; open, `runs/overflow.rst`) |
| Router violations | none | 0 | 0 |
| Static IR drop, per rail | at most 3% | VDD 1.07% (7.5 mV), VSS 1.43% (10.0 mV) | VDD 1.08% (7.6 mV), VSS 1.49% (10.5 mV) |
| LVS | clean | passes (7 of 7 items; no deck for devices, metal traced to every pin) | passes (7 of 7) |
| DRC | no class beyond a stock block's | passes on 111 of 551 windows (75,693 markers in 15 stock rules, not judged) | passes on 111 of 551 windows (73,548 markers in 14 stock rules) |
| Off-list instances | none | none in the synthesized, placed and routed netlists and DEFs | none (`make check-own`); SLVT 14.9% of the routed logic cells |
| Outline | 1.5:1, 56% start utilisation | 283.500 x 189.000 um (the limits' die-area goal); 59.6% at the start, 67.0% routed (open) | the same outline; 59.6% at the start, 65.0% placed (open) |
| Scan | 32 chains, full scan | shift simulation 32 of 32 chains (27,682 flops) on the routed netlist | 32 of 32 chains (27,710 flops) |
| Reset, four-state | no unknown control output | passes on RTL and routed netlist | passes on RTL and routed netlist |
| Equivalence, routed netlist | proved | equal to the RTL in functional mode (6 of 6 items; 36 compare points by random cycles only); glitches and crossings unchecked | the same (34 of 86,259 compare points by random cycles only) |
| Coverage | 90% of lines and branches | lines 99.4%, branches 98.8% | lines 99.6% (3,015 of 3,028), branches 99.0% (1,196 of 1,208) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | 27 of 30 / 18 of 20 (run `mutants-10`, `runs/mutants.rst`) |
| Power, workload at 714 ps | reported | 110.9 mW at TT (62.2 mW of cells, 48.6 mW of SRAMs, an estimate) | 111.7 mW at TT (63.1 mW of cells, 48.6 mW of SRAMs, an estimate) |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, GDS | built and checked (`make views check-views`; sizes in `runs/release.rst`) | built and checked by CI from a clean checkout of `21afa9c` (23 of 23 steps); not released |

The requirements estimate the size; the specification's Size section
corrects the plan for one lane with PDPC:

| Size | Requirements' estimate | Corrected plan | Release 1.0 (`final-9`) | Main (`final-14`) |
|---|---|---|---|---|
| Synthesized cells | | about 126,000 | 125,252 | 125,341 |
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

Main then mended three RTL faults in one change (commits `625b790` to
`d46d427`, `runs/resets_and_lanes.rst`). The CTU tag is now a count of
started CTUs that only a reset of both domains clears, so a late return of a
discarded CTU is dropped after any sequence of resets of one domain, as long
as it comes before the core has started 64 CTUs after its own. The
port registers of `pred_*` and `rank_*` hold a waiting beat through a
fabric reset. The finalist lane has four rows and 16 credits from two lanes
up. New bench runs (`late_return`, `held_beats`) and `make bench-lanes` fail
on the RTL before the mend and pass on it, except the throughput at three to
six lanes, which the next change took further. From a clean checkout of commit
`10c29fa`, `make signoff` rebuilt the layout (run `final-12`, the figures of
run `final-11` to the last digit) and ran the whole sign-off (run `full-9`:
SIGNOFF OPEN, 27 groups passed, the neighbour-loop goal alone open), then
the project's own checks (`runs/signoff.rst`). No ECO script or patch became
unused: the route ECO stage (`flow/route_eco.tcl`) is part of the flow and
ran on the new layout.

From two lanes up, main then interleaves the rounds of several blocks on
the search lanes and gives the scheduler four full-length reference slots
with a four-entry slot queue (commits `5a75824` to `caf39b6`,
`runs/rounds.rst`). Two to four lanes now meet the throughput goal, and five
and six stay open. At one lane the synthesized netlist is byte-identical to
that of `625b790`, so the layout is unchanged. From a clean checkout of
commit `caf39b6`, `make signoff` rebuilt it (run `final-13`, final DEF
byte-identical to that of `final-11`) and ran the whole sign-off (run
`full-10`: SIGNOFF OPEN, 27 groups passed, the neighbour-loop goal alone
open, every figure as in `full-9`), then the project's own checks
(`runs/signoff.rst`). The RTL of two lanes and up was not synthesized or
laid out.

Main then passes the top's `LANES` parameter to the scheduler and the
neighbour path as well as to the search and the finalist unit (commit
`d9a55b0`, `runs/lanes_parameter.rst`), so that the parameter and `LANES`
in `imd_pkg` give one design. `make bench-lanes` checks it at each lane
count by a second workload build through the parameter. At one lane the
synthesized netlist is byte-identical to that of `625b790`, so the layout
is unchanged and needs no ECO. From a clean checkout of commit `21afa9c`,
`make signoff` rebuilt it (run `final-14`, final DEF byte-identical to that
of `final-13`) and ran the whole sign-off (run `full-11`: SIGNOFF OPEN, 27
groups passed, the neighbour-loop goal alone open, every figure as in
`full-10` but the bench time), then the project's own checks, all passed
(`runs/signoff.rst`). No ECO script or patch became unused: the route ECO
stage (`flow/route_eco.tcl`) is part of the flow and ran on the new layout.

The RTL was frozen at commit `a165c02`. Since then it changed where sign-off
runs or the specification called for it: `0aea898` after a failing
four-state check, `7b77ef8` after the mutation check could not read the RTL,
the PDPC of H.266 in both prediction lanes (run `pdpc-1`), the reference
builder's masks (run `area-1`) and a two-row finalist lane (run `narrow-1`)
before the release, and the loop attempts after it.

## Open items

In short (the figures are in `signoff/pending`):

- Throughput at five and six lanes misses the specification's formula
  (25,369 and 24,365 cycles a CTU against 22,867 and 19,402, run
  `rounds-3`); two to four lanes meet it. Three attempts are merged: the
  four-row finalist lane (run `lanes-1`), rounds of several blocks
  interleaved on the search lanes and four full-length reference slots from
  two lanes up (`runs/rounds.rst`). The rounds alone take 21,504 and 17,920
  cycles, which leaves 1,363 and 1,482 cycles for every wait, while the
  dependency chains of the small shapes through the neighbour loop, and
  CTUs that do not overlap, leave about 6,400 idle cycles at six lanes. The
  cycle model misses six lanes even with a 10-cycle loop. The design is
  built at one lane, where the goal is met.
- The neighbour loop takes 26 cycles at release 1.0 and 21 on main (run
  `full-11`), against 10 (bench run `neighbour_loop`, judged by the limits'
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
- The global router ends with 1,396 overflowed tracks before detailed
  routing on main (runs `final-12` to `final-14`; 1,840 in `final-10`, 1,887 at release
  1.0), mostly M6 over the reference builder and the window cuts. Three
  structural attempts (halved rail stacks, density caps over the reference
  builder, clock wires from M2) did not lower it (`runs/overflow.rst`); the
  cause left is the wiring of the reference path itself. The detailed router
  finishes with no violation.
- Utilisation is 59.6% at the start and 65.0% placed on main (run
  `final-14`), against 56% and the floorplan check's 64%, since PDPC grew
  the netlist inside the outline that the limits freeze.
- The synthesized count (125,252 at release 1.0, 125,341 on main) is above
  the 110,000 or so that one sign-off run was thought to hold. The whole
  runs `full-6` to `full-11` held it on four jobs, and `release-1` on six.
- The sign-off DRC samples windows (111 of 551), so some windows of the die
  were never checked.
- The equivalence of the routed netlist rests on random cycles for 36
  compare points of the finalist lane's projection registers, as the
  sign-off command notes; the rest is proved.
- Release 1.0 is made but not signed off: its release run `release-1`
  ended SIGNOFF FAIL on the neighbour-loop goal alone, since a release
  allows nothing open (`runs/release.rst`). Main is not released.
- The sign-off command takes at most twelve bench runs, so its list leaves
  out four of the sixteen (`reset_phases` seed 2, `bottom_1080`,
  `late_return` seeds 2 and 3), which `make bench` runs in CI. The twelve
  take 41 s in run `full-11` (60 s in `full-10`), over the 40 s that the
  command notes as slowing the gate-level and mutation checks.
- Mutants that survive are listed with a reading of the RTL in
  `runs/mutants.rst`; no prover settled them.
- Weaknesses of the bench that are known and not mended: the 8x8 pictures
  of `late_return` seed 3 and the cut pictures of `held_beats` are checked
  for their tags, modes and completion but not against the model; the first
  tag after a reset of one domain is accepted within a range (at most one
  more than the CTUs sent since), so a skipped tag there would pass; the
  held return is sent only in the cycle after the new CTU's first beat;
  with ready high through a fabric reset, a second beat of a discarded CTU
  offered just before the reset takes effect would pass; the scheduler and
  neighbour unit benches run at one lane only, so the four slots and the
  four-entry slot queue of two lanes and up are seen only through the
  top-level runs of `make bench-lanes`; the build through the top's `LANES`
  parameter runs the workload alone and is compared by its `ctu_cycles`
  only, while the other fifteen runs at two to six lanes are built through
  the package; the search unit bench does not
  check `blk_ready` against the result credits cycle by cycle, and nothing
  but its watchdog bounds how long one block may wait in the interleaving
  issue; and the interface's bound of
  10 cycles for `recon_ready` is reached only by a directed test of the
  neighbour unit outside the project, while the top-level runs reach 8.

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
the command's limit), all sixteen bench runs (`make bench`), all sixteen at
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
threads. From a clean checkout of commit `10c29fa`, `.ci/run` passed 23 of
23 steps in 68 minutes with an empty HOME on four threads, beside the
sign-off run `full-9`, from a clean checkout of commit `33f9ca9` it
passed 23 of 23 in 63 minutes the same way, beside run `full-10`, and from
one of commit `21afa9c` in 52 minutes, beside run `full-11`. The slack
and floorplan checks report a miss that
`signoff/pending` lists as open and pass on it, and fail on a listed item
that is met, so that its row goes.

`make signoff` builds the final layout, runs the whole `signoff run` on it
(with `--record`, which writes `runs/signoff.csv`) and then the project's own
checks (`make check-own`: scan shift simulation,
four-state reset check, clock check, approved cells, floorplan and the
bench at two to six lanes). Other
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
