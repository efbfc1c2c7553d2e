Neighbour loop
==============

The ``neighbour_loop`` run of the top-level bench measures the loop at the
ports, as the specification's Neighbour loop section and the test plan
describe: the loop is the cycle of the waiting block's rank beat, less the
cycle in which the held block's last tile is accepted on ``recon_*``, less
the search latency L (26 T + 11 at one lane). The figures below come from
``bash scripts/bench.sh`` on the RTL of commit ``4a2c35c`` (PDPC in both
lanes and the two-row finalist lane), log
``build/tb/verilator/logs/test=neighbour_loop.log``. They are the same as on
commit ``c225ec9``, before PDPC, since neither change touches the search
path's latency.

====  =====  ===========  ==================  ====  ==========  ====
case  shape  neighbour    last tile accepted  L     rank beat   loop
====  =====  ===========  ==================  ====  ==========  ====
0     4x4    left         52640               37    +60         23
1     4x4    above-right  52751               37    +60         23
2     4x4    below-left   52957               37    +60         23
3     8x4    above        53371               63    +86         23
4     16x32  left         53585               843   +868        25
5     32x4   above        54911               219   +243        24
6     32x8   below-left   55308               427   +452        25
7     32x8   above-right  56676               427   +453        26
====  =====  ===========  ==================  ====  ==========  ====

``FIGURE neighbour_loop`` is 26, against the goal of 10, which stays open in
``signoff/pending``.

Where the cycles go
-------------------

A trace of the eight cases at commit ``c225ec9``, where the run was added,
split the loop as follows: the recon intake signals the block done 2 cycles after
its last tile, the gather asks for the waiting block's references 3 cycles
later, the scheduler takes the block 11 to 14 cycles after the last tile,
its first item enters the lane 1 cycle after that, and the lane gives its
first predicted tile 11 cycles later, 23 to 26 cycles after the last tile.

The lane alone sets a floor. Its tile enters 3 cycles before the reference
array (``REF_DELAY``) and leaves 11 cycles after it enters, so the array
must reach the lane within 2 cycles of the last returned tile for the loop
to be 10. The return path takes 15 to 18 cycles to that point today. Meeting
the goal needs the forwarding that the architecture names: the returned
samples written straight into the waiting block's reference slot, every
other reference gathered beforehand, and the block issued before the last
samples arrive, so that they meet the lane at its cut.

Three attempts
--------------

Three changes were made on the RTL of commit ``62b25d4``, each on one part
of the path, and then merged. Each has a record of its own with its trace:
A in "Neighbour loop: gather in the second cycle after the last tile", B in
"Neighbour loop: the gather" and C in "Neighbour loop: issue ahead of the
build". The figures are from run ``neighbour_loop`` of
``bash scripts/bench.sh``.

=======  ==================================================  ====  ==========
attempt  change                                              loop  ctu_cycles
=======  ==================================================  ====  ==========
none     the RTL of ``62b25d4``                              26    100,334
A        ``recon_done`` from the intake's beat registers,    25    100,330
         a cycle earlier
B        the gather reads a wide block's above words first   26    100,306
         and builds at the latest of its bounds
C        the slot queue offers the block 4 cycles before     22    100,129
         its build
A+B+C    merged, commit ``4f79bd6``                          21    100,126
=======  ==================================================  ====  ==========

The merged RTL gives 19, 19, 19, 19, 20, 19, 19 and 21 cycles for the eight
cases. Case 7 (32x8, above-right neighbour) stays the worst. Its cycles
after the last tile, from the attempts' traces and the measured total:

=====  =======================================================
cycle  event
=====  =======================================================
0      last tile of the held block accepted on ``recon_*``
1      ``recon_done`` (A)
2      gather takes the waiting block (A)
8      ``build_ahead``, four cycles before the build (C)
9      ``blk_valid``, the search takes the block (C)
10     first tile on the lane
12     build: slot written, six reads and the Cb turn after the
       request (B leaves this case at its bound)
13     lane reads the array at its cut
21     first predicted tile leaves the lane
=====  =======================================================

Attempt A's proof that no gather read comes before its word is written
counts only on every read coming at or after the request cycle, which
attempt B's new read order keeps. The neighbour unit bench checks the order
on the merged RTL.

Layout of the merged RTL
------------------------

Run ``loop-1`` took commit ``2700f0d`` (the RTL of ``4f79bd6``) through
``make final`` and the project's checks, and CI's steps ran from a clean
checkout of it with an empty HOME on eight threads, with the same figures.
A whole sign-off run followed later: ``make signoff`` from a clean
checkout of commit ``707d576`` (the same RTL) rebuilt the same layout as run
``final-10`` and ran ``full-8``, which ended SIGNOFF OPEN with the loop goal
alone open at 21 cycles, the figure of the bench run above
(``runs/signoff.rst``). The merged RTL is therefore measured at the top in
the sign-off run itself, and not signed off.

=================================  ================  ================
figure                             ``62b25d4``       ``4f79bd6``
=================================  ================  ================
synthesized cells                  125,252           126,133
placed logic cells, routed         142,332           142,971
setup core_clk, before route ECO   -0.6 ps           -1.5 ps
setup core_clk, after route ECO    +5.6 ps           +3.1 ps
hold, worst of both clocks         +3.6 ps           +8.0 ps
setup fabric_clk                   +229.2 ps         +258.1 ps
overflow, first / before routing   3,742 / 1,887     3,620 / 1,840
router violations                  0                 0
SLVT share, routed                 15.1%             13.9%
coverage, lines / branches         99.4% / 98.8%     99.4% / 98.8%
mutants, all / control             28 of 30, 18/20   28 of 30, 18/20
=================================  ================  ================

The coverage and mutant figures come from ``signoff run --only
lock,design,bench,coverage,mutants`` on the merged RTL, which passed, with
the same four survivors as before. The placed report's worst setup path is
-343.2 ps, against -40.6 ps on ``62b25d4``, on the search lane's PDPC
combine (``u_pdpc.across_late`` to ``u_output.pred``), which the RTL change
does not touch. The repairs of the clock-tree and routing steps closed it.

Asserting the count in the bench, run assert-1
----------------------------------------------

The ``neighbour_loop`` run prints ``FIGURE neighbour_loop`` and passes
whatever the figure, and the limits' goal (``bench_max_neighbour_loop`` at
most 10) judges it in the sign-off run. A bench that fails above 10 was
tried on commit ``2e3805a``: the line that reports the loop over the goal
was made an error of the run, and ``signoff run signoff/lampanga_imd.toml
--only bench,coverage,mutants -j 6`` ran on that copy::

    FAIL  bench        15 of 16 items passed, 70 s
            fail run/test=neighbour_loop: BENCH FAIL, after: [57851] every expected block ranked and predicted
    ERROR coverage     1 of 2 items passed, 82 s
            error run: run test=neighbour_loop of lampanga_imd_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 237 s
            error run: with no mutant on, run test=neighbour_loop of lampanga_imd_tb does not pass ...
    figures: bench_lanes=1 bench_ctu_cycles=1.0013e+05

The run's log still printed ``FIGURE neighbour_loop 21`` before ``BENCH
FAIL``, but the command takes no figure from a failing run, so the goal
would have nothing to judge, and neither coverage nor the mutants can run
while one run fails. The failing bench would therefore hide the loop figure
and stop three checks, while the miss that it reports is already open in
the goals check and listed in ``signoff/pending``. The bench was left as it
is, the change was not committed, and the run stays a passing measurement.

What the goal needs
-------------------

From the build to the first predicted tile now takes 9 cycles, the least
that the lane allows, so a loop of 10 needs the build in the cycle after
the last tile. Every word of the waiting block is read from the single-port
frontier stores after the request, one a cycle, and reaches the builders 4
cycles after its read, so the build can't come sooner than the number of
reads plus 3 after the request. The request can't come before the last
neighbour is reconstructed, because the scheduler issues only fully
available blocks.

A faster gather alone is not enough, because the 9 cycles count from a
descriptor offered 4 cycles ahead of the build. From the descriptor to the
first predicted tile takes 12 cycles: the search puts the first tile on the
lane in the next cycle, the lane reads the array 3 cycles later and gives
the tile 8 cycles after that (cycles 9, 10, 13 and 21 of case 7). A
descriptor can't be offered before the last tile is accepted, since the
return's timing is the reconstruction block's, so with this lane the loop
is at least 13 cycles, even with the returned samples written into the
slot in the cycle after the last tile:

=====  ===============================================================
cycle  event, without a hold in the lane
=====  ===============================================================
0      last tile accepted on ``recon_*``
1      beat in the intake registers, samples written into the slot,
       descriptor offered
2      first tile on the lane
5      lane reads the array
13     first predicted tile leaves the lane
=====  ===============================================================

Meeting the goal therefore needs all of the architecture's means together.
The waiting block's first tile must go through the lane's front stages
(mode decode and window position, which need no samples) before its last
neighbour returns, and wait ahead of the array read, with the original
tile's read and the cost lane held in step. The returned samples must be
written from the recon intake straight into the slot in cycle 1, with the
DC sums and the fill of missing samples that depend on them, so that the
lane reads them in cycle 2 and gives the tile in cycle 10. Every other
reference must be gathered beforehand, by a gather issued while one
neighbour is still awaited. That is a redesign of the scheduler's issue
rule, the gather, the slots, the search issue and the lane's front end,
beyond the three attempts, so the goal stays listed in ``signoff/pending``
with 21 cycles.
