Global routing overflow and core_clk skew
=========================================

These runs took the frozen netlist from the floorplan to GDS on eight
threads. Overflow is given twice: after the first global route (the figure
of the runs table) and as it stands before detailed routing, after the
repairs of the global-route step. Skew is that of ``make clock-check`` at
the slow corner.

Reading the congestion map
--------------------------

The global router keeps the capacity and usage of every gcell and layer in
its database, with blockages and its 25% reserve counted as usage.
``flow/congestion_map.tcl`` writes them out after global routing (the flow
runs it as a hook, into ``congestion_map.txt`` beside the reports), and
``scripts/congestion_picture.py`` draws them. ``runs/congestion.png`` is
run final-5, drawn from the main tree's ``5_1_grt.odb`` with the router
(``PNR_EXE``) run by hand::

    CONGESTION_DB=.../5_1_grt.odb CONGESTION_MAP=final5_map.txt $PNR_EXE -exit flow/congestion_map.tcl
    python3 scripts/congestion_picture.py final5_map.txt runs/congestion.png

The top row holds the horizontal layers (M2, M4, M6), the bottom row the
vertical ones. Grey deepens with the share of capacity in use, amber is a
full gcell and red an overflowed one. The SRAMs are outlined in blue.

The excess over all gcells adds up to the router's own figure (1,319 tracks
in final-5 before detailed routing). Every layer that overflows is
horizontal: M6 888 tracks, M4 269 and M2 152, against 10 on all vertical
layers. 1,213 of the 1,319 tracks lie in the middle of the die, in two hot
spots: the reference builder (gather and slots, x 140 to 190 um, y 85 to
130 um) and the two window cuts below it (x 130 to 150 um, y 40 to 60 um).
The router named the search lane's cut as the tightest area, at (140.2,
52.4) um, filled to 105% of what detailed routing can take.

Routing the same database with every net left out gives the usage of the
blockages and the reserve alone. It shows what narrows the middle: the via
stacks from the M2 rails to every M8 strap, one column every 2.7 um, leave a
gcell 3 free M6 tracks of 9 where a gcell without them has 6, and 6 or 7
free M4 tracks of 12 against 9. A horizontal wire crosses such a column
every 2.7 um. 766 of the 888 M6 tracks and 240 of the 269 M4 tracks of
final-5 overflowed in these columns, each edge by one or two tracks.

The nets that cross the overflowed M6 gcells of final-5, traced back and
forward to their registers, belong to the whole reference path and not to
the broadcast alone:

==========================================  ============  ===============
nets from and to                            M6 crossings  typical x span
==========================================  ============  ===============
gather to the slots, and within the gather  34%           30 to 58 um
neighbour's ports to the gather             18%           33 to 65 um
search lane's cut to the rest of its lane   12%           45 um
ingest to the original SRAMs                8%            50 um
finalist's issue to the finalist's cut      7%            19 um
slots to the cuts (the broadcast)           3%            5 to 26 um
==========================================  ============  ===============

Suspect (a), the east pin edge of the first original column, is real in
the router's model but made no overflow. The gcell at x 41.04 to 41.61 um,
which the column covers to 95% and which holds its read pins, has no M2 or
M4 capacity towards the east, while a gcell that a macro covers to 42% (at
the second column's east edge) keeps all of it. Yet no track overflowed
between x 40.5 and 42.2 um in final-5, ovf-1 or ovf-2, so the macros were
not moved.

The SRAM columns overflowed 106 tracks in final-5, 103 of them on M6: 47
at the first column's west edge, 20 at the second column's east edge and
the rest over the second column. Over a macro only M6 runs east-west, since
the SRAMs block M2 to M4. The wires there cross the columns: the ingest's
write data to the second column, and buses to logic that the placer put in
the 20 um ingest channel (the cost lane and 644 registers of the search
lane, 14,835 cells in all).

Suspect (b), the broadcast itself, has a fanout of two: every slot register
feeds one AND-OR select in the search issue and one in the finalist issue.
A copy of the slots for each lane needs separate slot ports at the top
level, outside the neighbour unit, so no RTL was changed.

The placer explains why the figure jumped between netlists. Its routability
mode swells cells until the crowded gcells reach the target share of their
capacity, 1.0 by default, and it stopped at the edge, with the most crowded
1% of the gcells at 0.984 of their capacity (0.910 for the top 5% on the
horizontal layers). The clock tree (1,014 buffers) and 6,930 hold buffers then went into that
layout. With hundreds of gcell edges one track short of capacity, a small
change in the netlist moves the count by thousands.

Fix and result
--------------

Run ``ovf-1`` asks the placer for 0.85 (``GLOBAL_PLACEMENT_ARGS`` in
``flow/config.mk``). It gets to about 0.9, since it ends its swelling after
three rounds: the top 1% at 1.052 of the target (0.894 of capacity), the
top 5% on the horizontal layers at 0.838 of the target.

Run ``ovf-2`` is ovf-1 with another seed of the placer, to see the spread.

======================================  =========  =========  =========
figure                                  final-5    ovf-1      ovf-2
======================================  =========  =========  =========
overflow after the first route          2,596      292        277
overflow before detailed routing        1,319      235        194
of it in the SRAM columns (x < 70 um)   106        45         58
tightest area                           105%       94%        96%
setup core_clk (fabric_clk), ps         +5.9       +4.8       +10.5
                                        (+293.7)   (+272.5)   (+213.3)
hold, worst of both clocks, ps          8.3        6.7        2.8
detailed router violations              0          0          0
core_clk skew at SS, ps                 52.4       35.8       32.2
core_clk insertion at SS, ps            275.1      272.9      270.3
port register spread at SS, ps          10.6       9.5        10.1
design area, um2                        32,414     32,355     32,901
======================================  =========  =========  =========

The overflow fell by nine tenths, but not to zero. What is left is the same
in both draws: M6 in the stack columns of the reference builder and the
cuts (167 of ovf-2's 194 tracks are M6), and M6 at the first column's west
edge and the second column's east edge (ovf-2: 17 and 31 tracks), where the
wires that cross the columns over the macros come down.

These were tried and not kept, each on its own database and not as a run:

* One site of padding instead of two: the placer's estimate ended at 1.069
  of the target against 1.058, and the ingest channel held as many cells.
* A placement blockage of 20% density over the ingest channel: the cells
  there fell from 12,653 to 3,268, but the placer's uniform density
  elsewhere rose from 0.85 to 0.93.
* Starting the routability rounds earlier (``-routability_check_overflow
  0.6``): 1.140 of the target.
* Steeper swelling (``-routability_inflation_ratio_coef 4``): 1.044 against
  1.058. The swelling adds only about half a percent of cell area in any of
  these.
* More global-route rounds: the router stops after about six once every
  overflowed edge has free tracks, whatever the limit.
* A reserve of 0.22 on M6 and M7: it frees one track in the plain gcells
  but none in the stack columns, where the reserve is taken of what the
  stacks leave.

Zero overflow needs one of these, which lie beyond the settings of the flow:
fewer or lower M6 shapes in the rail stacks, or keeping the search logic out
of the ingest channel while the placer gets the room elsewhere. The power
grid builder fills M6 between the M5-M6 and M6-M7 vias of each rail stack
with a shape 54 nm high (``SHAPE DRCFILL`` in the DEF), which takes two or
three M6 tracks. The kit's own M5-M6 via in the stack (``-fixed_vias VIA56``,
tried on the floorplan only) still gave 54 nm, and it dropped vias to the
SRAMs' supply pins (PDN-0195), so the grid was left as it is.

Note that ovf-2 ended at 63.6% of the core, close to the 64% that the
floorplan check allows once placed.

Structural attempts
-------------------

Three runs then changed the structure around the hot spot, each from the
netlist of commit ``2d53282`` on five threads, taken to global routing and
judged there. Each started from the main tree's settings with one change.

* ``ovf-3`` halves the rail stacks: M8 straps every 10.8 um per supply
  instead of 5.4 um (``-spacing 3.8 -pitch 10.8``), so a stack column stands
  every 5.4 um instead of every 2.7 um. If the stacks set the overflow, half
  of it should have gone.
* ``ovf-4`` keeps the grid and caps the placement density at 45% over the
  reference builder (x 135 to 195 um, y 80 to 135 um) and the window cuts
  (x 125 to 155 um, y 35 to 65 um), with soft blockages written before the
  first global placement. A hard blockage stopped detailed placement, which
  held the 362 taps under it as misplaced.
* ``ovf-5`` keeps both and lets the clock nets use M2 and M3
  (``MIN_CLK_ROUTING_LAYER`` M2 in place of M4), since the builder holds
  about 10,500 of the 26,000 registers and its clock wires compete for M4
  and M6.

======================================  =======  =======  =======  =======
figure                                  ovf-1    ovf-3    ovf-4    ovf-5
======================================  =======  =======  =======  =======
overflow after the first route          292      258      2,929    233
overflow before detailed routing        235      236      1,434    232
of it on M6                                      181      937      164
of it on M4                                      27       294      39
of it on M2                                      26       166      22
placer, top 1% of the target            1.058    1.065    1.030    1.065
core_clk skew, tree builder, ps         32.4     30.4     28.1     35.2
======================================  =======  =======  =======  =======

None of the three removed the overflow. Half the stacks left the count where
it was: the congestion map of ovf-3 shows the overflow on M6 moved into the
gcells between the remaining columns, so the columns decide where the
excess shows and not how large it is. The density cap made it six times
worse, because the builder's cells piled up at the edge of the regions and
their nets then crossed them. Clock wires on M2 and M3 freed as little as the
other two. What is left is the wiring demand of the reference path itself,
the gather, the slots and the cuts, whose nets were traced above. Removing it
takes an RTL change that narrows that path (fewer reference registers in
the gather, or a narrower broadcast to the cuts), which the RTL freeze and
the time left did not allow. The detailed router still finished every
earlier layout with no violation. The grid of ovf-3 was not kept, since it
gained nothing and would have raised the IR drop.

Layout final-7
--------------

The layout of PDPC and the two-row finalist lane (run ``final-7``, clean
checkout of commit ``4a2c35c``) carries 125,252 synthesized cells against
109,626 and sits at 67.0% of the core against 63.6% in ovf-2. Its global
route ends with 3,742 tracks after the first route and 1,887 before detailed
routing, M6 1,165, M4 403 and M2 285 of them, in the same region around the
reference builder and the window cuts (``runs/congestion_final7.png``). The
detailed router again finished with no violation.

Layout final-10
---------------

The layout of the neighbour-loop change (run ``final-10``, clean checkout of
commit ``707d576``, the same figures as run ``loop-1``) carries 126,133
synthesized cells and ends its global route with 3,620 tracks after the
first route and 1,840 before detailed routing: M6 1,108, M4 410, M2 286, M3
16, M7 11 and M5 9 (``runs/congestion_final10.png``, drawn from the map
that the flow wrote). The excess again sits on the horizontal layers over
the reference builder and the window cuts in the middle of the die, where
M6 is full in most gcells, while the vertical layers there keep free
tracks. The router named its tightest area at (21.7, 127.7) um, beside the
first original column, at 98% of what detailed routing can fill. The
detailed router finished with no violation. No further structural attempt
was made on this netlist, so the row in ``signoff/pending`` names the three
above (ovf-3 to ovf-5) and the cause that they left.

========================================  ==========  ==========
global router, overflowed tracks          final-7     final-10
========================================  ==========  ==========
after the first route                     3,742       3,620
before detailed routing                   1,887       1,840
of it on M6                               1,165       1,108
of it on M4                               403         410
of it on M2                               285         286
========================================  ==========  ==========

core_clk skew
-------------

The clock check gave 59.6 ps on final-4 and 52.4 ps on final-5, while the
tree builder reported 27.1 ps for final-5. The arrivals of final-5 at SS
show what sets it:

* The earliest sinks are SRAM clock pins, 8 of the 9 earliest, led by
  ``luma_frontier0`` at 222.7 ps, 16.8 ps before any other sink.
* The latest are registers behind an inferred clock gate at six tree
  levels, in the neighbour's ports and intake (275.1 ps).
* The registers alone spread over 30.1 ps.

The same sinks timed on the clock-tree database with the placement estimate,
as the tree builder saw them, arrived between 251.8 and 280.3 ps, with the
SRAM pins among the registers. After routing the registers came 4.2 ps
earlier on average (standard deviation 3.1 ps) and the SRAM pins 4 to 34 ps
earlier.
The difference lies wholly in the last wire, from the buffer behind each
SRAM's clock gate to its clock pin. These wires are 20 to 45 um long, because
the clock pins sit at the top of pin edges that face channels and the core
edge, where there are no rows. ``set_wire_rc`` prices them at the signal
wire's resistance, while the router takes them up to M4 to M7::

    path to u_neighbour.luma_frontier0.u_macro/clk     estimate   routed
      clkbuf_0__027488_/A (BUFx24, at 245.9, 142.6)    179.3      175.1
      u_neighbour.luma_frontier0.u_macro/clk           256.3      222.7

With the kit's extraction rules read before the estimate, every sink of the
same database came within 7 ps of its routed arrival (SRAM pins within
3.3 ps). So the tree builder now estimates by the rules. The router's own
command for it is given before the tree is built (``tools/cts_options.tcl``,
see ``tools/README.rst``, which also holds the log lines). The limit of the tree builder stays at 40 ps,
which counts its own skew and its reserve for routing. In ovf-1 it built
32.4 ps and the clock check measured 35.8 ps, in ovf-2 27.1 and 32.2 ps.
The SRAM pins are still the earliest sinks, now on purpose: the tree
builder reports that it spends skew on timing up to its limit. A later layout
should therefore stay under 40 ps plus the estimate's error, which leaves
about 13 ps to the 60 ps limit at worst.

A round of the router's clock-tree repair on the routed final-5 was undone
by its own check (skew 62.3 to 60.5 ps by its measure, hold down to
-8.8 ps), so the tree is not touched after routing.

On final-7 the tree builder reported 21.2 ps of core_clk skew and the clock
check measured 29.5 ps at SS (27.6 at TT, 28.2 at FF), with 271.2 ps of
insertion and 10.0 ps of port spread, so the estimate by the extraction
rules held on the larger netlist too.

On final-10 (the neighbour-loop change) the tree builder reported 28.8 ps
and the clock check measured 30.2 ps at SS (25.3 at TT, 24.5 at FF), with
274.7 ps of insertion and 12.3 ps of port spread. The estimate by the
extraction rules held on this netlist too: the clock check came within 1.4
ps of the tree builder's figure, under its limit of 40 ps, which leaves
about 30 ps to the 60 ps limit.

======================================  =========  =========  =========  =========
core_clk at SS, clock check             final-5    ovf-2      final-7    final-10
======================================  =========  =========  =========  =========
skew, ps                                52.4       32.2       29.5       30.2
insertion, ps                           275.1      270.3      271.2      274.7
port register spread, ps                10.6       10.1       10.0       12.3
======================================  =========  =========  =========  =========

Not checked
-----------

No sign-off run, scan shift simulation, equivalence check or four-state
reset check was made on ovf-1 to ovf-5, and ovf-3 to ovf-5 stopped after
global routing. The RTL of ovf-1 to ovf-5 was that of main, so the unit
and top benches were not run for them. The skew at TT and FF has no limit and was
30.4 and 31.9 ps in ovf-2.
