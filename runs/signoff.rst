Whole sign-off runs
===================

Each run is ``signoff run signoff/lampanga_imd.toml --record``, with ``-j``
set by ``SIGNOFF_JOBS``, on the final layout of ``make final`` (DEF and
GDS), the synthesized netlist, both
modes (``func`` and ``shift``) and the SS, TT and FF corners. Times are the
command's, from its start.

Run full-11
-----------

Run full-11 is the sign-off of main with the top's ``LANES`` parameter
passed to the scheduler and the neighbour path (``runs/lanes_parameter.rst``).
``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran from a clean checkout of
commit ``21afa9c`` in a folder beside the locked limits. Its synthesized
netlist is byte-identical to that of ``625b790`` (md5
``852d7df144fb6dafced81fd122063322``), and the layout it rebuilt (run
``final-14``) has a final DEF byte-identical to that of ``final-13``. Its
GDS differs from that of ``final-13`` only in the write dates of 303 library
and structure records. The signoff command took 6,520 s, from about 06:40
to 08:29, and ended with **SIGNOFF OPEN**::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  placement    4 of 4 items passed, 132 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  crossings    6 of 6 items passed, 467 s
    PASS  coverage     3 of 3 items passed, 489 s
    PASS  lvs          7 of 7 items passed, 887 s
    PASS  bench        16 of 16 items passed, 1098 s
    PASS  electrical   13 of 13 items passed, 2391 s
    PASS  parasitics   3 of 3 items passed, 2394 s
    PASS  slack        36 of 36 items passed, 2403 s
    PASS  corners      11 of 11 items passed, 2403 s
    PASS  macros       15 of 15 items passed, 2434 s
    PASS  power        4 of 4 items passed, 2703 s
    PASS  rtl          7 of 7 items passed, 3547 s
    PASS  ir           2 of 2 items passed, 3961 s
    PASS  exceptions   3 of 3 items passed, 4195 s
    PASS  constrained  19 of 19 items passed, 4197 s
    PASS  clocks       16 of 16 items passed, 4197 s
    PASS  sdc          21 of 21 items passed, 4198 s
    PASS  routing      6 of 6 items passed, 4682 s
    PASS  gatesim      24 of 24 items passed, 5213 s
    PASS  drc          3 of 3 items passed, 6043 s
    PASS  mutants      2 of 2 items passed, 6520 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The groups not applicable are those of ``full-10``. Every figure of the
command's report equals that of ``full-10``, except two. The bench runs
took 41 s in all against 60 s, still over the command's 40 s note. One
survivor of the mutation check is now named by line 296 of
``imd_scheduler.sv``, since the new parameter moved its line (run
``mutants-10``). ``runs/signoff.csv``, which ``--record`` wrote, is the
committed file unchanged. The project's own checks passed with the figures
of ``full-10``: scan 32 of 32 chains (27,710 flops), the four-state reset
check on RTL and the routed netlist, the clock check (core_clk insertion
276.0 / 211.9 / 178.8 ps, skew 37.8 / 32.0 / 29.0 ps, port spread 7.8 / 9.0
/ 10.0 ps at SS / TT / FF), the approved cells in four files, the floorplan
with its listed utilisation, and ``bench-lanes`` with all sixteen runs at
two to six lanes and the parameter build at each, which gave the package
figures (``own checks: all passed``, exit 0). The local CI run from a clean
checkout of ``21afa9c`` (``.ci/run`` with an empty HOME on four threads)
passed 23 of 23 steps in 52 minutes beside it.

Run full-10
-----------

Run full-10 is the sign-off of main with the interleaving search issue and
the four reference slots of two lanes and up (``runs/rounds.rst``). ``make
signoff THREADS=8 SIGNOFF_JOBS=4`` ran from a clean checkout of commit
``caf39b6`` in a folder beside the locked limits. At one lane its
synthesized netlist is byte-identical to that of ``625b790``, and the
layout it rebuilt (run ``final-13``) has a final DEF byte-identical to that
of ``final-11``, with the same figures (route ECO: 30 cells to SLVT, setup
+5.0 ps, hold +4.2 ps, 1,396 overflowed tracks before detailed routing).
The whole run took 8,985 s, from about 01:52 to 04:22, and ended with
**SIGNOFF OPEN**::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 119 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 152 s
    PASS  placement    4 of 4 items passed, 172 s
    PASS  bench        16 of 16 items passed, 467 s
    PASS  crossings    6 of 6 items passed, 565 s
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  lvs          7 of 7 items passed, 1286 s
    PASS  grid         7 of 7 items passed, 2361 s
    PASS  coverage     3 of 3 items passed, 2830 s
    PASS  electrical   13 of 13 items passed, 3574 s
    PASS  parasitics   3 of 3 items passed, 3578 s
    PASS  slack        36 of 36 items passed, 3587 s
    PASS  corners      11 of 11 items passed, 3587 s
    PASS  power        4 of 4 items passed, 3981 s
    PASS  macros       15 of 15 items passed, 4458 s
    PASS  ir           2 of 2 items passed, 5351 s
    PASS  exceptions   3 of 3 items passed, 6025 s
    PASS  constrained  19 of 19 items passed, 6027 s
    PASS  clocks       16 of 16 items passed, 6027 s
    PASS  sdc          21 of 21 items passed, 6029 s
    PASS  rtl          7 of 7 items passed, 6582 s
    PASS  routing      6 of 6 items passed, 7290 s
    PASS  gatesim      24 of 24 items passed, 7327 s
    PASS  drc          3 of 3 items passed, 8568 s
    PASS  mutants      2 of 2 items passed, 8985 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the command's report is that of ``full-9`` to the last
digit: setup +10.6 / +156.8 / +203.9 ps and hold +23.3 / +14.0 / +3.8 ps in
``func`` at SS / TT / FF, shift setup +7,166.0 ps at SS, IR drop 1.08% on
VDD and 1.49% on VSS, 111.7 mW at TT, coverage 99.6% of lines and 99.0% of
branches, mutants 27 of 30 and 18 of 20 (run ``mutants-9``), and the
neighbour loop 21 against 10, the open goal. The project's own checks
passed as in ``full-9``: scan 32 of 32 chains, the four-state reset check,
the clock check (core_clk insertion 276.0 / 211.9 / 178.8 ps, skew 37.8 ps
at SS, port spread 7.8 ps), the approved cells and the floorplan with its
listed utilisation. The workload at two to six lanes gave 50,783, 33,897
and 27,582 cycles at two to four lanes (met) and 25,369 and 24,365 at five
and six (missed and listed); that checkout's ``bench-lanes`` ran the
workload only, and all sixteen runs at each lane count are run ``rounds-3``.
All passed (``own checks: all passed``, exit 0). The local CI run from a
clean checkout of ``33f9ca9`` (``.ci/run`` with an empty HOME on four
threads) passed 23 of 23 steps in 63 minutes beside it.

Run full-9
----------

Run full-9 is the sign-off of main with the mend of three RTL faults
(``runs/resets_and_lanes.rst``). ``make signoff THREADS=8 SIGNOFF_JOBS=4``
ran from a clean checkout of commit ``10c29fa`` (the RTL of ``625b790``) in
a folder beside the locked limits. It rebuilt the layout as run
``final-12`` in about 10 minutes, synthesis included, with the figures of
run ``final-11`` to the last digit (route ECO: 30 cells to SLVT, setup -5.6
to +5.0 ps, hold +4.2 ps, fabric_clk setup +261.8 ps, 2,938 overflowed
tracks after the first global route and 1,396 before detailed routing),
started the whole run at 21:03 and ended at 23:53 with **SIGNOFF OPEN**::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 113 s
    PASS  structure    7 of 7 items passed, 147 s
    PASS  placement    4 of 4 items passed, 164 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  crossings    6 of 6 items passed, 366 s
    PASS  grid         7 of 7 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 1182 s
    PASS  equiv        6 of 6 items passed, 1267 s
    PASS  electrical   13 of 13 items passed, 2929 s
    PASS  parasitics   3 of 3 items passed, 2942 s
    PASS  slack        36 of 36 items passed, 2956 s
    PASS  corners      11 of 11 items passed, 2957 s
    PASS  power        4 of 4 items passed, 4872 s
    PASS  ir           2 of 2 items passed, 5404 s
    PASS  rtl          7 of 7 items passed, 5868 s
    PASS  macros       15 of 15 items passed, 6225 s
    PASS  exceptions   3 of 3 items passed, 7516 s
    PASS  constrained  19 of 19 items passed, 7519 s
    PASS  clocks       16 of 16 items passed, 7520 s
    PASS  sdc          21 of 21 items passed, 7541 s
    PASS  routing      6 of 6 items passed, 8328 s
    PASS  gatesim      24 of 24 items passed, 8442 s
    PASS  drc          3 of 3 items passed, 9813 s
    PASS  mutants      2 of 2 items passed, 10230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the limits' goal on the neighbour loop, 21 cycles against
10, as in full-8. The mend leaves the loop as it was.

Worst slack in the command's timing reports (ns), with its extracted
parasitics and 5% derates; paths through the SRAMs rest on their typical
views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0106     +0.0233
func    TT      +0.1568     +0.0140
func    FF      +0.2039     +0.0038
shift   SS      +7.1660     +0.0233
shift   TT      +7.2720     +0.0140
shift   FF      +7.3281     +0.0038
======  ======  ==========  ==========

The static IR drop is 1.08% (7.57 mV) on VDD and 1.49% (10.5 mV) on VSS,
against 3%. The workload's power at 714 ps is 111.7 mW at the typical
corner: 20.8 mW in the clock tree, 29.7 mW in the registers, 12.5 mW in
combinational cells and 48.6 mW in the SRAMs, which are estimates. Coverage
is 99.6% of lines (3,011 of 3,024) and 99.0% of branches (1,192 of 1,204).
The mutation check (run ``mutants-8`` in ``runs/mutants.rst``) caught 27 of
30 over all modules and 18 of 20 in control logic. DRC ran the flow's deck
on a draw of 111 of the die's 551 windows, with no rule beyond the stock
list (73,548 markers in 14 rules that stock blocks break too are not
judged), so windows of the die stay unchecked. The equivalence of the
routed netlist to the RTL rests on 20,000 random cycles for 34 of 86,259
compare points (registers of the finalist lane's projection), as the
command notes. The clocks group measured a core_clk skew of 28.2 ps and
port registers within 8.8 ps of their mean.

The project's own checks then ran: the scan shift simulation (32 of 32
chains, 27,710 flops), the four-state reset check on the RTL and the routed
netlist, the clock check at SS, TT and FF (core_clk insertion 276.0, 211.9
and 178.8 ps, skew 37.8, 32.0 and 29.0 ps, port spread 7.8, 9.0 and 10.0
ps), the approved cells (SLVT 14.9% of the routed logic cells) and the
floorplan, and the workload at two to six lanes (53,195 cycles at two lanes, met; three to six missed and listed). All passed (``own checks: all passed``, exit 0).

Run full-8
----------

Run full-8 is the sign-off of main with the neighbour-loop change. ``make
signoff THREADS=8 SIGNOFF_JOBS=4`` ran from a clean checkout of commit
``707d576`` (the RTL of ``4f79bd6``, with records and documents only after
it) in a folder beside the locked limits. It rebuilt the layout as run
``final-10`` in about 10 minutes, synthesis included, with the
figures of run ``loop-1`` to the last digit (route ECO: 29 cells to SLVT,
setup -1.5 to +3.1 ps, hold +8.0 ps, fabric_clk setup +258.1 ps, 3,620
overflowed tracks after the
first global route and 1,840 before detailed routing), started the whole
run at 15:44 and ended at 18:35 with **SIGNOFF OPEN**::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 135 s
    PASS  placement    4 of 4 items passed, 169 s
    PASS  structure    7 of 7 items passed, 173 s
    PASS  bench        16 of 16 items passed, 561 s
    PASS  crossings    7 of 7 items passed, 633 s
    PASS  grid         7 of 7 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 1200 s
    PASS  equiv        6 of 6 items passed, 1680 s
    PASS  lvs          7 of 7 items passed, 1818 s
    PASS  power        4 of 4 items passed, 3883 s
    PASS  electrical   13 of 13 items passed, 3918 s
    PASS  parasitics   3 of 3 items passed, 3930 s
    PASS  slack        36 of 36 items passed, 3944 s
    PASS  corners      11 of 11 items passed, 3945 s
    PASS  macros       15 of 15 items passed, 4308 s
    PASS  ir           2 of 2 items passed, 4686 s
    PASS  rtl          7 of 7 items passed, 6620 s
    PASS  routing      6 of 6 items passed, 7578 s
    PASS  exceptions   3 of 3 items passed, 8006 s
    PASS  constrained  19 of 19 items passed, 8008 s
    PASS  clocks       16 of 16 items passed, 8008 s
    PASS  sdc          21 of 21 items passed, 8010 s
    PASS  gatesim      24 of 24 items passed, 9010 s
    PASS  drc          3 of 3 items passed, 9874 s
    PASS  mutants      2 of 2 items passed, 10252 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the limits' goal on the neighbour loop, 21 cycles against
10 in the bench run ``neighbour_loop``, which ``signoff/pending`` lists with
its three attempts. It wrote ``runs/signoff.csv`` (``bench_ctu_cycles``
100,126, ``bench_neighbour_loop`` 21, ``synth_cells`` 126,103, setup
+9.9 ps, hold +8.7 ps, 112.7 mW).

Worst slack in the command's timing reports (ns), with its extracted
parasitics and 5% derates; paths through the SRAMs rest on their typical
views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0099     +0.0229
func    TT      +0.1304     +0.0141
func    FF      +0.1823     +0.0087
shift   SS      +7.2005     +0.0229
shift   TT      +7.2834     +0.0141
shift   FF      +7.3300     +0.0087
======  ======  ==========  ==========

The worst setup path at SS now runs inside the reference builder's chroma DC
sum (``u_neighbour.u_gather.u_chroma_dc``, ``cr_second_fill`` to
``cr_total[14]``), and the worst hold (+8.7 ps at FF) between two registers
of the search lane on the scan path. Against run full-7 the setup slack at
SS is about the same (+9.5 ps there), the setup slack at TT and FF is 25
and 20 ps smaller, and the hold slack at FF is 7.4 ps larger; the worst
hold path of full-7 ran into an SRAM, that of full-8 between registers.

The static IR drop is 1.01% (7.06 mV) on VDD and 1.52% (10.6 mV) on VSS,
against 3%. The workload's power at 714 ps is 112.7 mW at the typical
corner: 20.0 mW in the clock tree, 30.5 mW in the registers, 13.5 mW in
combinational cells and 48.6 mW in the SRAMs, which are estimates. Coverage
is 99.4% of lines (3,008 of 3,025) and 98.8% of branches (1,195 of 1,209).
The mutation check (run ``mutants-7`` in ``runs/mutants.rst``) caught 28 of
30 over all modules and 18 of 20 in control logic. DRC ran the flow's deck
on a draw of 111 of the die's 551 windows, with no rule beyond the stock
list (73,585 markers in 14 rules that stock blocks break too are not
judged), so windows of the die stay unchecked. The equivalence of the
routed netlist to the RTL rests on 20,000 random cycles for 36 of 86,256
compare points (registers of the finalist lane's projection), as the
command notes; it was the same for 36 points in full-7.

The project's own checks then passed (``own checks: all passed``, exit 0):
the scan shift simulation of 32 chains (27,710 flops, 589 to 875 a chain),
the four-state reset check on the RTL and the routed netlist, the clock
check, the approved cells (SLVT 18.8% synthesized, 11.5% placed, 13.9%
routed, no fault in four netlists and databases) and the floorplan, whose
utilisation stays open and listed (67.2% routed). The clock check on the
routed database:

==================================  ======  ======  ======
core_clk, ps                        SS      TT      FF
==================================  ======  ======  ======
insertion delay                     274.7   207.4   173.5
skew                                30.2    25.3    24.5
spread of the port registers        12.3    10.1    8.9
==================================  ======  ======  ======

From the same checkout, ``make picture-final views check-views`` then drew
``runs/layout_final10.png`` and built the hand-off views of final-10 (LEF,
Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of both modes at
each corner, GDS, database, scan chains, approved cells); their check
passed (``check_views: all views pass``). Its failing case was not run on
them. These views are not released; release 1.0 keeps those of final-9.

Run full-7
----------

Run full-7 is the sign-off of release 1.0. ``make signoff THREADS=8
SIGNOFF_JOBS=4`` ran from a clean checkout of commit ``62b25d4`` (the code
of ``7c2c402``, with records and documents only after it) in a folder beside
the locked limits. It rebuilt the layout as run ``final-9`` in 12 minutes,
with the figures of ``final-8`` to the last digit (route ECO: 40 cells to
SLVT, setup -0.6 to +5.6 ps, hold +3.6 ps, 1,887 overflowed tracks before
detailed routing), and started the whole run at 09:28. For its first 90
minutes the attempts on the neighbour loop ran their benches, a layout and
CI beside it, so it ended only at 12:29, with **SIGNOFF OPEN**::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 143 s
    PASS  placement    4 of 4 items passed, 149 s
    PASS  structure    7 of 7 items passed, 167 s
    PASS  grid         7 of 7 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  crossings    7 of 7 items passed, 1169 s
    PASS  lvs          7 of 7 items passed, 1199 s
    PASS  equiv        6 of 6 items passed, 1656 s
    PASS  macros       15 of 15 items passed, 1768 s
    PASS  electrical   13 of 13 items passed, 3273 s
    PASS  parasitics   3 of 3 items passed, 3297 s
    PASS  slack        36 of 36 items passed, 3310 s
    PASS  corners      11 of 11 items passed, 3313 s
    PASS  bench        16 of 16 items passed, 4155 s
    PASS  rtl          7 of 7 items passed, 4940 s
    PASS  power        4 of 4 items passed, 5071 s
    PASS  ir           2 of 2 items passed, 6112 s
    PASS  exceptions   3 of 3 items passed, 7955 s
    PASS  constrained  19 of 19 items passed, 7958 s
    PASS  clocks       16 of 16 items passed, 7958 s
    PASS  sdc          21 of 21 items passed, 7959 s
    PASS  routing      6 of 6 items passed, 9297 s
    PASS  gatesim      24 of 24 items passed, 9802 s
    PASS  drc          3 of 3 items passed, 10427 s
    PASS  mutants      2 of 2 items passed, 10845 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals that of full-6,
so the file is unchanged, and the slack table of full-6 holds for it too
(func SS setup +9.5 ps, hold +1.3 ps at FF). The project's own checks then
passed (``own checks: all passed``, exit 0): the scan shift simulation of
32 chains, the four-state reset check on RTL and netlist, the clock check
(core_clk at SS: insertion 271.2 ps, skew 29.5 ps, port spread 10.0 ps),
the approved cells and the floorplan, whose utilisation stays open and
listed. The release run that followed it is in the release record.

Run full-6
----------

Run full-6 started at 05:53 on the layout of run ``final-8``, rebuilt by
``make signoff THREADS=8 SIGNOFF_JOBS=4`` from a clean checkout of commit
``7c2c402`` (the RTL of full-5 with the route ECO), on four jobs, with CI
running beside it for its first 50 minutes. It ended at 08:24 with
**SIGNOFF OPEN**: every check passed but the limits' goal on the neighbour
loop, which ``signoff/pending`` lists (26 cycles against 10). It wrote
``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 103 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  placement    4 of 4 items passed, 207 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 529 s
    PASS  crossings    7 of 7 items passed, 635 s
    PASS  lvs          7 of 7 items passed, 1146 s
    PASS  bench        16 of 16 items passed, 1673 s
    PASS  coverage     3 of 3 items passed, 1842 s
    PASS  electrical   13 of 13 items passed, 2200 s
    PASS  parasitics   3 of 3 items passed, 2212 s
    PASS  slack        36 of 36 items passed, 2223 s
    PASS  corners      11 of 11 items passed, 2224 s
    PASS  macros       15 of 15 items passed, 2825 s
    PASS  rtl          7 of 7 items passed, 5377 s
    PASS  exceptions   3 of 3 items passed, 5546 s
    PASS  constrained  19 of 19 items passed, 5548 s
    PASS  clocks       16 of 16 items passed, 5549 s
    PASS  sdc          21 of 21 items passed, 5550 s
    PASS  power        4 of 4 items passed, 5639 s
    PASS  ir           2 of 2 items passed, 6075 s
    PASS  routing      6 of 6 items passed, 6253 s
    PASS  gatesim      24 of 24 items passed, 7161 s
    PASS  drc          3 of 3 items passed, 8758 s
    PASS  mutants      2 of 2 items passed, 9042 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lampanga_imd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in the command's timing reports (ns), with its extracted
parasitics and 5% derates; paths through the SRAMs rest on their typical
views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0095     +0.0200
func    TT      +0.1554     +0.0104
func    FF      +0.2023     +0.0013
shift   SS      +7.1539     +0.0200
shift   TT      +7.2640     +0.0104
shift   FF      +7.3242     +0.0013
======  ======  ==========  ==========

DRC ran the flow's deck on a draw of 111 of the die's 551 windows, with no
rule beyond the stock list (75,693 markers in 15 rules that stock blocks
break too are not judged), so windows of the die stay unchecked. The
mutation check caught 28 of 30 over all modules and 18 of 20 in control
logic, with the survivors of mutants-6. The workload's power at 714 ps is
110.9 mW at the typical corner: 20.3 mW in the clock tree, 29.4 mW in the
registers, 12.5 mW in combinational cells and 48.6 mW in the SRAMs, which
are estimates.

The worst hold (+1.3 ps at FF) runs from a register of the reference
builder into an SRAM (``u_neighbour.chroma_above2``), so it rests on the
SRAM's typical view. The static IR drop is 1.07% (7.5 mV) on VDD and 1.43%
(10.0 mV) on VSS, against 3%.

The project's own checks (``make check-own``) ran on final-7 from its clean
checkout: scan shift through all 32 chains (27,682 flops), the four-state
reset check on the RTL and the routed netlist, the clock check at SS, TT and
FF (core_clk insertion 271.2 ps, skew 29.5 ps and port spread 10.0 ps at SS)
and the approved cells all passed. Final-8 differs from final-7 only in the
flavour of 40 logic cells. On final-8 the approved cells and SLVT share
(15.1% routed) and the hand-off views (all pass, and the LEF without a pin
fails) passed, and ``make signoff`` then ran the own checks on final-8:
all passed (clock check at SS 271.2 ps insertion, 29.5 ps skew, 10.0 ps
port spread), and ``make signoff`` ended with exit status 0. The floorplan check reports utilisation as open (67.0%
routed), as ``signoff/pending`` lists it.

Run full-5
----------

Run full-5 started at 04:27 on the layout of run ``final-7``, rebuilt by
``make signoff`` from a clean checkout of commit ``4a2c35c`` (PDPC in both
lanes, the gather masks, the two-row finalist lane), on four jobs while CI
ran beside it. It failed setup by 0.3 ps on one endpoint::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  placement    4 of 4 items passed, 149 s
    PASS  grid         7 of 7 items passed, 202 s
    PASS  crossings    7 of 7 items passed, 466 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  lvs          7 of 7 items passed, 1113 s
    PASS  coverage     3 of 3 items passed, 2527 s
    PASS  bench        16 of 16 items passed, 3045 s
    PASS  electrical   13 of 13 items passed, 3830 s
    PASS  parasitics   3 of 3 items passed, 3840 s
    FAIL  slack        35 of 36 items passed, 3852 s
            fail setup/func/SS: -0.000284 ns (at least 0), u_search.g_lane[0].u_lane.g_row[2].u_filter.sum_late[2][0]$_DFF_P_/QN
            to u_search.g_lane[0].u_lane.u_pdpc.top_late[2][2][9]$_DFF_P_/D; 1 of 59423 endpoints miss, by 0.000284 ns in all
    PASS  corners      11 of 11 items passed, 3853 s
    PASS  power        4 of 4 items passed, 4084 s
    PASS  macros       15 of 15 items passed, 4854 s
    PASS  ir           2 of 2 items passed, 4978 s

The failing path runs from the round and clip stage of the search lane's
row filter into the PDPC combine, the path that the flow's own report also
gave as its worst (-0.6 ps). The run was stopped at 05:51, after the IR
check (VDD 1.07%, VSS 1.43%), to free the memory for the run on the mended
layout. Gate-level simulation, routing, exceptions, constraints, clocks,
SDC, RTL, DRC and mutation checks were not reached on this layout.

The fix is the route ECO (``flow/route_eco.tcl``, run by the flow after
detailed routing): it times the routed wires by the extraction rules and
swaps to SLVT the logic cells of every path within 5 ps of missing setup.
Each flavour of an ASAP7 cell has the same outline and pins, so the routes
stand. On a copy of final-7's database it swapped 40 cells on 9 paths and
took the flow's setup from -0.6 to +5.6 ps, hold staying at +3.6 ps, with no
router violation (run ``eco-1``). The layout of run ``final-8`` is the same
flow from a clean checkout of commit ``7c2c402``, with the ECO in it.

Run full-4
----------

Run full-4 started at 21:52 on the layout of run ``final-5`` (commit
``c747b74``: the new grid, with the stacks to the SRAMs' supply pins four cut
columns wide), with the configuration, bench and pending list of commit
``ebe010f``. It ended at 23:09 with **SIGNOFF PASS** and wrote
``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 82 s
            note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    PASS  size         2 of 2 items passed, 135 s
    PASS  placement    4 of 4 items passed, 140 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  crossings    7 of 7 items passed, 432 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  lvs          7 of 7 items passed, 1001 s
    PASS  electrical   13 of 13 items passed, 1342 s
    PASS  parasitics   3 of 3 items passed, 1348 s
    PASS  slack        36 of 36 items passed, 1358 s
    PASS  corners      11 of 11 items passed, 1358 s
    PASS  power        4 of 4 items passed, 2878 s
    PASS  macros       15 of 15 items passed, 2878 s
    PASS  gatesim      24 of 24 items passed, 3190 s
    PASS  ir           2 of 2 items passed, 3451 s
            pass drop/VDD: 1.1651 % (at most 3), 8.16 mV at clkbuf_leaf_20_core_clk (19.224, 28.35)
            pass drop/VSS: 1.4251 % (at most 3), 9.98 mV at clkbuf_leaf_331_core_clk (10.26, 166.86)
    PASS  routing      6 of 6 items passed, 3762 s
    PASS  exceptions   3 of 3 items passed, 3859 s
    PASS  constrained  19 of 19 items passed, 3862 s
    PASS  clocks       16 of 16 items passed, 3863 s
    PASS  sdc          21 of 21 items passed, 3864 s
    PASS  rtl          7 of 7 items passed, 4035 s
    PASS  drc          3 of 3 items passed, 4151 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 71839 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4396 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS lampanga_imd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage reached 99.584% of lines (2,634 of 2,645) and 98.975% of branches
(1,062 of 1,073). LVS found no open in 133,467 nets, no short, and every one
of the 748 ports labelled; ASAP7 has no device deck, so the command traced the
metal and vias to every pin and held each cell's layout to its library's.

DRC ran the flow's deck on a draw of 111 of the die's 551 windows of 10 um.
Two more draws on the same GDS (``--only drc --seed 2`` and ``--seed 3``, each
with its own ``--out``) passed as well, in 2,408 s and 2,714 s on four jobs
beside the whole run, with no rule beyond the stock list. The draws overlap,
so the three together still leave windows of the die unchecked.

Worst slack in the command's timing reports (ns), with its extracted
parasitics and 5% derates; paths through the SRAMs rest on their typical
views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0103     +0.0188
func    TT      +0.1721     +0.0118
func    FF      +0.2114     +0.0076
shift   SS      +7.2149     +0.0188
shift   TT      +7.3004     +0.0118
shift   FF      +7.3448     +0.0076
======  ======  ==========  ==========

The workload's power at 714 ps is 104.5 mW at the typical corner: 37.9 mW
internal, 19.0 mW switching and 2.6 mW leakage in the cells, and 48.7 mW in
the SRAMs, of which 45 mW are the 1.5 mW a macro that the specification adds
to their Liberty figures. The SRAM figures are estimates.

Not judged by the command, and covered by the project's own checks on the
same layout (``make check-own``, ``make equivalence``, ``make check-views``):
scan shift through all 32 chains, the four-state reset check, the clock
tree's insertion delay, skew and port spread, the approved cells and SLVT
share, the floorplan, the routed netlist's equivalence with the RTL, and the
hand-off views. All passed; the figures are in the README's table.


Run full-3
----------

Run full-3 started at 20:26 on the layout of run ``final-4`` (commit
``5295da1``, the new power grid), with the configuration and pending list of
commit ``010e05d``, and ended at 21:46 with **SIGNOFF OPEN** (26 passed; open:
mutants, drc). It wrote the ``runs/signoff.csv`` of that commit.

::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  crossings    7 of 7 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 735 s
    PASS  electrical   13 of 13 items passed, 820 s
    PASS  slack        36 of 36 items passed, 857 s
    PASS  lvs          7 of 7 items passed, 993 s
    PASS  power        4 of 4 items passed, 2843 s
    PASS  ir           2 of 2 items passed, 3384 s
            note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 45 points
    PASS  clocks       16 of 16 items passed, 3489 s
    PASS  routing      6 of 6 items passed, 3798 s
    PASS  gatesim      24 of 24 items passed, 3820 s
    OPEN  drc          3 of 4 items passed, 4102 s
            fail rule/M7.W.2: 223 of 'Max. horizontal width of M7 : 640nm' at (273.49, 59.90) in lampanga_imd,
            (273.49, 60.67) in lampanga_imd, (273.49, 61.44) in lampanga_imd and 220 more; stock blocks have none
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 77156 markers lie in 15 rules that stock blocks break too, and are not judged
    OPEN  mutants      1 of 2 items passed, 4308 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 4757 s
    SIGNOFF OPEN lampanga_imd (not signed off): 26 passed; open: mutants, drc

The other groups (lock, design, size, placement, structure, grid,
parasitics, corners, macros, exceptions, constrained, sdc, goals) passed.

The verdict is not a fair one. The DRC item was open only because the
pending list then carried a ``tool:`` row for every DRC rule. That row came
from reading the window reports of the unfinished run full-2, whose markers
beyond the stock list lay on the windows' clip edges. Run full-3 shows that
the command leaves such markers out by itself (none of those classes was
counted), so the row was wrong, and the M7.W.2 markers it covered are real:
one checked again in a window of 8 um centred on it, with the same deck, came
back. They stand where the stacks from the 1.6 um M8 straps reach the SRAMs'
M4 supply pins, with 14 cut columns and M7 pads as wide as the strap. Commit
``c747b74`` limits those stacks to four columns (M7 pads of 374 nm), and
commit ``11feff5`` takes the row out. The mutants item was open on its own
row, at 25 of 30. The bench's new ``narrow`` case catches a 26th (run
mutants-5, ``mutants.rst``), and the row is gone too.

The IR drop passed with the new grid (``power_grid.rst``): 1.05% (7.4 mV)
on VDD and 1.32% (9.3 mV) on VSS, against 3%, with 103.4 mW of which
48.7 mW are the SRAMs at their Liberty figure plus 1.5 mW each.

Worst slack in the command's timing reports (ns), with its extracted
parasitics and 5% derates; paths through the SRAMs rest on their typical
views and are estimates:

======  ======  ==========  ==========
mode    corner  setup       hold
======  ======  ==========  ==========
func    SS      +0.0124     +0.0167
func    TT      +0.1602     +0.0119
func    FF      +0.2019     +0.0069
shift   SS      +7.1859     +0.0167
shift   TT      +7.2846     +0.0119
shift   FF      +7.3388     +0.0069
======  ======  ==========  ==========

Run full-2
----------

Run full-2 (layout of run ``final-3``, commit ``7b77ef8``, on four jobs) had
not ended when its session closed, so it gave no verdict. Of its groups, IR
drop failed far over its limit, 34.305% on VDD (240 mV at the first original
SRAM) and 62.283% on VSS (436 mV at the die's north-west corner): the
vertical M9 straps had no mesh between them, so only the straps under a bump
were fed. That led to the new grid of ``power_grid.rst``. Its timing,
power and the other finished groups passed as in full-3. Its DRC had done 45
of 111 windows, and the markers read from their reports were the clip-edge
markers described above, which the command would not have counted.
