Late returns, held beats and the finalist lane
==============================================

Three faults of the RTL at the ports were mended in one change (commits
``625b790`` RTL, ``67ecb0b`` testbench, ``d46d427`` lane check), and the
block was laid out again (run ``final-11``) before the whole sign-off.

Late returns after resets of one domain
---------------------------------------

The tag was ``{epoch, count}``. Every internal core reset cleared the
four-bit count, and the two-bit epoch stepped once for each reset of one
domain and went back to 0 when a domain was reset during the other's round
trip. So two resets of one domain close together, or four spaced ones, gave
tag 0x00 again. The recon intake then took a held return of a discarded CTU
as the new CTU's block. On the old RTL the new ``late_return`` run fails
first on its tag checks and then, with the held return sent into the
resent picture, on the scheduler's assertion:

.. code-block:: text

   imd_scheduler_shape.sv:212: recon_age < 8   (g_shape[13])

The tag is now a six-bit count of started CTUs in the scheduler. The
internal reset leaves it alone, and it is cleared only when the synchronised
core pin reset and ``fabric_rst_n``, sampled by a new three-flop
synchroniser in ``core_clk``, are low together. The epoch and its crossing
are gone. A return now matches a later CTU only 64 CTUs on, which the
interface states as the rule for the reconstruction side.

Waiting beats withdrawn by a fabric reset
-----------------------------------------

A fabric reset raises the core's internal reset, which cleared the port
registers of ``pred_*`` and ``rank_*`` whatever the ready input. On the old
RTL the new ``held_beats`` run reports::

   pred_valid fell before pred_ready took the beat

The port registers are now cleared by the synchronised core pin reset
alone. Under the internal reset they drop their skid entry and hold a
waiting beat until ready takes it. The other outputs that the fabric reset
reaches are ``recon_ready`` and, in the fabric domain, ``s_axis_tready``.
Both are ready signals, which may fall at any time.

Finalist lane at two to six lanes
---------------------------------

The finalist lane had two rows and six credits, about 0.43 tiles a cycle.
It now takes its rows from ``LANES``: four rows, 16 credits and six block
entries from two lanes up. At one lane the netlist is unchanged (synthesis
reference netlists byte-identical). ``make bench-lanes`` (run ``lanes-1``)
builds the bench at each lane count:

=====  ========  ==================  ================  ==========
lanes  goal      before (two rows)   after             result
=====  ========  ==================  ================  ==========
1      106,016   100,126             100,126           met
2      54,048    60,508              53,195            met
3      36,725    48,679              39,376            missed
4      28,064    44,367              33,722            missed
5      22,867    41,978              31,305            missed
6      19,402    40,150              28,534            missed
=====  ========  ==================  ================  ==========

From three lanes up the search is the limit. The figures are within 2% of
the cycle model's block-at-a-time schedule (``cycle_model.rst``). A probe
bound into the design outside the project sorted the cycles of one CTU at
six lanes: 17,920 issuing tiles, 6,224 with a ready block but no usable
slot, 3,994 waiting for the next block's gather and 396 with no block
ready. The issue alone is 1,482 cycles under the goal of 19,402, so the goal
needs rounds of several blocks interleaved on the lanes and a shorter
neighbour wait. That redesign of the search issue and the scheduler was not
attempted. The four misses are listed in ``signoff/pending``.

Layout
------

Run ``final-11`` laid out this RTL (the working tree of ``625b790`` before
the finalist's ``LANES`` parameter, the same netlist at one lane) at 8
threads:

=================================  ==================  ==================
figure                             ``final-10``        ``final-11``
=================================  ==================  ==================
synthesized cells                  126,133             125,341
core_clk setup after placement     -343.2 ps           +5.2 ps
core_clk setup before route ECO    -1.5 ps             -5.6 ps
core_clk setup, final              +3.1 ps             +5.0 ps
fabric_clk setup, final            +258.1 ps           +261.8 ps
hold, final                        +8.0 ps             +4.2 ps
overflow after the first route     3,620               2,938
overflow before detailed routing   1,840               1,396
router violations                  0                   0
placed utilisation                 67.2%               65.0%
design area                        34,763 um2          34,422 um2
=================================  ==================  ==================

The route ECO (``flow/route_eco.tcl``) moved 30 cells of 8 paths to SLVT,
from -5.6 to +5.2 ps. It is part of the flow and is still needed, so no
ECO script or patch became unused.

The figures of the whole sign-off on this RTL are in ``signoff.rst``
(run ``full-9``).

Unchecked
---------

The bench was run at two to six lanes only with the workload, so the stall,
reset and edge runs have not been seen with the four-row finalist lane in
the top level (the unit bench covers stalls and resets of the lane).
``recon_ready``'s bound of 10 cycles is reached only by a directed test of
the neighbour unit outside the project, and the top-level runs reach 8.
