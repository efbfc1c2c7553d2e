Lane count through the top's parameter
======================================

The scheduler's slot count (``SLOTS``) and the reference slots' choice of
full-length slots (``FULL_SLOTS``) read ``LANES`` from ``imd_pkg``, while
the top passed its own parameter ``LANES`` only to the search and the
finalist unit. A top built with ``LANES`` = 6 through its parameter was a
mixed design: six search lanes with the one-lane plan of three slots. Commit
``d9a55b0`` gives ``imd_scheduler``, ``imd_neighbour`` and
``imd_neighbour_slots`` a ``LANES`` parameter, and the top passes its own
to all four units that depend on it.

Check
-----

``make bench-lanes`` now builds the workload a second time at each lane
count, through the top's parameter with the package unchanged, and fails
unless ``ctu_cycles`` equals the package build's (commit ``ea5258a``). Run
``param-1`` is that script on a checkout of ``a2455c9`` at two and six
lanes, and run ``param-2`` is ``scripts/bench_lanes.sh --jobs 3`` on the
tree of ``ea5258a``. The project's own checks of the whole sign-off run
``full-11`` ran it again on ``21afa9c`` with the same figures.

=====  ========================  =======  ========================  =======
lanes  ``param-1``, parameter    package  ``param-2``, parameter    package
=====  ========================  =======  ========================  =======
2      53,340 (check fails)      50,783   50,783                    50,783
3                                         33,897                    33,897
4                                         27,582                    27,582
5                                         25,369                    25,369
6      28,265 (check fails)      24,365   24,365                    24,365
=====  ========================  =======  ========================  =======

From ``param-1``::

    bench-lanes: 2 lanes: ctu_cycles 53340 through the top's parameter, 50783 through the package, see build/tb/lanes-2/param/workload.log
    bench-lanes: 6 lanes: ctu_cycles 28265 through the top's parameter, 24365 through the package, see build/tb/lanes-6/param/workload.log

In ``param-2`` all 80 package runs pass, and the five parameter builds give
the package figures. Its exit status was not recorded. In ``full-11`` and
in the local CI run on ``21afa9c`` the same script exited 0. A second run of ``param-1`` at two lanes alone
(``scripts/bench_lanes.sh --jobs 1 2``) printed the same line and exited
with status 1. The parameter figures of ``param-1`` are those of run
``rounds-1``, the three-slot design.

The sign-off bench itself does not override the parameter, since the
gate-level runs instantiate the netlist, which has none. The parameter
build therefore uses a copy of the bench in the build folder with its own
``LANES`` and an override on the ``dut`` instance. Only the workload is run
that way.

One lane
--------

At one lane the design is unchanged: ``make synth THREADS=4`` on
the RTL of ``d9a55b0`` gives a netlist byte-identical to that of ``625b790`` (md5
``852d7df144fb6dafced81fd122063322``, 125,341 cells), so the layout
``final-13`` stands and no ECO is needed. The whole sign-off rebuilt it
from a clean checkout (run ``final-14``, ``runs/signoff.rst``).
``scripts/unit_neighbour.sh`` and ``scripts/unit_scheduler.sh`` pass on the
new RTL. The new parameter hides the package's ``LANES`` in the three
units, which their lint reports as ``VARHIDDEN``, as intended.
