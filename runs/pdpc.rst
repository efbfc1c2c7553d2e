PDPC in the prediction lanes, run pdpc-1
========================================

The prediction lane applied no position-dependent sample filter, so the lane
unit bench, whose vectors come from the model with PDPC, failed on main, and
the top-level cases still held the old predictions. Commit 3b04f1d adds PDPC
to ``imd_pred_lane`` at the same latency of 11 cycles, as the Prediction lane
section of the microarchitecture describes: DC goes through the row filter,
planar takes its side samples from its own taps, and the angular modes and
modes 18 and 50 take theirs from a second cut of the L array, a run of 20
entries and four 4-entry groups. The last add joins the round and clip stage
and the tile order stage. The top-level cases were regenerated from the model
in commit 85fba03.

Both lanes are instances of the same module, so each figure below counts the
change twice. The synthesis figures come from ``make synth THREADS=4`` on the
whole design; the lane registers are counted with ``grep -c`` on the
instance names ``u_search.g_lane[0]`` and ``u_finalist.u_lane`` in
``build/synth/lampanga_imd.v``. The lane bench figures come from
``scripts/unit_lane.sh``, which runs 12,012 tiles (three passes over every
block size, mode and tile position, each with new reference arrays) back to
back and again with 30% idle cycles. For main, its lane files were built
with the same bench and vectors; the 2,109 wrong tiles all belong to the 12
candidates with PDPC.

===============================  ===================  ====================
figure                           main (2d53282)       pdpc-1 (3b04f1d)
===============================  ===================  ====================
synthesized cells                109,626              134,221
registers                        26,044               29,440
search lane registers            4,205                5,903
finalist lane registers          4,106                5,804
synthesis timing estimate        missed by 54 ps      missed by 119 ps
lane unit bench                  9,903 of 12,012      12,012 of 12,012
                                 tiles back to back   tiles in both runs
top-level bench                  not run              12 of 12 runs
sign-off bench check             not run              16 of 16 items
===============================  ===================  ====================

The change misses its budget of 7,000 cells a lane by far: it adds 24,595
cells, about 12,300 a lane, and 3,396 registers. Trial synthesis of the new
sub-modules alone puts most of it in three places: the one-hot cut of the
run and the group selects (about 4,000 cells a lane), the combine, whose 16
samples each take two differences, two shifts and a four-input add (about
4,000), and the groups and differences carried from cycle 5 to cycle 10
(about 900 registers). The design is now far
over the 110,000 cells that one sign-off run holds, so a whole sign-off run
should not be started on it.

The timing estimate is worse, but its latest path lies in the neighbour path
(``u_neighbour.u_gather`` to ``u_neighbour.u_slots``), which the change does
not touch. An earlier state of the same design (d60890c, 135,147 cells)
missed by 63 ps with its latest path at the ``rank_info`` port, so the
estimate of paths outside the lanes moves with the size of the design. No
lane path is the latest in either run.

The top-level figures come from ``bash scripts/bench.sh`` and from
``signoff run signoff/lampanga_imd.toml --only bench --out build/so_bench -j 2``,
which gave ``ctu_cycles`` 99,531 and ``neighbour_loop`` 26, as before. The unit
benches of the search, scheduler, neighbour path and fabric also pass.

Not checked: the layout, the equivalence of the netlist with the RTL, and the
other sign-off checks.

Layout
------

The design with PDPC reached the layout through the two-row finalist lane
(run ``narrow-1``), the gather masks (run ``area-1``) and one site of
placement padding. Run ``final-8`` is its layout from a clean checkout of
commit ``7c2c402``, with the route ECO, and run ``full-6`` the whole sign-off
on it. Before PDPC, the layout was that of run ``final-5`` and its sign-off
run ``full-4``.

===================================  ==============  ==============
figure                               final-5         final-8
===================================  ==============  ==============
synthesized cells                    109,626         125,252
placed logic cells                   126,774         142,332
core utilisation, routed             63%             67.0%
flow's setup, core_clk               +5.9 ps         +5.6 ps
flow's hold, core_clk                +8.3 ps         +3.6 ps
sign-off setup, func SS              +10.3 ps        +9.5 ps
sign-off hold, worst (FF)            +7.6 ps         +1.3 ps
overflow before detailed routing     1,319           1,887
===================================  ==============  ==============

Without the ECO the same layout (run ``final-7``) missed setup by 0.6 ps in
the flow's report and by 0.3 ps at sign-off, on a path from the search
lane's row filter into the PDPC combine (``runs/signoff.rst``).
