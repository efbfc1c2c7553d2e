Neighbour loop: issue ahead of the build
========================================

The search lane reads a block's L-shaped array ``REF_DELAY`` (3) cycles after
the block's tile enters it, yet the slot queue raised ``blk_valid`` only in
the cycle after the slot was written, and the search took another cycle to
put the tile on the lane. The lane therefore read the array 5 cycles after
it was ready. Once the gather has its read plan, it knows the cycle of its
build exactly, because its phases step once a cycle and nothing stalls them.
The slot queue can therefore offer the block 4 cycles before the build, so
that the lane's first array read falls on the first cycle the slot holds the
array. This is the architecture's own means for the loop, a block issued
before its last samples arrive, with the samples entering the lane at the
stage that uses them.

The change has three parts. The gather gives a one-bit tap, ``build_ahead``,
4 cycles before ``build``. The build cycle is only known three cycles after
the gather takes its request, so a nearer build is announced then, with a
lead of 3. The slot queue takes the descriptor on ``build_ahead`` instead of
``build``. The neighbour modes are settled only at the build, so they move
out of the descriptor into the slot (``slot_mode_left``, ``slot_mode_above``),
and the search reads them for its mode bits in the cycle of the lane's first
array read. The search issue and the lane are unchanged. The issue's register
in front of the lane stays, since taking it out would only need a lead of 3
instead of 4 and would put the issue's muxes in front of the lane's decode.

The array cannot enter the lane later than cycle 3 without a longer
``PRED_LATENCY``. Cycle 3 shifts the array by 16 to 64 entries and cuts the
side run, and cycle 4 shifts it by 1 to 8, so moving the entry to cycle 4
would put all seven shift levels and the slot select into one cycle. The
placement record (Placement timing and SLVT share) already names the array
select registers, which drive a whole lane over about 300 um of wire, among
the worst paths. ``REF_DELAY`` stays at 3.

Trace of case 7
---------------

Case 7 is the worst case before and after. The numbers are cycles after the
held block's last tile is accepted on ``recon_*``, from temporary trace lines
in the top-level bench (not committed), in run ``neighbour_loop`` on commit
``10c8139`` (after) and ``62b25d4`` (before).

=====  ======  ======================================================
after  before  event
=====  ======  ======================================================
0      0       last tile of the held block accepted
2      2       ``recon_done``
3      3       gather takes the waiting block, slot 0 (phase 0)
7      7       phase 4, ``build_phase`` register holds 10
9              ``build_ahead`` (phase 6)
10     14      ``blk_valid`` and ``blk_ready``, search takes the block
11     15      first tile on the lane (``in_valid``)
13     13      ``build``, slot 0 written at the end of the cycle
14     18      lane reads the array at its cut, search reads the modes
22     26      first predicted tile leaves the lane
=====  ======  ======================================================

Before the change the lane read the array 5 cycles after it was written,
afterwards in the next cycle. From the build to the first predicted tile now
takes 9 cycles, the least that the lane allows.

Results
-------

Run ``neighbour_loop`` of ``bash scripts/bench.sh`` on commit ``10c8139``:

====  =====  ===========  ====  ======  =====  ===========  ===========
case  shape  neighbour    L     before  after  build after  build after
                                                gather       last tile
====  =====  ===========  ====  ======  =====  ===========  ===========
0     4x4    left         37    23      19     7            10
1     4x4    above-right  37    23      19     7            10
2     4x4    below-left   37    23      19     7            10
3     8x4    above        63    23      19     7            10
4     16x32  left         843   25      21     9            12
5     32x4   above        219   24      20     8            11
6     32x8   below-left   427   25      21     9            12
7     32x8   above-right  427   26      22     10           13
====  =====  ===========  ====  ======  =====  ===========  ===========

``FIGURE neighbour_loop`` is 22, down from 26, against the goal of 10. The
workload run gives ``FIGURE ctu_cycles 100129``, 205 fewer than the 100,334
before, since a block whose search waits on its gather now starts 4 cycles
sooner. In the
neighbour unit bench ``blk_valid`` now follows the gather by 4 to 7 cycles,
mean 4.36 (single case).

Checks
------

The top-level bench, on the RTL only, snapshots a slot at the first read by
the search lane, the search's mode bits or the finalist lane, and reports an
error if a later read or the slot's release finds it changed. With
``SLOT_LEAD`` set to 5 in ``imd_neighbour`` (announced a cycle too early for
the search) the run ``neighbour_loop`` failed at once, then passed again at
4::

   [19719] ERROR search lane read slot 0 after it changed, first read by search mode bits in cycle 19623
   ...
   BENCH FAIL

The search unit bench now fills a slot only ``SLOT_LEAD`` cycles after its
block shows on ``blk_valid``, with noise before that and after the release,
and asserts that every lane read falls inside that time. Built with
``SLOT_LEAD`` 5, a cycle later than the search reads, it stopped on the first
block::

   %Error: imd_search_tb.sv:294: Assertion failed in imd_search_tb.unnamedblk11: block 0: lane reads slot 0 in cycle 9, outside its stable time from cycle -1

The neighbour unit
bench checks every slot against the model in every cycle from ``SLOT_LEAD``
cycles after its block shows until its release. The slot queue asserts that
every build follows its announcement, to the same slot, within ``SLOT_LEAD``
cycles.

================================  ==================================================
bench                             result
================================  ==================================================
``bash scripts/bench.sh``         12 of 12 runs passed
``scripts/unit_neighbour.sh``     PASS, every case with and without stalls
``scripts/unit_search.sh``        30 passed, 0 failed (search at 1, 2 and 6 lanes,
                                  finalist, ranker, cost lane, mode bits)
``python3 model/test_model.py``   22 passed, 0 failed
================================  ==================================================

Lint of ``imd_search`` and ``imd_neighbour`` gives the same warnings as
before. The lane unit bench and the scheduler unit bench were not run, since
neither unit changed.

Logic and timing
----------------

The new logic is small. The slots gain 14 mode flops each and their queue
entries lose 14 each, three of both. The search gains 12 flops to delay the
descriptor's slot to the mode read, and the slot queue 7 flops that only its
assertions read. Two new paths were added:

* ``build_ahead``, from the gather's phase, ``build_phase`` and ``span_sum``
  registers through a 4-bit adder and compare, into the slot queue's count
  and descriptor write enables. It stays inside the neighbour unit, about 10
  gate levels with the enable fan-out, where ``build`` was a register before.
* The slot modes, through a 4-to-1 select of 7 bits, into the mode bits'
  input register. It crosses from the neighbour unit to the search like
  ``slot_dc`` does, with less logic behind it.

Neither synthesis nor layout was run, so the timing of these paths is
judged from their depth only. A build in phase 6 is announced at phase 3,
with a lead of 3, so the lane reads its array a cycle after the first stable
cycle. None of the loop cases builds that early.
