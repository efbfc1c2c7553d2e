Lampanga-IMD microarchitecture
==============================

This document fixes the units of the RTL and the signals between them. Shared
types and tables are in ``rtl/imd_pkg.sv``. Every unit is clocked by
``core_clk`` unless stated, resets synchronously on an active-high ``rst``
(the synchronised core reset), and has one module per file named as below.
The lane count is the top's parameter ``LANES``, whose default is ``LANES``
in ``imd_pkg``. The top passes it to the scheduler, the neighbour path, the
search and the finalist unit, the only units that depend on it.

Units
-----

==========================  ================================================  ===========
module                      function                                          clock
==========================  ================================================  ===========
``lampanga_imd``            top level, port registers, scan ports             both
``imd_reset_sync``          three-flop reset synchroniser                     each
``imd_sync``                two-flop (or three) level synchroniser            each
``imd_icg``                 clock gate with test enable                       each
``imd_sram_256x32``         wrapper of ``fakeram7_256x32``, gated clock       core
``imd_sram_128x64``         wrapper of ``fakeram7_128x64``, gated clock       core
``imd_sram_orig``           wrapper of ``sram2clk_128x64``, gated clocks      both
``imd_ingest``              AXI4-Stream receive, configuration, tile writes   fabric
``imd_orig_buffer``         12 SRAMs, bank hand-off, reset round trip         both
``imd_scheduler``           CTU sequencing, dependencies, slots, block issue  core
``imd_neighbour``           recon intake, frontier stores, above line,        core
                            neighbour gather, reference builder, slots
``imd_search``              rounds on the lanes, cost lanes, mode bits,       core
                            ranker, ``rank_*`` port
``imd_pred_lane``           one tile of one candidate a cycle                 core
``imd_cost_lane``           SATD of one tile a cycle, accumulation            core
``imd_finalist``            finalist sequencing, finalist lane, ``pred_*``    core
==========================  ================================================  ===========

Sub-modules of a unit are named ``imd_<unit>_<part>``.

Data flow
---------

.. code-block:: text

   imd_orig_buffer --ctu_valid/ctu_cfg--> imd_scheduler --gather request--> imd_neighbour
   imd_neighbour --block reconstructed--> imd_scheduler
   imd_neighbour --slot arrays, block descriptor--> imd_search --block result--> imd_finalist
   imd_search <--orig_rd--> imd_orig_buffer
   imd_finalist --slot release--> imd_scheduler, imd_neighbour

Signals between units
---------------------

Original buffer to core side (``imd_orig_buffer``, core domain)

=====================  ====  =====  ==========================================================
signal                 dir   width  meaning
=====================  ====  =====  ==========================================================
``ctu_valid``          out   1      a full bank is held for the core (level)
``ctu_cfg``            out   56     ``ctu_cfg_t`` of that bank, stable while ``ctu_valid``
``ctu_release``        in    1      pulse: the core is done with the bank; ``ctu_valid`` falls
``orig_rd_en``         in    1      read a tile of the held bank
``orig_rd_addr``       in    8      Morton index of the tile in the CTU
``orig_rd_data``       out   160    data, ``ORIG_LATENCY`` (2) cycles after ``orig_rd_en``
=====================  ====  =====  ==========================================================

Scheduler to neighbour path

======================  ====  =====  ==========================================================
signal                  dir   width  meaning
======================  ====  =====  ==========================================================
``ctu_start``           s->n  1      pulse: a new CTU begins; ``ctu_cfg`` and ``ctu_tag`` valid
``ctu_tag``             s->n  6      tag of the CTU in the engine, a count of started CTUs that
                                     only a reset of both domains clears
``ctu_end``             s->n  1      pulse: every block of the CTU is reconstructed; copy the
                                     8x8 bottom row to the above line
``ctu_end_done``        n->s  1      pulse: above-line copy finished
``gather_valid``        s->n  1      gather the neighbours of one block
``gather_ready``        n->s  1
``gather_block``        s->n  18     ``block_id_t``
``gather_slot``         s->n  2      reference slot to fill
``gather_last``         s->n  1      the last block of the CTU that is searched
``recon_done_valid``    n->s  1      pulse: a block of the current CTU is reconstructed, in the
                                     cycle after its last tile is accepted; its frontier words
                                     can be read by any gather taken after the pulse
``recon_done_shape``    n->s  4
``recon_done_bx``       n->s  4
``recon_done_by``       n->s  4
======================  ====  =====  ==========================================================

The scheduler issues a gather only when every neighbour block that the
availability rule makes available is reconstructed. The neighbour path then
computes availability from geometry alone.

Neighbour path to search (slots and block descriptors)

======================  ====  =============  ================================================
signal                  dir   width          meaning
======================  ====  =============  ================================================
``slot_ref[4]``         n->*  97 x 10        luma L-shaped array, unfiltered, of each slot
``slot_dc[4]``          n->*  10             luma DC value
``slot_cb_ref[4]``      n->*  49 x 10        Cb L-shaped array
``slot_cr_ref[4]``      n->*  49 x 10        Cr L-shaped array
``slot_cb_dc[4]``       n->*  10
``slot_cr_dc[4]``       n->*  10
``slot_mode_left[4]``   n->s  7              left neighbour's returned mode, 0 if none
``slot_mode_above[4]``  n->s  7              above neighbour's returned mode, 0 if none
                                             or above the CTU
``blk_valid``           n->s  1              a slot is being filled: search this block
``blk_ready``           s->n  1
``blk_slot``            n->s  2
``blk_id``              n->s  18             ``block_id_t``
``blk_lambda``          n->s  16
``blk_last``            n->s  1              last searched block of the CTU
``slot_release``        f->*  4              one-hot pulse: the finalist unit is done with a slot
======================  ====  =============  ================================================

The descriptor is offered before the slot is written, so that the block's
first tile can enter the search lane while the reference builder finishes.
A slot's arrays, DC values and modes are stable from ``SLOT_LEAD`` (4)
cycles after the first cycle in which its block shows on ``blk_valid``,
until its ``slot_release``. Before that they can still hold the previous
block's values. The gather announces each build 4 cycles ahead, or four
cycles after it takes the request where the build comes sooner, since the
build cycle is known only from then (Gather timing, below).

The search meets this with no margin to spare. It takes a descriptor in the
cycle ``blk_valid`` rises when its lanes are idle, registers the first tile
for the lane in the next cycle, and the lane reads the array ``REF_DELAY``
(3) cycles after that, so the first read falls on the first stable cycle.
The search reads the modes for the mode bits in that cycle as well. A
reader that takes the descriptor later, or reads later, such as the
finalist unit, sees stable arrays too. ``SLOT_LEAD`` (a parameter of
``imd_neighbour``) must not exceed the search's 1 + ``REF_DELAY`` cycles from
``blk_valid`` to its first read. If you shorten that path, lower
``SLOT_LEAD`` with it, or the lane reads the previous block's array.

At one lane three slots exist, and they differ in size:

====  ============  =================  ===========================
slot  luma entries  Cb and Cr entries  shapes
====  ============  =================  ===========================
0     97            49                 every shape
1     73            33                 every shape but 0, 2 and 3
2     41            none               9 to 13
====  ============  =================  ===========================

The scheduler gives a block a free slot that can hold its arrays, in the
order 2, 1, 0 for shapes 9 to 13 and 1, 0 for shapes 1 and 4 to 8, so that
slot 0 stays free for shapes 0, 2 and 3. A ready shape for which no such
slot is free is passed over for the next one. Entries that a slot does not
hold, and the whole of slot 3, read as 0.

From two lanes up all four slots hold 97 luma and 49 Cb and Cr entries, and
the scheduler gives any shape the lowest free slot. The search then holds a
block on the lanes for a few cycles only, so more blocks are in flight
between gather and their last prediction beat than three slots allow. At six
lanes three partial slots left 5,984 cycles of a CTU with a ready block and
no slot that could take it (run ``rounds-1``). The queue of descriptors
waiting for the search has one entry for each slot, three at one lane and
four from two lanes up.

L-array layout: entry ``i`` is ``p[-1][2H-1-i]`` for ``i < 2H``, the corner
``p[-1][-1]`` for ``i = 2H``, and ``p[i-2H-1][-1]`` for ``2H < i <= 2H+2W``,
after substitution and before any filtering. Entries beyond ``2H+2W`` are 0.
For chroma, W and H are the chroma block's.

Search to finalist

======================  ====  =====  ==========================================================
signal                  dir   width  meaning
======================  ====  =====  ==========================================================
``res_valid``           s->f  1      one block's ranking is complete
``res_ready``           f->s  1
``res_slot``            s->f  2
``res_id``              s->f  18
``res_cand[3]``         s->f  5      candidate index of ranks 0, 1, 2
======================  ====  =====  ==========================================================

Prediction lane
---------------

``imd_pred_lane`` predicts one 4x4 tile of one candidate a cycle, fully
pipelined, with ``PRED_LATENCY`` (11) cycles from ``in_valid`` to ``out_valid``.
This is the search lane. The finalist lane is the same module with a
narrower back end, described at the end of this section.
Its inputs for each tile are the block size (log2 width and height, 2 to 5),
chroma flag, mode number (nominal, before wide-angle replacement), tile
position and an opaque tag, and ``REF_DELAY`` (3) cycles later the block's
L-shaped array (unfiltered) and DC value. The delay lets the lane compute the
window start of negative angles before the array is needed, so no lane holds
a copy of the array. It also lets a block's first tile enter the lane before
its slot is written (see the slot interface above). The array cannot enter
later without a longer ``PRED_LATENCY``, because both cycles of the cut
shift the array itself (the steps of 16 to 64 in cycle 3 and those of 1 to 8
in cycle 4), and the side run is cut from it in cycle 3 as well. The lane
does wide-angle replacement, filtering of its own window where H.266 calls
for it, planar, DC and angular prediction, and for chroma the 2-tap filter.

Every shape works from a 24-entry window of the L-shaped array a tile. The
few side samples that no window reaches (modes 19, 46 and 49 with a 32-sample
side) sit at fixed entries of the array (32, 40, 48 and 56), which the lane
reads directly, so the long shapes need no projected array prepared ahead.

PDPC is applied within the same 11 cycles. DC goes through the row filter
like planar, with its taps holding the unfiltered top and left samples of the
tile and the DC value at below-left and above-right. The filter then weights
the difference of each side sample to the DC value by 32 less its PDPC
weight, which gives the filtered DC sample directly. Planar, modes 18 and 50
and the angular modes add their terms to the clipped sample in the last two
cycles:

==========================  ======  ===================================================
sub-module                  cycles  work
==========================  ======  ===================================================
``imd_pred_lane_reach``     0 to 2  nScale, the opposite-side step of each tile column
                                    (a table of ``((x + 1) * invAngle + 256) >> 9``),
                                    the start of a 20-entry run of the L array as a
                                    one-hot step of 8 and a fine step, and the offset
                                    of each 4-entry group in the run
``imd_pred_lane_side``      3 to 5  the run in steps of 8 (cycle 3), then the fine step,
                                    the four groups, left-column groups turned around
                                    and the corner in group 1 for modes 18 and 50
                                    (cycle 4); the [1 2 1] filter for mode 2 where the
                                    block is filtered (cycle 5)
``imd_pred_lane``           6 to 8  the groups carried to the combine; planar replaces
                                    them in cycle 7 with its own left and top samples
                                    from the taps, which are filtered where planar is
``imd_pred_lane_pdpc``      9, 10   the differences to the clipped sample before its
                                    register (cycle 9), then the weighted terms, each
                                    split into its whole part and the six bits below
                                    the rounding point, added to the sample and
                                    clipped (cycle 10)
==========================  ======  ===================================================

The weights are ``32 >> k``, so the combine shifts rather than multiplies, and
a weight of zero drops the term. Modes 18 and 50 take the difference to the
corner, and only they can leave the sample range. Note that the group offsets
that the cut decodes (``REACH``) and the weight shifts that the combine decodes
(``ALONG_SHIFTS``, ``ACROSS_SHIFTS``) are only those that occur over the 26
candidates and 21 block sizes. If you change either list, derive them again
from the model and run the lane unit bench over every block size, mode and
tile.

The parameter ``ROWS`` sets how many rows of a tile the back end works on in
a cycle. The front end, from the decode to the cut, the projection and the
side cut, runs once a tile as above, and the tile is held at cycle 5. The
row taps, differences, weights, row filters and PDPC combine are built for
``ROWS`` rows and step through the four rows of the tile. Each row is
written into its place in the output word as it leaves the combine, and the
tile leaves in one beat when its last row is written. Note that a row is the
lane's own row, which for the horizontal modes is a column of the tile.

=====  ==============================  ==================  ================
ROWS   instance                        tiles a cycle, max  ``PRED_LATENCY``
=====  ==============================  ==================  ================
4      ``u_search.g_lane[0].u_lane``   1                   11
2      ``u_finalist.u_lane``           0.5                 12
1      none (lane unit bench only)     0.25                14
=====  ==============================  ==================  ================

A narrow lane must be given a tile no more often than every ``4 / ROWS``
cycles, and it asserts this in simulation. It holds the main array in the
taps register, the tile fields, row offsets and phases at cycle 5, the PDPC
fields at every stage and the 16 side samples from cycle 7, so that they stay
in place while the rows go on. Its back end carries only its own rows' samples
of groups 0, 2 and 3, and the top samples, to the combine.

Finalist unit
-------------

``imd_finalist_issue`` walks the three finalists of a block tile by tile and
puts the tiles on the finalist lane, at most one every ``SPACING`` cycles,
which is ``4 / LANE_ROWS``. A tile is issued only against a credit, one for
each entry of the tile buffer (``TILE_DEPTH``), and a credit comes back when
its tile leaves the buffer for the port, so the buffer cannot overflow
whatever the lane latency. ``imd_finalist`` sets the rows from ``LANES``:

=======  ===========  =======  ============  ==========  =============  ==================
LANES    LANE_ROWS    SPACING  lane latency  TILE_DEPTH  BLOCK_DEPTH    tiles a cycle
=======  ===========  =======  ============  ==========  =============  ==================
1        2            2        12            6           4              about 0.43
2 to 6   4            1        11            16          6              1
=======  ===========  =======  ============  ==========  =============  ==================

A credit comes back at the earliest 2 cycles after the lane's latency,
which is 14 cycles at two rows and 13 at four, so 16 credits keep a
four-row lane full. A 4x4 block of three tiles holds its block entry for
about 16 cycles, hence six block entries. The four-row lane is needed from
two lanes up: at two lanes a two-row lane holds the reference slots long
enough to stall the search (60,508 cycles a CTU against the goal of 54,048,
and 53,195 with four rows, run ``lanes-1``).

Cost lane
---------

``imd_cost_lane`` takes the original tile and a predicted tile each cycle and
accumulates the SATD of a candidate over the tiles of a block, with the
mode-bit term added at the candidate's first tile. The last butterfly stage of
the 4x4 transform is replaced by pair maxima, because ``|a+b| + |a-b| =
2 max(|a|, |b|)``. A tile's SATD is at most 32,736, so a block of 32 tiles with
its mode-bit term stays below 2^21, and costs are carried in 21 bits and padded
to 25 on ``rank_data``; the saturation of the specification is never reached.

Search latency
--------------

The issue unit puts a block's (mode, tile) items on the lanes one a cycle
without gaps, round after round, so a block of T luma tiles takes R x T
cycles on the lanes, with R = ceil(26 / LANES) rounds. A round is the T
tiles of one block for ``LANES`` candidates, in raster order.

At one lane (``imd_search_issue``) a block keeps the lanes for all of its
rounds. From two lanes up ``imd_search_rounds`` changes blocks between
rounds. It holds one waiting block for each slot, from its descriptor until
its last round is issued, and whenever no round is running it starts the
next round of one of them, or of the descriptor accepted in that cycle:

* the smallest shape (the highest shape index) goes first,
* of two blocks of one shape, the one accepted first goes first,
* the block that carries ``blk_last`` waits until no other block is waiting.

A round starts in the cycle after the previous round's last tile, so the
lanes do not idle while a block waits. The ranker keeps the running best
three of each slot, so results leave in the order in which blocks finish
their last round, and the CTU's last block still gives the CTU's last rank
beat. The latency below holds for a block whose rounds are not interleaved
with those of another block. With ``rank_ready``
high and the result queue empty, the block's rank beat follows its first item
out of the lane by

``L = R x T - 1 + 7 + 3 + 2``

cycles, with these terms:

=============  ==========================================================
term           cycles
=============  ==========================================================
``R x T - 1``  first item out of the lane to the last item out of the lane
7              cost lane, from a round's last tile to its cost
3              ranker: pairwise compare, the round's best three, and the
               merge into the block's best three
2              result queue write and ``rank_*`` port register
=============  ==========================================================

At one lane L is 26 T + 11: 37 for a 4x4 block, 219 for 32x4, 427 for 32x8
and 843 for 16x32.

Macro instances
---------------

The floorplan script finds the SRAMs by their masters and by these instance
names (the wrapper instance; the macro inside a wrapper is ``u_macro``):

======================================  =====================================
instance name contains                  SRAMs
======================================  =====================================
``orig_bank<b>_half<h>_slice<s>``       original ping-pong, b 0-1, h 0-1, s 0-2
``luma_frontier<i>``                    luma frontier store, i 0-4
``chroma_frontier<i>``                  chroma frontier store, i 0-2
``luma_above<i>``                       luma above line, i 0-4
``chroma_above<i>``                     chroma above line, i 0-4
======================================  =====================================

Top-level instances are ``u_ingest``, ``u_orig``, ``u_scheduler``,
``u_neighbour``, ``u_search`` and ``u_finalist``.

Scheduler timing
----------------

Each shape keeps a window of its last eight issued blocks. A block is issued
only when the block eight places back in its shape's z-scan order is
reconstructed, so a shape can have at most eight blocks between gather and
reconstruction. A ``recon_done`` in cycle t can give the dependent block's
``gather_valid`` in cycle t+1 when a slot that can hold its arrays and the
gather port are free, and never earlier. The first gather of a CTU follows
``ctu_start`` by three cycles, and ``ctu_end`` follows the last ``recon_done``
by two. ``ctu_valid`` must be low, or show the next CTU's configuration, by
the second cycle after ``ctu_release``.

The intake registers each ``recon_*`` beat at the pin and raises
``recon_done_valid`` in the next cycle, with the block's last beat, straight
from these registers and the tag compare. Its position comes from a copy of
the pin registers that only the scheduler loads. The words that the last
beat completes are pushed into the frontier write queues a cycle later, so
the report comes one cycle ahead of the block's last words. This is safe
because of the order of the gather's reads:

=====  =================================================================
cycle  event, for a block whose last tile is accepted in cycle L
=====  =================================================================
L      last tile accepted on ``recon_*``
L+1    beat in the intake registers, ``recon_done_valid``, mode written
L+2    last words pushed into the write queues, ``gather_valid`` of the
       dependent block at the earliest, first frontier read requested
L+3    first read looked up in the queue (words pushed in L+2 are there)
       and sent to the SRAM
=====  =================================================================

The gather requests its frontier reads one a cycle from the cycle in which
it takes the request, in the order given under Gather timing below. The write queue compares a read with its entries a cycle after the
request, and an entry counts from the cycle after its push until its word is
written, so a read finds every word pushed in or before its request cycle,
in the queue or in the SRAM. The earliest lookup of a dependent block
therefore comes a cycle after the block's last push, whatever its shape or
the neighbour's position. Queue back-pressure holds beats at the pin, before
the intake registers, so it never delays a push after its beat. The
above-line copy reads the frontier after ``ctu_end`` and the returned modes
are read in the gather's third cycle, both later still. The neighbour unit
testbench checks every lookup against the words still on their way to the
queues. If you make the gather read earlier, or the intake push later, this
margin of one cycle is gone.

Gather timing
-------------

The gather reads the frontier words of a block one a cycle, from the luma
and chroma frontier stores in step, and the above line for a block in the
top block row of the CTU. The first read is issued in the cycle in which
``gather_valid`` and ``gather_ready`` are both high (cycle 0). A segment of
32 samples takes two words. The segments are read left, above, above-right,
below-left, except that a wide block below the top row reads above and
above-right first, so that its DC words and the words that the fill needs
come early. A top-row block reads 2 above-line words, or 4 if it is 32 wide
or has chroma, from cycle 0 on, alongside its frontier reads.

A word read in cycle k is in the sample buffers from cycle k + 4. Its
contribution to the DC sums is ready in cycle k + 6. The builders write the
slot in the build cycle, and the slot is stable from the next cycle. A block
with chroma builds Cb in the cycle before the build and Cr in the build
cycle, on one builder. Missing above-right samples are filled in cycle f,
with f the later of 5 and the cycle in which the last above or above-right
word reaches the buffers. The build cycle is the latest of these bounds:

=========================================================  =====================
bound                                                      build cycle
=========================================================  =====================
R reads in all (frontier or above line, the more of them)  R + 3, R + 4 chroma
last word of the DC sums read in cycle d                   d + 6
fill, only where above-right samples are missing           f + 1, f + 2 chroma
floor                                                      6, 7 chroma
=========================================================  =====================

The DC of a tall block takes its left words, that of a wide block its above
words and that of a square block both. A tall block without a left
neighbour takes its DC from the above word, so its above word counts as a
DC word. ``gather_ready`` is high in the build cycle, so the next request
can be taken then. The build follows the request by 6 to 10 cycles, and
the 10 are those of a block with chroma and six frontier reads, such as a
32x8 block below the top row. The gather announces the build 4 cycles
ahead, or in cycle 4 where it comes sooner, and ``blk_valid`` rises in the
cycle after the announcement, ``SLOT_LEAD`` cycles before the first cycle
in which the slot is stable. It therefore follows the request by 5 to 7
cycles.

