Neighbour loop: gather in the second cycle after the last tile
==============================================================

The recon intake used to register ``recon_done_valid`` behind its beat
registers, so the done pulse came 2 cycles after the block's last tile was
accepted on ``recon_*`` and the waiting block's ``gather_valid`` came a cycle
later. The intake now raises ``recon_done_valid`` from the beat registers and
the tag compare, in the cycle after the last tile, and the scheduler takes the
waiting block's gather in the cycle after that. The figures below come from
the RTL of commit ``c954c41`` (the later commits change only the unit bench
scripts and the documents), with ``bash scripts/bench.sh`` on ``54b7281``.

Why the early pulse is safe
---------------------------

The pulse now comes one cycle before the block's last frontier words reach
the write queues, so the order of the queue and the gather's reads carries
the proof. The last beat is accepted in cycle L, sits in the intake
registers in L+1, where the words that it completes are assembled, and its
words are pushed in L+2. The scheduler's ``gather_valid`` is a register, so a
gather that the pulse starts is taken in L+2 at the earliest. The gather
requests its frontier reads one a cycle from the cycle in which it takes the
request: the first left word in that cycle, then the rest of the left
segment and the above, above-right and below-left words. The queue compares a
read with its entries a cycle after the request, and an entry counts from the
cycle after its push until its word is written to the SRAM, where a later
read finds it, since reads take the SRAM before writes. The earliest lookup
of a dependent block, in L+3, therefore finds every word pushed in L+2. That
holds for every shape and side, because the first read is always the first
left word and every other read comes later. Queue back-pressure holds beats
at the pin, before the beat registers, so it never delays a push after the
pulse. The returned mode is written in L+1 and read in the gather's third
cycle, and the above-line copy reads the frontier after ``ctu_end``, which
still follows the last pulse by two cycles.

L+1 for the gather is out of reach without a path from the pins. The
scheduler would have to decide the issue in cycle L from ``recon_valid``,
``recon_last`` and ``recon_info`` through its readiness and grant logic, and
the intake would then have to push the words in L+1 or forward them from its
beat registers. Neither was tried.

The scheduler's readiness test took the same-cycle reconstruction through
the window before it compared the window with the block's wait mask. It now
compares the blocks still awaited (wait mask and not window) with the
reconstructed slot, and ``recon_valid`` enters at the last two gates. The
function is the same (checked over all 2^20 input values), and the
scheduler unit bench gives the same gathers and the same paced
``ctu_cycles`` (50,008) with the old and the new walker in the runs
compared (seed 1 and the paced run).

Trace of case 7
---------------

The worst case is case 7, a 32x8 block at (0,8) that waits on its
above-right neighbour at (8,6). The lines come from temporary ``$display``
lines in the top-level bench, not committed. Cycle numbers are the bench's
core cycles, L = 56660.

.. code-block:: text

   56660 L+0   last tile accepted on recon_*
   56661 L+1   beat in the intake registers, recon_done_valid (shape 2, 8, 6)
   56662 L+2   chroma words 59 and 27 pushed, gather_valid (shape 2, 0, 8) taken,
               luma read 132 and chroma read 28 requested
   56663 L+3   reads 208 and 56 requested, 132 and 28 looked up
   56664 L+4   reads 209 and 57 requested
   56665 L+5   reads 210 and 58 requested
   56666 L+6   reads 211 and 59 requested
   56667 L+7   reads 133 and 29 requested, chroma 59 looked up and found in the queue
   56668 L+8   last lookups
   56669 L+9   chroma word 59 written to its SRAM
   56670 L+10  chroma word 27 written to its SRAM
   56672 L+12  build
   56673 L+13  blk_valid taken
   56674 L+14  first search item into the lane
   56685 L+25  first predicted tile out of the lane

Before the change the same case gave ``recon_done_valid`` in L+2, the
gather in L+3, ``blk_valid`` in L+14, the first lane input in L+15 and the
first predicted tile in L+26. The path from the gather on is unchanged.

Results
-------

====  =====  ===========  ============  ===========  ===========  ===========
case  shape  neighbour    last tile     loop before  last tile    loop after
                          before                     after
====  =====  ===========  ============  ===========  ===========  ===========
0     4x4    left         52640         23           52636        22
1     4x4    above-right  52751         23           52746        22
2     4x4    below-left   52957         23           52950        22
3     8x4    above        53371         23           53360        22
4     16x32  left         53585         25           53573        24
5     32x4   above        54911         24           54898        23
6     32x8   below-left   55308         25           55294        24
7     32x8   above-right  56676         26           56660        25
====  =====  ===========  ============  ===========  ===========  ===========

``FIGURE neighbour_loop`` goes from 26 to 25, still far from the goal of 10.
``FIGURE ctu_cycles`` of the workload run is 100,330, against 100,334
before. The last tiles come a few cycles earlier because the run as a whole
is shorter.

The neighbour unit bench now follows every frontier word from the beat that
completes it to its push, and flags any lookup, by a gather or the
above-line copy taken after the word's ``recon_done``, that comes before the
push. It gathers in the cycle after ``recon_done`` at the earliest, as the
scheduler can, and a new case (``chase``) gathers each shape's next block
right after the return that it waits on. The smallest margin from a push to
a lookup of a block done before the gather is 1 cycle in every run, against
2 cycles before the change. By shape and side, in cycles, the chase case
gives:

.. code-block:: text

   shape  left  above  above-right  below-left
       0     2    275          210       11759
       1     1     39            3           2
       2   120      3            5          70
       3     2      3          324         608
       4   134      3            5         107
       5     2     23            4        1008
       6     1      2            3           2
       7     1      2           53           2
       8     1      2            3           2
       9    15      2            3           3
      10     1     15            3           2
      11    12      2            3           2
      12     1     14            3           2
      13     1     12            3           2

To show that the check bites, ``recon_done_valid`` was made to come from
the pins in the cycle of the last tile (one cycle too early), and then
restored. Every run of the neighbour path in ``scripts/unit_neighbour.sh``
failed, the chase case
with 883 lookups before the push (``ERROR 20: luma frontier word 236 looked
up before its push, block 00000a00 done in cycle 18``), besides the latency
check and 18,572 wrong slot entries. The top-level workload and
``neighbour_loop`` runs failed on the same change with wrong rank and
prediction beats.

======================================  =======================================
check, on 54b7281                       result
======================================  =======================================
``bash scripts/bench.sh``               12 of 12 runs BENCH PASS
``scripts/unit_neighbour.sh``           PASS (builder, 12 runs)
``scripts/unit_scheduler.sh``           PASS (8 runs)
``python3 model/test_model.py``         22 passed
``scripts/reset_xcheck.sh --rtl``       passed, 0 unknown
======================================  =======================================

The scheduler unit bench checks that no gather is taken in the cycle of its
last neighbour's ``recon_done``. In the random runs about 3,700 of 12,747
gathers come in the cycle after it.

Logic and timing
----------------

The intake loses the ``recon_done_valid`` register and the enables of the
12 position registers, which now load ``recon_info`` at the pin every cycle
and feed only the scheduler (one register fewer in all). The new path runs
from the beat registers through the 6-bit tag compare and two AND levels into
the scheduler, where it replaces the old done register. Because the walker
now takes ``recon_valid`` at its last two gates instead of about six, the
path from the beat registers to a shape's readiness is about as deep as the
old one from the done register (7 or 8 gate levels either way), and the path
from the position registers is about a level shorter. From readiness on (grant, issue, the
index, slot and gather registers) nothing changes. No path from a port was
added, and no array was widened.

What was not checked
--------------------

Synthesis and layout were not run, so the timing rests on the depth count
above. The top-level bench sees the design only at its ports, because it
also runs on netlists, so the order check lives in the neighbour unit bench
alone, where the gathers follow the bench's script rather than the scheduler.
The scheduler's half of the order, a gather a cycle after ``recon_done`` at
the earliest, is checked in the scheduler unit bench. The unit bench never
made a left read one cycle after its push for shapes 0, 2, 3, 4, 5, 9 and
11, because their next block in z-scan order is seldom the right neighbour
of the one just returned. These shapes rest on the argument above. The
record of the loop and the open item in ``signoff/pending`` still give 26.
