Lane count, runs lanes-2 and lanes-3
====================================

The number of prediction lanes is set from the cell count of the first
synthesis of the full design, to the value whose placed count comes nearest
80,000. Both runs below synthesized the RTL at commit ee08a36 flat at 714 ps
and the slow corner, with the approved cells and the SRAMs as black boxes,
with only ``LANES`` changed (a quick estimate without the flow's register
policy, so the counts are a few percent under the flow's).

=====  ===========  =========  ============  ================
lanes  cells        registers  area (um2)    cells per lane
=====  ===========  =========  ============  ================
2      156,121      29,670     31,854
3      184,769      32,550     35,024        28,648
=====  ===========  =========  ============  ================

Each lane adds about 28,600 cells (the prediction lane, its cost lane and
their share of the issue logic). Even two lanes, the least that the
requirements accept, give about twice the target, so ``LANES`` stays at 2.
Two lanes also meet the throughput goal (``FIGURE ctu_cycles`` 51,765 against
54,048 in the workload run), while the cycle model misses it from three lanes
up with the block-at-a-time issue of the specification.

The excess over 80,000 comes from three sources, in this order: the
prediction lane itself (about 21,700 cells, three instances with the finalist
lane), the reference slots and frontier buffers of the neighbour path (about
15,800 registers) and the cost lanes. It is listed in ``signoff/pending`` as
``instance_count``. The sign-off tool fits about 110,000 synthesized cells in
one level on this machine, so a whole sign-off run at one lane needs the
count brought down first.
