Lampanga-IMD test plan
======================

The top-level testbench ``tb/lampanga_imd_tb.sv`` is written from the
specification and the interface document. It drives the stream from case
files that the reference model writes, plays the reconstruction stand-in of
the interface document, and checks every rank beat and every block of
prediction beats against the model. It ends each run with ``BENCH PASS`` or
``BENCH FAIL``.

Case files
----------

``tests/gen_cases.py`` writes one folder for each run under ``tests/cases/``
from synthetic pictures. The files are committed with the generator, which
names itself in each folder's ``README`` line. Each folder holds:

``stream.hex``
    One stream beat a line, 42 hex digits: bits [165:164] ``tuser``, bit
    [160] ``tlast``, bits [159:0] ``tdata``; other bits 0. A line of all
    ``f`` ends the stream. The stand-in takes the original luma tiles that
    it needs for the reconstruction from the tile beats of this stream.

``expect.hex``
    One block a line, 42 hex digits: bits [167:150] ``rank_info``, bits
    [149:54] ``rank_data``, bits [53:22] the prediction signature, bits
    [21:6] the number of prediction beats, other bits 0. A line of all ``f``
    ends the list.

``meta.hex``
    Words of 32 bits: the number of stream beats, the number of expected
    blocks, the number of CTUs, and the tag of the first checked CTU counted
    from the checked picture (0), since the bench learns the tag that the
    picture starts at from its first beat.

``loop.hex``
    Only in the ``neighbour_loop`` folder. One case a line, 16 hex digits:
    bits [17:0] the held block and bits [35:18] the block that waits on it,
    both in the layout of ``pred_info[17:0]``, bits [39:36] the neighbour
    (0 left, 1 above, 2 above-right, 3 below-left), bits [63:40] the number
    of blocks ranked before the held block is returned. A line of all ``f``
    ends the list.

The prediction signature of a block starts at 0, and for each prediction
beat in order becomes ``rotl32(sig, 5) ^ fold(pred_data) ^ pred_info[31:0]``,
where ``fold`` is the XOR of the five 32-bit words of the 160-bit data.

Runs
----

==================  ==============================================================================
run                 what it shows
==================  ==============================================================================
``workload``        two CTUs of a 128x64 picture back to back; prints ``FIGURE ctu_cycles``
                    (core cycles of the second CTU, between rank_last beats) and ``FIGURE lanes``;
                    the activity for power
``stalls``          random back-pressure on ``pred_ready`` and ``rank_ready``, a stalling
                    ``recon_valid``, a slow stream, and one long stall of each of ``pred_ready``
                    (2,000 cycles) and ``rank_ready``
``domain_resets``   a core reset alone in mid-traffic, then a fabric reset alone in mid-traffic,
                    each followed by a new picture and a beat offered in the first cycle after the
                    reset ends; then a third reset, of the fabric, once the core has returned its
                    bank and gone idle, with the next CTU half written, after which both banks
                    must be back on the fabric side
``reset_phases``    short and long resets of each domain at several phase offsets of the clocks
``edges``           a 24x112 picture: a right edge inside the CTU and the 48 lines of a 2160
                    picture's last CTU row
``bottom_1080``     a 16x120 picture: the 56 lines of a 1080 picture's last CTU row
``two_pictures``    two pictures back to back, lambda changed between CTUs, two lambda beats in
                    a row (the last wins, its size fields ignored), a picture-start beat inside
                    a CTU and a reserved beat between pictures, both dropped, and ``tlast`` away
                    from a CTU's last tile
``wide``            the first CTUs of a 4,096-wide picture
``narrow``          a 16x96 picture, one CTU below the other, and a 128x8 one, with random
                    stalls. The lower CTU is 32 lines high and moves the frontier write queue
                    on by one word, so that the 4x4 blocks of the 128x8 picture read back row
                    words written twice within the queue's four entries, on the entry pairs
                    that the other runs leave out
``directional``     regions drawn along the candidates' directions, so that every candidate wins
                    some blocks
``neighbour_loop``  the neighbour loop cases below on one CTU of a 64x40 picture; prints
                    ``FIGURE neighbour_loop``, which the limits' goal holds to 10. The run
                    passes whatever the figure, because the sign-off command takes no
                    figure from a failing run and runs no coverage or mutants while one
                    run fails
``late_return``     a 72x8 picture whose 4x4 block at (52,4) is held back, then resets of one
                    domain (seed 1 the core then the fabric 4 to 14 core cycles later, seed 2
                    the reverse, seed 3 four resets with an 8x8 picture between them) and the
                    picture again, into whose first CTU the held return is sent before its
                    own (52,4) is predicted; the return must be dropped and the picture must
                    match the model
``held_beats``      a 64x8 picture with ``pred_ready`` and ``rank_ready`` dropped after 1 to 20
                    beats, a fabric reset 1 to 20 cycles later and ready held low for 100
                    cycles; each waiting beat must stay until taken and no other beat of the
                    discarded CTU may follow
==================  ==============================================================================

The sign-off command takes at most twelve runs, so its list in
``design.json`` leaves out ``reset_phases`` with seed 2, ``bottom_1080`` and
``late_return`` with seeds 2 and 3. ``make bench`` runs all sixteen, and CI
runs it as a step of its own.

``make bench-lanes`` builds the bench at two to six lanes and runs all
sixteen runs at each. It fails on any run that does not pass, holds the
workload's ``ctu_cycles`` to the specification's formula and fails on a miss
that ``signoff/pending`` does not list. At each lane count it builds the
workload a second time through the top's parameter ``LANES``, with the
package unchanged, and fails unless ``ctu_cycles`` is the same. That check
was seen to fail on commit ``a2455c9``, whose scheduler and reference slots
read the package (run ``param-1``). From two lanes up the search takes
its rounds from the interleaving issue and the scheduler uses four slots, so
these runs are the only top-level runs of that logic. They were seen to
fail on the three-entry slot queue of commit ``7208ec4`` (``stalls`` and
``narrow``, queue overflow assertion).

Pictures are kept small, and most CTUs are only partly inside their picture,
because the whole bench must run in under 40 seconds. A CTU takes about
100,000 core cycles at one lane, and the simulator runs about 14,000 core
cycles a second.

The reconstruction stand-in returns each block 16 cycles after its last
prediction beat, with the rank and samples that the interface document gives.

Neighbour loop cases
--------------------

In the ``neighbour_loop`` run the stand-in keeps back the return of each
case's held block. Once every block that does not wait on a held block is
ranked, predicted and returned (the count in ``loop.hex``) and 32 more cycles
have passed, it returns the held block of the next case and measures the loop
as the specification describes. Every output is still checked against the
model. The run reports an error when the waiting block is ranked before the
return, when another block is ranked between the return and the waiting
block, and when the engine stops short of the count.

The picture is the smallest one-CTU picture in which each of the four
neighbours arises on a shape with a 32-sample side. The block that waits
first on a held block is the next one in z-scan order that waits on it at
all, so some pairs never arise. On 4x4 the block below a held block always
comes after one that takes the held block as its left or above-right
neighbour, so the small ``above`` case is on 8x4. In this picture the tall
shapes (16x32, 8x32, 4x32) give only ``left``, and the other neighbours come
from 32x8 and 32x4. Positions are in luma samples within the CTU. The
expected wait is the longest that the goal allows from the last returned tile
to the waiting block's rank beat, 10 + L with L from the microarchitecture
document's Search latency.

====  =====  ===========  ===========  =============  =============
case  shape  neighbour    held block   waiting block  expected wait
====  =====  ===========  ===========  =============  =============
0     4x4    left         (48, 32)     (52, 32)       47
1     4x4    above-right  (52, 32)     (48, 36)       47
2     4x4    below-left   (52, 36)     (56, 32)       47
3     8x4    above        (56, 32)     (56, 36)       73
4     16x32  left         (32, 0)      (48, 0)        853
5     32x4   above        (32, 32)     (32, 36)       229
6     32x8   below-left   (0, 24)      (32, 16)       437
7     32x8   above-right  (32, 24)     (0, 32)        437
====  =====  ===========  ===========  =============  =============

Checks inside the design
------------------------

The runs above see only the ports, because the same bench also runs on the
routed netlist and under the sign-off command. Three timing rules of the
neighbour path that the loop relies on are checked inside the design
instead:

=================================  =====================================================================
bench                              check
=================================  =====================================================================
top level, RTL runs of             a slot's arrays, DC values and modes do not change from the first read
``scripts/bench.sh``               by the search lane, the mode bits or the finalist lane until the slot's
                                   release (``WHITE_BOX`` is defined only there, so gate-level runs and the
                                   sign-off command's runs leave it out)
neighbour unit bench               no frontier read comes before the write of its word (the ``chase``
                                   case returns blocks just before their dependents are gathered);
                                   ``blk_valid`` at most 7 cycles after a gather without stalls
scheduler unit bench               no gather is taken in the cycle of its last neighbour's ``recon_done``
search unit bench                  every lane read of a slot falls at least ``SLOT_LEAD`` cycles after
                                   its block is offered
=================================  =====================================================================

Each was seen to fail once: the slot check and the search bench with
``SLOT_LEAD`` of 5, the order check with ``recon_done`` a cycle too early,
the latency bound when set to 6, and the scheduler check when it asked for
one cycle more than the rule.

Search issue from two lanes up
------------------------------

The search unit bench (``scripts/unit_search.sh``, at one, two and six
lanes) follows every block by its slot. From two lanes up it checks that a
round's tiles are consecutive and in raster order, that a block's rounds
come in order, that no tile of another block cuts into a round, that the
lanes do not idle while a block waits, and at every round start the order
of the microarchitecture (``blk_last`` block last, then the smallest shape,
then the older block). Result and rank beats are matched to the block they
name, each block exactly once and in the order in which blocks finish. The
``crowd`` run keeps up to four blocks waiting, and ``slow_res`` and
``slow_rank`` hold one port at 10% ready, which is needed to show a port
that takes a later result first. The ranker bench adds 4,000 blocks whose
rounds come from up to four slots in random order.

Each check was seen to fail on a scratch copy of the RTL: the three parts of
the order flipped, tiles stepped by column, a round skipped, an idle cycle
between rounds, a round cut short, the ranker's per-slot load dropped and
the result and rank ports taking a later entry first. The bench does not
check ``blk_ready`` against the result credits cycle by cycle, and nothing
bounds how long one block may wait beyond the watchdog.
