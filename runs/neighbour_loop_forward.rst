Neighbour loop: the gather
==========================

This attempt shortens the gather, from the scheduler's request to the filled
slot, which was 8 to 11 cycles of the loop. The figures come from the
simulator on commit ``5700dfc`` (``bash scripts/bench.sh``, log
``build/tb/verilator/logs/test=neighbour_loop.log``), against ``62b25d4``
before it. The traces were taken with a monitor bound into ``imd_neighbour``
for the run only and not committed.

Where the gather's cycles go
----------------------------

The gather reads the frontier words of the waiting block one a cycle, because
the luma frontier store is one single-port SRAM, five macros wide, that holds
every segment, and the chroma store reads alongside it. A word read in cycle k
is at the SRAM's address pins in cycle k + 1, in the port's read register in
cycle k + 3 and in the sample buffers in cycle k + 4, and the builders write
the slot from the buffers. Each of these stages carries a path that needs its
cycle (the SRAM's access, the placement muxes of the buffers, the L-array
builder). A block of R reads therefore builds in cycle R + 3 at the earliest.
The old gather then spaced the build further:

* the DC sums take three stages after the read register, so the last DC
  word bounds the build to its read cycle plus 6, and the reads went left
  first, so a wide block's above words, its DC words, came late,
* the above-right fill took the cycle after the last above word even where
  no sample was missing,
* one builder makes Cb in the cycle before the build, so chroma blocks
  spend a cycle more, and the chroma DC was spaced a further cycle.

The trace of the worst case, case 7 (a 32x8 block at (0, 8) waiting on its
above-right neighbour), with cycles counted from the one in which the last
tile is accepted on ``recon_*``:

=====  ===================================  ===================================
cycle  before (``62b25d4``)                 after (``5700dfc``)
=====  ===================================  ===================================
0      last tile accepted                   last tile accepted
1      beat in the intake register          beat in the intake register
2      words pushed, ``recon_done_valid``   words pushed, ``recon_done_valid``
3      request accepted, read left          request accepted, read above 0
4      read above 0                         read above 1
5      read above 1                         read above-right 0
6      read above-right 0                   read above-right 1
7      read above-right 1                   read left
8      read below-left                      read below-left
9      above-right 0 in the read register   above-right 1 in the read register
10     above-right 1 in the read register   fill cycle (empty), left in the
                                            read register
11     fill cycle (empty), below-left in    below-left in the read register
       the read register
12     Cb turn                              Cb turn
13     build, slot written                  build, slot written
14     ``blk_valid``                        ``blk_valid``
15     first tile into the lane             first tile into the lane
26     first predicted tile out             first predicted tile out
=====  ===================================  ===================================

Case 7 is at the bound of six reads and the Cb turn (R + 4 = 10 after the
request) both before and after, so its 26 cycles stay.

Change
------

A wide block below the top row now reads above, above-right, left and
below-left, so its DC words are its first reads and the fill's words come
before the last read. The build cycle is taken as the latest of the last
read, the last DC word plus 6 and, only where above-right samples are
missing, the fill. The fill itself moves to the earliest cycle after the
words above are in. A tall block without a left neighbour counts its above
word as a DC word, because its DC is filled from it. The build and fill
cycles are cleared at each request and settled in cycles 3 and 4, once
availability is in. The microarchitecture document gives the bounds under
Gather timing.

New logic is a few 4-bit comparisons and registers (about 20 flip-flops) and
a fourth request address, above-right, for the second read of a wide block.
The second read is picked from the request by a short priority, not the
general read plan. Its path into the issue register (shape decode, address
table, select) has a 4-way select in place of a 3-way one, whose select also
takes the request's above-right word count (a 5-bit compare), so it is one
level deeper at most. The first read gains a 2-way select of its address,
driven by a shape compare, in front of the port's address register. No
register stage is removed.

========================  =====================  =====================
case (neighbour, shape)   before: request to     after: request to
                          ``blk_valid``, loop    ``blk_valid``, loop
========================  =====================  =====================
0 (left, 4x4)             8, 23                  8, 23
1 (above-right, 4x4)      8, 23                  8, 23
2 (below-left, 4x4)       8, 23                  8, 23
3 (above, 8x4)            8, 23                  7, 22
4 (left, 16x32)           10, 25                 10, 25
5 (above, 32x4)           9, 24                  8, 23
6 (below-left, 32x8)      10, 25                 9, 24
7 (above-right, 32x8)     11, 26                 11, 26
========================  =====================  =====================

The last tiles were accepted in cycles 52638, 52749, 52955, 53369, 53582,
54908, 55304 and 56670 after the change (the earlier gathers of the run
finish sooner). ``FIGURE neighbour_loop`` stays at 26. ``FIGURE
ctu_cycles`` of the workload run is 100,306, against 100,334 before. In the
neighbour unit bench the mean request-to-``blk_valid`` latency of the edges
run fell from 8.26 to 8.11 cycles, and the range stays 7 to 11.

Why the goal of 3 or 4 is out of reach here
-------------------------------------------

With the request and the slot interface unchanged, every word is read after
the request, and the read pipeline alone puts the build at R + 3 and
``blk_valid`` at R + 4. Case 7 has six reads and case 4 four above-line
reads, so their ``blk_valid`` can't come sooner than 10 and 8 cycles after
the request, and the Cb turn adds one to each. Reaching 3 or 4 needs the
words gathered before the request, which the scheduler would have to announce
(it alone knows the waiting block). Forwarding the returned words from the
port's write queue would take them off the read sequence. The words stay in
the queue's entries after they drain, so no new wide storage is needed, but
they must be guarded against reuse of an entry by later pushes, and the
chroma queue must grow from two entries to four to keep a 32-sample block's
Cb word. A word so forwarded must also reach the buffers and the DC sums by
a second path, because the read register is busy from cycle 3. Even then
case 7 keeps the Cb turn, since the slots take Cb and Cr from one builder
output in different cycles, and the slots are not part of this attempt. With
forwarding, the DC sums in two stages and the Cb turn overlapped with the
last read, case 7 would build 7 cycles after the request (loop 23). None of
this is in the commit.

Benches
-------

=======================================  ==============================================
bench                                    result on ``b54f665``
=======================================  ==============================================
``bash scripts/bench.sh``                12 of 12 BENCH PASS, ``FIGURE neighbour_loop``
                                         26, ``FIGURE ctu_cycles`` 100306
``bash scripts/unit_neighbour.sh``       PASS (builder vectors, all nine runs)
``python3 model/test_model.py``          22 passed
=======================================  ==============================================

The unit bench now fails a no-stall run in which ``blk_valid`` follows a
gather by more than the 11 cycles of the document. This check was not tried
with a lower bound to see it fail. The scheduler, search and lane unit
benches were not run, since their units are unchanged. Neither synthesis nor
timing was run, so the depth of the changed request paths is judged from the
logic alone.
