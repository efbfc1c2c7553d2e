First full pass: clock tree, routing and GDS
=============================================

These runs took the one-lane design from placement to a routed, filled GDS.
Figures are the flow's own reports (slow and fast corners loaded together,
parasitics from the placement estimate up to the clock tree and extracted
after routing) unless a line says otherwise.

Clock tree
----------

Run ``cts-1`` built the tree with the flow's default buffers on the one-lane
netlist before the area work (126,916 cells, 3,523 inferred clock gates).
The tree met skew but not insertion delay::

    [INFO CTS-0901]  Latency 433.0 - 453.8 ps, skew 20.9 ps, largest slew at a register 171.6 ps

The buffers were RVT (963 BUFx6f, 234 BUFx12f, 224 BUFx16f, 166 BUFx24 and
smaller ones), eight to eleven levels deep from the north pin. Run ``cts-2``
gave the tree builder SLVT buffers from BUFx4f to BUFx24 and a BUFx24 root:

=========  ===================  =========  ==================  =============
run        core_clk latency     skew       setup after repair  hold buffers
=========  ===================  =========  ==================  =============
cts-1      433.0 to 453.8 ps    20.9 ps    -42.3 ps            5,009
cts-2      259.7 to 286.0 ps    26.3 ps    +12.0 ps            3,706
=========  ===================  =========  ==================  =============

The SLVT tree adds about 1,300 SLVT cells, and the SLVT share stays near 11%.
The constraints are read again after the tree (``flow/cts_repair.tcl``), so
the port budgets count from the registers' mean clock arrival before timing
is repaired.

Routing
-------

Run ``route-1`` stopped in global routing::

    [ERROR DRT-0073] No access point for u_neighbour.chroma_frontier0.u_macro/rd_out[0] (fakeram7_128x64).
    1301 pins have none

Every SRAM pin sits on M4 at a whole number of 48 nm track pitches above the
macro's origin, but the macros stood on the 0.27 um row grid, which is not a
multiple of the M4 pitch. ``flow/macros.tcl`` now places them on a grid of
eight rows (2.16 um, 45 M4 pitches). Run ``route-2`` then routed in 28 s with
no router violation and no antenna violation, but global routing ended with
499 overflowed tracks around the reference builder.

Overflow
--------

Three attempts were made at the global router's overflow. None reached zero,
so ``global_route_overflow`` is listed in ``signoff/pending`` with the best
figure. In every run the detailed router finished with no violation.

=======  ====================================================  ========  ===========================
run      change                                                overflow  hot spots (x, y in um)
=======  ====================================================  ========  ===========================
route-2  area-cut netlist not yet in, one site of padding      499       reference builder (160, 85)
f2       frozen netlist, two sites of padding                  154       first original column's
                                                                          read-pin edge (40, 90 to
                                                                          130), ingest (20, 60),
                                                                          reference builder (170, 90)
f3       as f2, PLACE_DENSITY 0.55 instead of 0.62             154       unchanged: the placer keeps
                                                                          its own density
f4       as f2, 10.8 um channel between the original columns,  358       first column's edge stays;
         soft channel blockages                                           buffers fill the channels
=======  ====================================================  ========  ===========================

The remaining overflow sits where the first column of original SRAMs
brings 128 read-data and 14 address and enable pins out on M4 at its east
edge, in gcells that the macro itself half covers. The global router counts
the macro's M4 obstruction against these gcells, while the detailed router
reaches every pin on its track. f2's settings were kept.

Trial sign-off
--------------

Run ``trial1`` was a whole ``signoff run`` with two jobs on the first routed
layout (before the area work had fully landed). It was stopped after 76
minutes, most of them in the gate-level bench, once these results were in:

* lvs, grid and placement passed;
* structure failed on 12 constant and 93 unread port bits, and crossings on
  124 crossings without an entry; ``signoff/lampanga_imd.toml`` now allows
  the bits with their reasons and lists the synchronisers, resets and
  qualified words;
* the sampled DRC windows showed markers of the classes that stock ASAP7
  blocks also break (the supply grid's via stacks, ``M8.W.2``, cell rules)
  and two classes outside that list, ``GCUT.AUX.1`` and one without a name,
  which the whole run judges;
* rtl, power and ir could not run, because the RTL and the bench cases were
  being changed under it.

Frozen layout
-------------

Run ``f5`` is f2 again with the outline fixed at freeze (283.500 x 189.000
um): 109,426 synthesized cells, 124,171 placed logic cells, 4,375 taps and
30 SRAMs, 63% utilisation after routing, 401 s from floorplan to GDS on six
threads. It routed with 154 overflowed tracks, no router violation, and
these slacks from the flow's final report::

    routed-slack: hold core_clk 6.5 ps met
    routed-slack: hold fabric_clk 9.8 ps met
    routed-slack: setup core_clk 7.7 ps met
    routed-slack: setup fabric_clk 268.2 ps met
    routed-slack: router violations 0

On f5 the scan shift simulation passed on all 32 chains, the clock check
passed at every corner, and the four-state reset check failed: ``rank_last``
was unknown while ``rank_valid`` was low after each reset. That RTL fix is
the one change after freeze (commit ``0aea898``).

Final layout
------------

The first rebuild after the fix (``final-2``) overflowed 372 tracks in global
routing, and the detailed router still held 17 to 25 spacing faults after 26
passes, 15 minutes in. All of them lay at x 41 um, y 125 to 130 um::

    violation type: Same Net
        srcs: net:_026764_ net:_026847_
        bbox = (41.0770, 125.0400) - (41.1770, 125.0640) on Layer M4

That is the east end of the 4.9 um rows between two SRAMs of the first
original column, where placed cells met the SRAMs' pin escapes and the
ingest's write data on its way to the second column. ``flow/macros.tcl``
now closes those gaps with the SRAMs' own halos (3.51 um above and below),
so no rows remain there. Run ``final-1`` (commit ``ed0ae95``):

* 110,617 synthesized cells (26,044 registers); 128,441 placed logic cells,
  4,393 taps and 30 SRAMs; 63% utilisation; 385 s from floorplan to GDS;
* core_clk tree 250.3 to 273.5 ps, 23.2 ps skew (the tree builder's
  figures); fabric_clk 131.9 to 154.2 ps;
* global routing 504 overflowed tracks, now in the reference builder
  (x 130 to 170 um, y 40 to 90 um); detailed routing in 29 s with no
  violation;
* routed slack from the flow's report::

    routed-slack: hold core_clk 9.0 ps met
    routed-slack: hold fabric_clk 8.3 ps met
    routed-slack: setup core_clk 12.9 ps met
    routed-slack: setup fabric_clk 266.2 ps met
    routed-slack: router violations 0

The whole sign-off run ``full-1`` on final-1 passed lock, design, size,
structure, placement, grid, lvs, equiv, electrical, parasitics, slack (36 of
36 items, both modes, SS, TT and FF), corners and bench, and then failed
mutants: the open synthesis front end had not finished elaborating the RTL
after 45 minutes. ``imd_neighbour_slots`` alone took over five minutes, as its
loops took their bounds from a function of the slot number. The slots were
rewritten as generate blocks with constant lengths (commit ``7b77ef8``; the
front end then reads the whole design in 11 s), and full-1 was stopped.

Run ``final-3`` (commit ``7b77ef8``) is the layout of the deciding sign-off
run ``full-2``:

* 109,626 synthesized cells (26,044 registers); 124,541 placed logic cells,
  4,393 taps and 30 SRAMs; 63% utilisation; 364 s from floorplan to GDS;
* core_clk tree 255.0 to 277.6 ps, 22.7 ps skew (the tree builder's
  figures), 2,673 hold buffers; fabric_clk 138.9 to 157.5 ps;
* global routing 2,551 overflowed tracks, in the reference builder (x 140 to
  180 um, y 40 to 120 um); detailed routing in 30 s with no violation;
* routed slack from the flow's report::

    routed-slack: hold core_clk 0.5 ps met
    routed-slack: hold fabric_clk 9.8 ps met
    routed-slack: setup core_clk 8.2 ps met
    routed-slack: setup fabric_clk 241.7 ps met
    routed-slack: router violations 0

The global router's overflow count moves from 154 to 2,551 between netlists
that differ by one gate or one module's coding, while the detailed router
finishes in about 30 s with no violation in each of them. It is listed with
its figure, not counted as met.
