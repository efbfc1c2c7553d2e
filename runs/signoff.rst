Whole sign-off run full-2
=========================

``signoff run signoff/lampanga_imd.toml -j 4 --record`` started at 17:15 on
the layout of run ``final-3`` (commit ``7b77ef8``): DEF and GDS of
``make final``, the synthesized netlist, both modes (``func`` and
``shift``) and the SS, TT and FF corners. It had not ended when this record
was written (18:55), so it gives **no verdict**, and ``runs/signoff.csv`` has
not been written by it. The groups below are those that had finished, as the
command printed them.

Finished groups
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 129 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  structure    7 of 7 items passed, 149 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  bench        16 of 16 items passed, 316 s
            note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
    PASS  crossings    7 of 7 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 904 s
    PASS  lvs          7 of 7 items passed, 921 s
    PASS  equiv        6 of 6 items passed, 1814 s
    PASS  electrical   13 of 13 items passed, 2222 s
    PASS  parasitics   3 of 3 items passed, 2226 s
    PASS  slack        36 of 36 items passed, 2234 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32, sram2clk_128x64 are estimates:
            the timing views are typical only
    PASS  corners      11 of 11 items passed, 2234 s
    PASS  power        4 of 4 items passed, 4450 s
            note: the power of fakeram7_256x32, fakeram7_128x64, sram2clk_128x64 is only what Liberty
            and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  clocks       16 of 16 items passed, 4940 s
    PASS  sdc          21 of 21 items passed, 4941 s
    PASS  macros       15 of 15 items passed, 5094 s
    PASS  routing      6 of 6 items passed, 5456 s
    FAIL  ir           0 of 2 items passed, 5608 s
            fail drop/VDD: 34.305 % (at most 3), 240 mV at u_orig.orig_bank0_half0_slice0.u_macro (31.86, 173.568)
            fail drop/VSS: 62.283 % (at most 3), 436 mV at clkbuf_leaf_19_fabric_clk (4.212, 184.14)
            note: static, with ideal supplies: VDD at the 68 points of power.sources; VSS at the 45 points
    PASS  rtl          7 of 7 items passed, 5608 s
            note: not a full proof: 34 of 81821 compare points rest on 20000 random cycles

Worst slack in the sign-off tool's own timing reports (ns), with its
extracted parasitics and 5% derates; paths through the SRAMs rest on their
typical views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0148     +0.0225
func    TT      +0.1562     +0.0097
func    FF      +0.2002     +0.0020
shift   SS      +7.2004     +0.0225
shift   TT      +7.2957     +0.0097
shift   FF      +7.3474     +0.0020
======  ======  ==========  ==========

The workload's power in ``power/instances.tsv`` sums to 59.4 mW at the
typical corner (internal 37.8, switching 19.1, leakage 2.5 mW), with the
SRAMs at their Liberty figures.

IR drop
-------

The static drop is far over the 3% limit on both rails. The grid has M1 and
M2 rails and vertical M9 straps 5.4 um apart, joined by via stacks, and M8
straps only over the SRAMs. Nothing ties the M9 straps together across the
core, so of the straps of a net only those under a bump's pad get a feed
point (about one in three), and the others are fed through the thin M1 and
M2 rails. The worst points lie at the die's edges, far from the nearest
bump of their net: VSS at (4.2, 184.1) um, where the nearest VSS bump grid
point is 37.5 um away in each direction, and VDD at the first original SRAM.
The fix is a horizontal M8 mesh across the core that joins every M9 strap,
with the SRAM straps kept; it needs a new grid, a new layout and another
sign-off run.

Unfinished groups
-----------------

mutants, gatesim, drc, exceptions and the record were still running or
queued at 18:55.

DRC samples the die in 10 um windows, here about 120 of them, and each took
2 to 30 minutes. In the 12 windows done by 18:07 the markers were:

=====================  =======  ==========================================
rule                   markers  class
=====================  =======  ==========================================
V5.M6.AUX.2            5,564    stock (the supply grid's via stacks)
V2.M3.AUX.2            2,152    stock
V7.M8.AUX.2            2,152    stock
M8.W.2                 2,152    stock
M4.S.5                 1,132    stock
M1.S.2                 917      stock (the deck names it with a blank)
LIG.S.4-5              882      stock
M5.S.5                 308      stock
GATE.S.1               255      stock
V0.S.1                 120      stock
M4.W.5                 20       **not stock**
LIG.LISD.S.7           8        stock
M3.A.1                 4        **not stock**
V1.M2.EN.2             3        **not stock**
M3.W.1                 2        **not stock**
M2.A.1                 1        **not stock**
GATE.ACTIVE.S.4        2        stock
M4.S.3                 2        stock
M4.S.4                 2        stock
=====================  =======  ==========================================

The M4.W.5 markers are 40 nm wide M4 pieces under the M9 straps (x 196.12 to
196.16 um lies inside the VDD strap at 195.4 to 197.0 um), and the
V1.M2.EN.2 markers stand in a column at x 117.9 um, the centre of a VSS
strap. Both point at the via stacks that ``flow/power.tcl`` builds straight
from the M2 rails to the M9 straps, whose intermediate pads the deck finds
too narrow; the M2 and M3 area markers are of the same size as a via pad
(18 x 18 nm). The stock grid of the platform steps through M5 and M6
straps instead. These rules are listed in ``signoff/pending`` with the
partial figures, and the grid is the next change.

By 18:58, 45 windows were done, and the rules beyond the stock list had these
counts: M4.W.5 64, GCUT.AUX.1 19, V1.M2.EN.2 15, M3.A.1 5, M6.W.5 4, M2.A.1 2,
M3.W.1 2, ACTIVE.AUX.1 2, M5.W.5 2, M2.S.2 1 and M2.S.6 1. GCUT.AUX.1 and
ACTIVE.AUX.1 lie in the cell rows and have not been traced yet.
