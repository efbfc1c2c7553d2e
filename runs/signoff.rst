Whole sign-off run full-2
=========================

``signoff run signoff/lampanga_imd.toml -j 4 --record`` started at 17:15 on
the layout of run ``final-3`` (commit ``7b77ef8``): DEF and GDS of
``make final``, the synthesized netlist, both modes (``func`` and
``shift``) and the SS, TT and FF corners. It had not ended when this record
was written, so it gives **no verdict**, and ``runs/signoff.csv`` has not been
written by it. The groups below are those that had finished, as the command
printed them.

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

Unfinished groups
-----------------

rtl, mutants, gatesim, power, ir, drc, routing, clocks, sdc, exceptions and
the record were still running or queued. The gate-level runs (gatesim, and
the workload that gives power and IR drop its activity) were in progress.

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
GATE.ACTIVE.S.4, M4.S.3, M4.S.4  2 each  stock
=====================  =======  ==========================================

The M4.W.5 markers are 40 nm wide M4 pieces under the M9 straps (x 196.12 to
196.16 um lies inside the VDD strap at 195.4 to 197.0 um), and the
V1.M2.EN.2 markers stand in a column at x 117.9 um, the centre of a VSS
strap. Both point at the via stacks that ``flow/power.tcl`` builds straight
from the M2 rails to the M9 straps, whose intermediate pads the deck finds
too narrow; the M2 and M3 area markers are of the same size as a via pad
(18 x 18 nm). The stock grid of the platform steps through M5 and M6
straps instead. These five rules are listed in ``signoff/pending`` with the
partial figures, and the grid is the next change.
