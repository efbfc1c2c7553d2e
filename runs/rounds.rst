Throughput at two to six lanes: interleaved rounds and four slots
=================================================================

After the four-row finalist lane (run ``lanes-1``, ``resets_and_lanes.rst``)
the search issue was the limit from three lanes up. It kept a block on the
lanes for all of its ``ceil(26 / LANES)`` rounds, and a ready block waited
for those rounds, for a reference slot and for its gather. Two changes
followed, both only from two lanes up. At one lane the synthesized netlist
is byte-identical to that of ``625b790`` after each of them, so the layout
``final-12`` and its sign-off figures stand for the built design.

Rounds of several blocks
------------------------

A new issue unit (``imd_search_rounds``, commit ``5a75824``) holds one
waiting block for each slot and starts, whenever no round is running, the
next round of the smallest waiting shape, the older of two of one shape, and
the CTU's last block after every other. The ranker keeps each slot's running
best three. Alone it gained little (run ``rounds-1``). A probe bound into
the design outside the project sorted the cycles of one CTU at six lanes:

==================================================  ===========  ==========
cycles of one CTU at six lanes                      ``lanes-1``  ``rounds-1``
==================================================  ===========  ==========
search issuing a tile                               17,920       17,920
idle, a ready block that no free slot may take      6,224        5,984
idle, the next block in its gather                  3,994        3,812
idle, no block ready                                396          549
total (``FIGURE ctu_cycles``)                       28,534       28,265
==================================================  ===========  ==========

With three slots, of which only slot 0 takes every shape, the search had
too few blocks to change between.

Four full-length slots
----------------------

From two lanes up all four reference slots now hold arrays of every length,
and the scheduler gives any shape the lowest free slot (commit ``7208ec4``,
run ``rounds-2``). The stall and narrow runs at two, four and six lanes then
stopped on the slot queue's overflow assertion, because four blocks can be
announced while the search holds back its descriptors for result credits.
The queue now has an entry for each slot (commit ``caf39b6``, run
``rounds-3``). The workload figures of ``rounds-2`` and ``rounds-3`` are the
same.

=====  ========  ===========  ============  ============  ========
lanes  goal      ``lanes-1``  ``rounds-1``  ``rounds-3``  result
=====  ========  ===========  ============  ============  ========
1      106,016   100,126      100,126       100,126       met
2      54,048    53,195       53,340        50,783        met
3      36,725    39,376       39,123        33,897        met
4      28,064    33,722       33,728        27,582        met
5      22,867    31,305       30,923        25,369        missed
6      19,402    28,534       28,265        24,365        missed
=====  ========  ===========  ============  ============  ========

At six lanes the probe now gives, for the second CTU, 17,920 cycles
issuing, 3,889 with no block ready and 2,556 with the next block in its
gather; no ready block waits for a slot. The rounds alone take ``ceil(26 / LANES)`` x 3,584 cycles a CTU,
21,504 at five lanes and 17,920 at six, which leaves 1,363 and 1,482 cycles
for every wait. The waits left are the dependency chains of the small shapes
(90 of the 256 blocks of the 4x4 shape form one chain), each link of which
goes through the search, the finalists, the reconstruction and the neighbour
loop of 21 cycles, and the end of each CTU, since a CTU starts only after
the last block of the one before is reconstructed. The cycle model misses
six lanes even with rounds interleaved and a 10-cycle loop (21,051), and
five lanes by one cycle (22,868). Five and six lanes stay open in
``signoff/pending`` after three attempts (finalist lane, interleaved rounds,
four slots).

Tests
-----

``make bench-lanes`` built the top-level bench at two to six lanes and ran
only the workload until this change. All sixteen bench runs were then run at
two, four and six lanes on those builds, which found the slot queue's
overflow, and ``bench-lanes`` now runs all sixteen at every lane count (run
``rounds-3``, commit ``70c223a`` and later):

.. code-block:: text

   bench-lanes: 2 lanes: ctu_cycles 50783, goal 54048, met
   bench-lanes: 3 lanes: ctu_cycles 33897, goal 36725, met
   bench-lanes: 4 lanes: ctu_cycles 27582, goal 28064, met
   bench-lanes: 5 lanes: ctu_cycles 25369, goal 22867, missed and listed in signoff/pending
   bench-lanes: 6 lanes: ctu_cycles 24365, goal 19402, missed and listed in signoff/pending

Every one of the 80 runs ended in BENCH PASS. With the three-entry queue of
``7208ec4`` put back, the same script fails at two lanes:

.. code-block:: text

   bench-lanes: 2 lanes: +test=stalls FAIL, see build/tb/lanes-2/test-stalls.log
   bench-lanes: 2 lanes: +test=narrow FAIL, see build/tb/lanes-2/test-narrow.log

At one lane the RTL of the top level runs as before: all sixteen runs of
``make bench`` pass, and the synthesized netlist of ``caf39b6`` (from the
clean checkout of the whole sign-off run ``full-10``) is byte-identical to
that of ``625b790``.

Unchecked
---------

The scheduler and neighbour unit benches run at one lane only, so the
four-slot choice and the four-entry queue are seen only through the
top-level runs. The ``neighbour_loop`` run's figure assumes a block whose
rounds are not interleaved, so it is not a measurement at two lanes and up.
The area and timing of a build of two or more lanes were not synthesized
again.
