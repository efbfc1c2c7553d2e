Narrow finalist lane, run narrow-1
==================================

After PDPC the design synthesized to 134,221 cells, far above the 123,600
that one sign-off run holds. The finalist lane is the same module as the
search lane, with a back end of four rows that predicts a tile a cycle,
while the finalists of a CTU need about 0.14 tiles a cycle on average. Most
of that back end does no work.

Commit 440077f gives ``imd_pred_lane`` the parameter ``ROWS`` (4, 2 or 1).
The front end is unchanged and runs once a tile. The lane holds the tile at
cycle 5, and the row taps, differences, weights, row filters and PDPC
combine are built for ``ROWS`` rows and step through the four rows of the
tile, as the Prediction lane section of the microarchitecture describes. The
search lane keeps the default of four rows. Commit 60c79c1 builds the
finalist lane with two rows (a tile every other cycle, latency 12) and makes
``imd_finalist_issue`` wait two cycles between tiles. The six credits stay
equal to the depth of the tile buffer, so the buffer cannot overflow.

A lane of one row was tried first (f5515e5). It saves more, but at 0.25
tiles a cycle the finalists hold back the reconstruction of the blocks that
the scheduler waits on, and the workload run gave 109,333 cycles a CTU, over
the goal of 106,016. Two rows keep the finalist rate at about 0.43 tiles a
cycle, close to the 0.46 of the full lane with six credits.

=============================  ==================  ==================  ==================
figure                         main (15fd0d5)      one row (f5515e5)   narrow-1 (60c79c1)
=============================  ==================  ==================  ==================
synthesized cells              134,221             119,832             125,889
registers                      29,440              27,410              28,110
search lane registers          5,903               5,903               5,903
finalist lane registers        5,804               3,772               4,473
timing estimate, slack         -119 ps             -60 ps              -79 ps
lane unit bench tiles          12,012 of 12,012    12,012 of 12,012    12,012 of 12,012
finalist tiles a cycle         0.462               0.250               0.429
top-level ``ctu_cycles``       99,531              109,333             100,334
top-level ``neighbour_loop``   26                  26                  26
=============================  ==================  ==================  ==================

The synthesis figures come from ``make synth THREADS=4``, from the cell
count and timing estimate that it prints at the end of
``build/synth/synth.log``. Main was synthesized again and gave the figures
of run pdpc-1, whose lane bench and top-level figures it shares. The lane
registers are the registers of ``build/synth/registers.tsv`` kept under
``u_search.g_lane[0].u_lane`` and ``u_finalist.u_lane``. Narrow-1 removes
8,332 cells and 1,330 registers. The finalist lane loses 1,331 registers,
and the issue unit gains its one-bit spacing counter. The timing estimate
improves, and its latest path lies in the search's cost lane
(``u_search.g_cost[0].u_cost``), which the change does not touch. The
finalist lane's worst endpoint in ``endpoints.txt`` went from -99.9 ps to
-82.2 ps.

The lane unit bench, ``scripts/unit_lane.sh``, runs 12,012 tiles (three
passes over every block size, mode and tile position) back to back and with
30% idle cycles, at four rows and again at two and one row with a tile every
two or four cycles. It checks every tile against the model and the latency
of each. All six runs pass. The top-level figures come from ``bash
scripts/bench.sh``, whose 12 runs pass at f5515e5 and 60c79c1. On 60c79c1
``signoff run signoff/lampanga_imd.toml --only bench --out build/so_bench -j 2``
passes 16 of 16 items with the same figures (``bench_ctu_cycles=1.0033e+05``,
``bench_neighbour_loop=26``). It notes that its runs took 65 s in all, and
that over 40 s makes its gate-level and mutant checks slow.
``scripts/unit_search.sh`` (30 runs, the finalist bench among them) and the
unit benches of the scheduler, neighbour path and fabric pass on 60c79c1.

The finalist rate is that of the finalist unit bench built as
``scripts/unit_search.sh`` builds it and run with ``+blocks=300
+pred_ready=100 +res_gap=0 +long=100 +seed=9``, so that the port and the
results never hold the lane back. It is the bench's beat count over its
cycles from the first beat to the last (19,920 in 43,153 on main, 18,888 in
75,549 at one row and 19,656 in 45,861 on narrow-1). The figures match the
credit loop: six credits over 13 cycles on main and over 14 on narrow-1, and
a tile every four cycles at one row.

To show that the search lane keeps its function cycle for cycle, the lane of
main and the new lane at four rows were simulated side by side for 2,000,000
cycles from the same random inputs (tiles on 70% of the cycles, every
candidate mode, random block sizes, tile positions, arrays and tags), with
their outputs compared in every cycle. None of the 1,399,587 tiles, and no
output in an idle cycle, differed. That bench compares against a copy of the
old sources, so it is not kept in the repository. A formal proof of the same
with the open synthesis tool's equivalence passes had not finished after 16
minutes and was stopped. The RTL reset check (``scripts/reset_xcheck.sh
--rtl``) passes.

Commit c1f2350 only moves the spacing assertion and aligns the weight ports.
It synthesizes to the same 125,889 cells and passes the lane unit bench.

The one-row lane was tried again on the RTL of commit ``6fef85c`` (PDPC
and the neighbour-loop change), with ``LANE_ROWS`` 1 and ``PRED_LATENCY``
14 in ``imd_finalist.sv``, not committed. ``make synth THREADS=4`` gave
119,571 cells against 126,133 (area 29,906.9 against 30,759.5 um2, timing
estimate -115 ps against -73 ps, on the finalist lane's projection), and
``bash scripts/bench.sh`` passed its 12 runs with ``ctu_cycles`` 108,675
against the goal of 106,016. Two rows therefore stay the narrowest
finalist lane that meets the throughput goal.

Not checked: the layout, the equivalence of the netlist with the RTL, a
formal proof that the search lane is unchanged, and the sign-off checks
other than the bench.
