Area recovery outside the prediction lane, run area-1
=====================================================

The sign-off run fits in memory only near 110,000 synthesized cells, and PDPC
in the prediction lane will add cells. This run looks for area that does no
work in the other units and removes the piece of it that could be taken
without changing any port, cycle for cycle, and that held up over several
netlists.

Where the cells are
-------------------

The table attributes the synthesized netlist of the main tree (commit
2d53282, 109,626 cells) to units. Registers are attributed by their instance
names. A clock gate goes to the unit of the registers that it clocks, and
every other cell to the unit of the nearest register or SRAM that it feeds,
by a walk back from the registers through the logic. Logic shared by several
units therefore lands in one of them, and the split between a builder and the
slots that it feeds is only indicative. The 30 SRAMs are not counted::

    make synth THREADS=3
    python3 scripts/unit_cells.py build/synth/lampanga_imd.v \
        --lib-dir $FLOW_HOME/platforms/asap7/lib/NLDM --depth 2

``--depth`` sets how many levels of the instance path name a unit (1 gives the
units below, 2 and 3 the sub-modules).

=========================  ==========  ===========  ======  ======
unit                       flip-flops  clock gates  logic   cells
=========================  ==========  ===========  ======  ======
``u_neighbour``            12,448      1,881        25,328  39,657
``u_search``               6,614       146          27,924  34,684
``u_finalist``             5,747       264          24,202  30,213
``u_scheduler``            399         24           2,261   2,684
``u_orig``                 369         56           725     1,150
``u_ingest``               461         24           372     857
resets, ports              6           0            345     351
total                      26,044      2,395        81,157  109,596
=========================  ==========  ===========  ======  ======

Large sub-modules, from the same netlist:

=====================================  ==========  ===========  ======  ======
sub-module                             flip-flops  clock gates  logic   cells
=====================================  ==========  ===========  ======  ======
``u_finalist.u_lane`` (lane)           4,106       0            22,504  26,610
``u_search.g_lane[0]`` (lane)          4,205       0            21,884  26,089
``u_neighbour.u_gather``               6,533       959          13,972  21,464
 of which ``u_edges``                  2,124       410          1,885   4,419
 of which the four word buffers        2,560       512          6,399   9,471
 of which the DC sums                  465         18           3,978   4,461
 of which its own registers            1,348       19           1,485   2,852
``u_neighbour.u_slots``                3,977       666          6,360   11,003
 of which luma slot 0 and its builder  980         164          4,321   5,465
 of which chroma slot 0                1,000       167          1,649   2,816
``u_search.g_cost[0]``                 965         4            3,528   4,497
``u_neighbour.u_luma_port``            868         112          1,511   2,491
``u_neighbour.u_chroma_port``          542         58           1,271   1,871
``u_finalist.u_tiles``                 970         162          210     1,342
=====================================  ==========  ===========  ======  ======

Two properties of the netlist matter for what follows. Synthesis keeps every
register of the RTL, including those that are constant or equal to another,
so duplicated state costs its full price. The flip-flops have only an
inverted output, so a register whose value passes unchanged to another
register, or leaves the unit in its own polarity, costs an inverter on one or
both sides. Of the 26,044 flip-flops, 7,057 drive only inverters and 7,488 are
fed by an inverter of their own, and the netlist holds 20,857 inverters.

What does no work
-----------------

The units outside the prediction lanes were read against the
microarchitecture document. The arrays are sized to what the shapes use: the
luma slots hold 97, 73 and 41 entries and the chroma slots 49 and 33, the
longest arrays of the shapes each slot takes. The gather's word buffers hold
the 64 samples of a 32-sample side and its below-left or above-right
continuation, and the corner registers hold one entry for each block row of
each shape (114 luma, 36 chroma). The cost lane carries 12, 13 and 14 bits
through its butterflies, exactly what the ranges need. What remains:

=  =========================================================  =========  ============  =====
#  finding                                                    registers  cells, about  taken
=  =========================================================  =========  ============  =====
1  gather block masks and word masks, equal or constant bits  418        500           yes
2  original tile copied with an inverter on each side         0          300           yes
3  above-line capture registers in the gather                 320        600           no
4  search block table entry for slot 3                        60         150           no
5  lambda per descriptor and per slot                         96         200           no
6  other copies with inverters on both sides                  0          800 at most   no
7  clock gates that drive five or six flip-flops each         0          1,500         no
8  constant registers outside the lanes                       50         100           no
=  =========================================================  =========  ============  =====

The gather registered 18 masks of 16 bits every cycle from the block's size and
position, and each held only a few distinct bits. The per-word masks of its
buffers repeat their bits in groups of four or eight (item 1). The search
copied the original buffer's output register, so each bit passed an inverter
after the first register and another after the copy (item 2). The gather
holds the above-line SRAM's output for a cycle in 320 registers, which could
go if the reads were issued a cycle later (item 3). The search's block table
keeps an entry for slot 3, which the scheduler never gives out (item 4).
Lambda changes only between CTUs, yet the slot queue holds it for each
descriptor (48 bits) and the search for each slot (64 bits) (item 5). Other
values pass unchanged between registers with an inverter on each side: the
ingest's write data, the intake's column and row words, the corner write
pipeline and the finalist's skid entry (item 6). The 2,395 clock gates drive
five or six flip-flops each (item 7). About 50 registers outside the lanes
are constant, such as the ranker's first round bests and the DC rounding
terms (item 8).

Items 1 and 2 change no port, cycle for cycle. Item 1 was taken. Item 2 was
taken and then withdrawn, as shown below. Item 3 would put the SRAM's 218 ps
clock-to-output in front of the adders of the DC sums, which are among the
longest paths of the gather. Items 4 and 5 hold only under the scheduler's
slot order and the CTU order, so the search and neighbour units would no
longer behave the same at their own ports, and the search unit bench uses
slot 3 and a lambda for each block. Item 6 is of the same kind as item 2. Item
7 is a setting of the synthesis script in ``tools/`` and lies outside this
run. Item 8 is small.

Change
------

The gather now registers the block's size, the low bits of its column and
whether it lies on the top row, and decodes its masks from these registers.
The per-word masks keep word 0 of each luma buffer and words 0 and 2 of each
chroma buffer whole and hold the other words in two bits each, because those
words only ever take a whole word, the copy's low half (luma) or the copy's
pattern of alternate quarters (chroma).

Each tree was synthesized with ``make synth THREADS=3``. The timing figure is
the synthesis estimate of the layout at 714 ps:

===================================  =========  =========  =========  ===============
tree                                 cells      registers  area um2   estimate
===================================  =========  =========  =========  ===============
main (2d53282)                       109,626    26,044     28,701.0   missed by 54 ps
gather masks (4165ae2)               109,094    25,626     28,554.1   missed by 56 ps
and the original tile inverted       108,413    25,626     28,506.0   missed by 56 ps
===================================  =========  =========  =========  ===============

The third tree held the original tile inverted in the search (commit 5cbce6c,
taken back in ec6cb54), so that the original buffer's output register fed it
and it fed the cost lane without inverters. On that path 30 inverters
remained, against 233 with the gather change alone.

How much of it is real
----------------------

The cell count of a full synthesis at 714 ps moves by more than these changes
from one equivalent netlist to the next. Reordering the terms of one AND in
the scheduler (``issue`` or the end-of-CTU test, which leaves the function as
it was) gave these figures:

==========================  ==========================  ==========================  ==========================
scheduler as written        main (2d53282)              gather masks (4165ae2)      and the tile inverted
==========================  ==========================  ==========================  ==========================
unchanged                   109,626 cells, 28,701.0     109,094 cells, 28,554.1     108,413 cells, 28,506.0
                            um2, missed by 54 ps        um2, missed by 56 ps        um2, missed by 56 ps
``issue`` reordered         108,972 cells, 28,625.2     108,669 cells, 28,512.4     110,632 cells, 28,638.8
                            um2, missed by 58 ps        um2, missed by 67 ps        um2, missed by 55 ps
end-of-CTU test reordered   109,879 cells, 28,713.0     108,908 cells, 28,518.2     110,572 cells, 28,657.2
                            um2, missed by 58 ps        um2, missed by 57 ps        um2, missed by 58 ps
==========================  ==========================  ==========================  ==========================

The gather change takes cells in every pair (532, 303 and 971, 602 on
average) and 151 um2 on average. The inverted tile adds 982 cells on average
on top of it (681 fewer, then 1,963 and 1,664 more), so it was taken back.
Between the two counts of a tree that differ most, the two lanes, the gather
and the cost lane all grew together, which points at timing repair across the
whole netlist rather than at the changed logic. Reorderings of two-term ANDs
gave the same netlist as before.

With the clocks relaxed to 3,000 ps, which takes most of the repair out, the
main tree gave 105,110 and 105,052 cells (as written and with ``issue``
reordered), the gather change 104,168 and 104,550, and the inverted tile on
top 104,638 and 104,570. The gather change thus takes 500 to 950 cells there,
and the inverted tile again takes none, though its own inverters went from
248 to 64.

The estimate of the gather change ranges from 56 to 67 ps over the three
netlists, against 54 to 58 ps for main. The 67 ps lies in the finalist lane's
filter and the others at the ports, none of them on logic that the change
touches, and a single synthesis is not enough to judge a change below about
2,000 cells or 10 ps.

A variant that also held luma word 0 in quarters and chroma words 0 and 2 in
pairs removed 56 more registers but gave 109,420 cells and missed by 64 ps,
on a path in the finalist lane's decode, and with the inverted tile 108,779
cells and missed by 86 ps, on the luma builder's path into slot 0. Synthesized
alone, the gather gave 28,018 cells before, 27,795 with the change taken and
27,247 with the variant. The variant was not taken, because of its single
result at 64 ps and the lack of time for its own set of netlists.

Verification
------------

The gather change and the inverted tile each passed the same checks as the
main tree, and the tree as committed has the RTL of 4165ae2:

=================================  ==========================================
check                              result for each tree
=================================  ==========================================
``scripts/unit_neighbour.sh``      PASS
``scripts/unit_search.sh``         26 passed, 4 failed, as on main
``scripts/unit_scheduler.sh``      PASS
``scripts/unit_fabric.sh``         PASS
``scripts/bench.sh``               12 of 12 runs passed
=================================  ==========================================

The four failures of the search bench are its model runs (``search_1``,
``search_2``, ``search_6`` and the finalist's), which compare against the
reference model with PDPC, and the lane does not have PDPC yet. They fail on
main at the same cycle with the same values. ``scripts/unit_lane.sh`` was not
run, for the same reason.

The gather was also run beside its previous version on random inputs, with
every output compared each cycle, for three seeds of 300,000 cycles and about
30,000 builds each. No output differed. With one mask bit changed on purpose,
10,885 of 100,000 cycles differed. That testbench is not part of the
repository.

Not checked: the sign-off run, equivalence of the netlist, placement and the
layout's timing.
