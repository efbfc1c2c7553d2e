Release 1.0
===========

Release 1.0 of ``lampanga_imd`` is commit ``62b25d4``. Its code is that of
commit ``7c2c402``, which run ``full-6`` signed with SIGNOFF OPEN, and the
commits between them changed only records and documents. Everything below
was built and run from a clean checkout of ``62b25d4`` in a folder beside the
locked limits, with an empty build folder.

Steps
-----

==================================================  =====  =================================================
step                                                start  result
==================================================  =====  =================================================
``make signoff THREADS=8 SIGNOFF_JOBS=4``           09:14  layout ``final-9`` in 12 minutes, whole run
                                                           ``full-7``: SIGNOFF OPEN, own checks all passed,
                                                           exit 0 at 12:37
``make views check-views THREADS=2``                09:26  every view built, ``check_views: all views pass``
``make check-views-bad``                            12:50  the LEF without ``rank_valid`` fails, as it must
the release run (below)                             12:30  SIGNOFF FAIL at 14:41, on the goal of
                                                           the neighbour loop alone
==================================================  =====  =================================================

The layout of ``final-9`` has the figures of ``final-8`` to the last digit,
and its picture is the same file byte for byte. The route ECO swapped the
same 40 cells to SLVT (setup -0.6 to +5.6 ps, hold +3.6 ps).

Run full-7
----------

``make signoff`` ended as follows (the whole report is in the sign-off
record, run full-7)::

    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_max_neighbour_loop: 26 (at most 10) [open: 26 cycles in the bench's neighbour_loop run ...]
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: all passed

Every other group passed. Worst slack in functional mode is +9.5 ps of setup
at SS and +1.3 ps of hold at FF, IR drop is 1.43% on VSS, and the workload's
power is 110.9 mW.

Release run
-----------

The release run ``release-1`` started at 12:30 on the same checkout and
layout, on six jobs::

    signoff run signoff/lampanga_imd.toml --release -j 6 --out build/signoff/release

It ended at 14:41, after 2 hours 11 minutes, with **SIGNOFF FAIL**
(exit 1)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 109 s
    PASS  size         2 of 2 items passed, 180 s
    PASS  placement    4 of 4 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  structure    7 of 7 items passed, 227 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  crossings    7 of 7 items passed, 784 s
    PASS  equiv        6 of 6 items passed, 1125 s
    PASS  lvs          7 of 7 items passed, 1561 s
    PASS  macros       15 of 15 items passed, 1859 s
    PASS  electrical   13 of 13 items passed, 2384 s
    PASS  parasitics   3 of 3 items passed, 2396 s
    PASS  slack        36 of 36 items passed, 2415 s
    PASS  corners      11 of 11 items passed, 2420 s
    PASS  power        4 of 4 items passed, 4418 s
    PASS  ir           2 of 2 items passed, 5247 s
    PASS  exceptions   3 of 3 items passed, 5606 s
    PASS  constrained  19 of 19 items passed, 5609 s
    PASS  clocks       16 of 16 items passed, 5610 s
    PASS  sdc          21 of 21 items passed, 5611 s
    PASS  gatesim      24 of 24 items passed, 6097 s
    PASS  routing      6 of 6 items passed, 6260 s
    PASS  drc          3 of 3 items passed, 7256 s
    PASS  rtl          7 of 7 items passed, 7424 s
    PASS  mutants      2 of 2 items passed, 7478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL lampanga_imd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The only item that failed is the one that run full-7 left open, and with
the same figure. A release bars open items, so the listed row no longer
makes it OPEN::

    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_max_neighbour_loop: 26 (at most 10) [open: 26 cycles in the bench's neighbour_loop run ...]

The release run compared the figures with ``runs/signoff.csv`` (``record``,
20 of 20 items passed), so the release's layout and run full-7 agree. Every
other group passed as in full-7, with the same survivors in the mutation
check.

Release 1.0 is therefore handed over with its verdict: SIGNOFF FAIL at the
release bars, on the neighbour-loop goal alone. The open items of the
README say what stays open, with its figure and cause.

Hand-off views
--------------

``make views`` wrote these files into ``build/views`` from the layout of
``final-9``. They are built, not committed.

================================  ===========  ===========================================
file                              bytes        contents
================================  ===========  ===========================================
``lampanga_imd.odb``              315,310,354  routed database
``lampanga_imd.gds``              211,734,072  filled layout, SRAM cells empty
``lampanga_imd.def``              187,042,201  routed layout
``lampanga_imd.v``                19,174,592   routed netlist
``lampanga_imd_ss.spef``          198,001,305  parasitics (one extraction for SS, TT, FF)
``lampanga_imd_tt.spef``          198,001,305
``lampanga_imd_ff.spef``          198,001,305
``lampanga_imd.lef``              7,022,780    abstract, 746 pins, ``VDD`` and ``VSS`` on M9
``lampanga_imd_ss.lib``           1,746,547    timing model, slow corner
``lampanga_imd_tt.lib``           1,753,273    timing model, typical corner
``lampanga_imd_ff.lib``           1,759,597    timing model, fast corner
``lampanga_imd_scan_chains.txt``  1,476,941    32 chains in shift order
``constraints/*.sdc``             about 235 k  six stand-alone files, ``func`` and ``shift``
                                               at ``ss``, ``tt`` and ``ff``
``cells/approved.txt``            8,355        418 approved cells
``cells/approved_cells.rst``      2,956        the list's report, also in ``runs/``
================================  ===========  ===========================================

The three SPEF files are one extraction, because the kit's extraction rules
hold a single model (integration notes, Estimates).
