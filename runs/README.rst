Runs
====

Each run that decided something has a record beside this table. Stage is the
last stage the run reached; WNS and TNS are setup figures of ``core_clk`` at
the slow corner (``fabric_clk`` in brackets), from the flow's report of that
stage. Hold, overflow (the global router's overflowed tracks) and DRC (the detailed
router's violations) are judged from the clock tree and routing on, hold
being the worst of both clocks. Cell area is the flow's design area.

===========  ==========================  =====================================  ==============  ========  =========  ========  ========  ==========  ====================
run          commit or tree              stage reached                          WNS (ps)        TNS (ns)  hold (ps)  overflow  DRC       cell area   record
===========  ==========================  =====================================  ==============  ========  =========  ========  ========  ==========  ====================
cycle-model  5d3dc12                     model: 50,246 cycles a CTU at 2 lanes                                                                       ``cycle_model.rst``
lanes-2      ee08a36                     synthesis: 156,121 cells                                                                                    ``lanes.rst``
lanes-3      ee08a36                     synthesis: 184,769 cells                                                                                    ``lanes.rst``
place-1      59548b8                     placement                              -426.5 (+356)   -897                                                 ``place_timing.rst``
before       RTL of 10:57, old settings  placement                              -332.1 (+243)   -354                                                 ``place_timing.rst``
after        RTL of 10:57, new settings  placement                              -11.2 (+336)    -0.015                                               ``place_timing.rst``
mutants-2    ac3418c                     sources: 28 of 30, 17 of 20 caught                                                                          ``mutants.rst``
cts-1        59c6df5                     clock tree, 433.0 to 453.8 ps          -42.3                                                                ``first_pass.rst``
cts-2        2f5d2ee                     clock tree, 259.7 to 286.0 ps          +12.0           0         0.4                                        ``first_pass.rst``
route-1      2f5d2ee                     global route, stopped (DRT-0073)                                                                            ``first_pass.rst``
route-2      991595f                     GDS                                    +5.0 (+268.8)   0         8.0        499       0         34,335 um2  ``first_pass.rst``
trial1       991595f                     whole sign-off, stopped                                                                                     ``first_pass.rst``
f2           RTL of 14:19, padding 2     GDS                                    +7.7 (+268.2)   0         6.5        154       0         32,366 um2  ``first_pass.rst``
f3           as f2, density 0.55         detailed route                                                              154       0                     ``first_pass.rst``
f4           as f2, 10.8 um channel      detailed route                                                              358       0                     ``first_pass.rst``
f5           a165c02 (freeze)            GDS                                    +7.7 (+268.2)   0         6.5        154       0         32,366 um2  ``first_pass.rst``
final-2      0aea898                     detailed route, stopped                                                     372       17 to 25              ``first_pass.rst``
final-1      ed0ae95                     GDS                                    +12.9 (+266.2)  0         8.3        504       0         32,702 um2  ``first_pass.rst``
full-1       ed0ae95, layout final-1     whole sign-off, stopped                                                                                     ``first_pass.rst``
final-3      7b77ef8                     GDS                                    +8.2 (+241.7)   0         0.5        2551      0         32,382 um2  ``first_pass.rst``
full-2       7b77ef8, layout final-3     whole sign-off                                                                                              ``signoff.rst``
final-4      5295da1                     GDS                                    +7.1 (+269.1)   0         5.3        2453      0         32,391 um2  ``power_grid.rst``
full-3       010e05d, layout final-4     whole sign-off: OPEN                                                                                        ``signoff.rst``
mutants-5    010e05d, new narrow case    sources: 26 of 30, 18 of 20 caught                                                                          ``mutants.rst``
final-5      c747b74                     GDS                                    +5.9 (+293.7)   0         8.3        2596      0         32,414 um2  ``signoff.rst``
full-4       ebe010f, layout final-5     whole sign-off: SIGNOFF PASS                                                                                ``signoff.rst``
drc-seed2    ebe010f, layout final-5     sign-off DRC, second draw: pass                                                                             ``signoff.rst``
drc-seed3    ebe010f, layout final-5     sign-off DRC, third draw: pass                                                                              ``signoff.rst``
ovf-1        3d7265c, target 0.85        GDS                                    +4.8 (+272.5)   0         6.7        292       0         32,355 um2  ``overflow.rst``
ovf-2        as ovf-1, placer seed 2     GDS                                    +10.5 (+213.3)  0         2.8        277       0         32,901 um2  ``overflow.rst``
ovf-3        2d53282, stacks halved      global route                                                                258                             ``overflow.rst``
ovf-4        2d53282, density regions    global route                                                                2,929                           ``overflow.rst``
ovf-5        2d53282, clock from M2      global route                                                                233                             ``overflow.rst``
pdpc-1       3b04f1d                     synthesis: 134,221 cells                                                                                    ``pdpc.rst``
area-1       4165ae2                     synthesis: 109,094 cells                                                                                    ``area.rst``
narrow-1     60c79c1                     synthesis: 125,889 cells                                                                                    ``narrow.rst``
pad-1        15fd0d5, one site padding   GDS                                    +4.0 (+305.9)   0         7.0        1,877     0         36,217 um2  ``signoff.rst``
trial-1      15fd0d5, layout pad-1       whole sign-off, stopped after LVS                                                                           ``signoff.rst``
final-6      7b1b8a1                     GDS                                    +7.1 (+301.1)   0         7.2        2,889     0         35,956 um2  ``signoff.rst``
final-7      4a2c35c, clean checkout     GDS                                    -0.6 (+229.2)   -0.001    3.6        1,887     0         34,676 um2  ``signoff.rst``
full-5       4a2c35c, layout final-7     whole sign-off, stopped after IR                                                                            ``signoff.rst``
eco-1        8a34f6b on final-7          GDS (route ECO on a copy)              +5.6 (+229.2)   0         3.6        1,887     0         34,676 um2  ``signoff.rst``
final-8      7c2c402, clean checkout     GDS                                    +5.6 (+229.2)   0         3.6        1,887     0         34,676 um2  ``signoff.rst``
full-6       7c2c402, layout final-8     whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
final-9      62b25d4, clean checkout     GDS                                    +5.6 (+229.2)   0         3.6        1,887     0         34,676 um2  ``signoff.rst``
full-7       62b25d4, layout final-9     whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
release-1    62b25d4, layout final-9     release run: FAIL (loop goal)                                                                               ``release.rst``
loop-a       c954c41, early recon_done   bench: neighbour loop 25                                                                                    ``neighbour_loop_early_gather.rst``
loop-b       5700dfc, gather bound       bench: neighbour loop 26                                                                                    ``neighbour_loop_forward.rst``
loop-c       10c8139, slot lead 4        bench: neighbour loop 22                                                                                    ``neighbour_loop_early_issue.rst``
loop-1       4f79bd6, loop-a+b+c         GDS, bench: neighbour loop 21          +3.1 (+258.1)   0         8.0        1,840     0         34,763 um2  ``neighbour_loop.rst``
final-10     707d576, clean checkout     GDS                                    +3.1 (+258.1)   0         8.0        1,840     0         34,763 um2  ``signoff.rst``
full-8       707d576, layout final-10    whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
mutants-7    707d576, in full-8          sources: 28 of 30, 18 of 20 caught                                                                          ``mutants.rst``
assert-1     2e3805a, loop run fails     bench FAIL, coverage and mutants stop                                                                       ``neighbour_loop.rst``
final-11     RTL of 625b790 (tree)       GDS                                    +5.0 (+261.8)   0         4.2        1,396     0         34,422 um2  ``resets_and_lanes.rst``
lanes-1      d46d427, 2 to 6 lanes       bench: ctu_cycles 53,195 to 28,534                                                                          ``resets_and_lanes.rst``
final-12     10c29fa, clean checkout     GDS                                    +5.0 (+261.8)   0         4.2        1,396     0         34,422 um2  ``signoff.rst``
full-9       10c29fa, layout final-12    whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
mutants-8    10c29fa, in full-9          sources: 27 of 30, 18 of 20 caught                                                                          ``mutants.rst``
rounds-1     5a75824, 2 to 6 lanes       bench: ctu_cycles 53,340 to 28,265                                                                          ``rounds.rst``
rounds-2     7208ec4, 2 to 6 lanes       bench: ctu_cycles 50,783 to 24,365                                                                          ``rounds.rst``
rounds-3     70c223a, 2 to 6 lanes       bench: 80 runs pass, 50,783 to 24,365                                                                       ``rounds.rst``
final-13     caf39b6, clean checkout     GDS                                    +5.0 (+261.8)   0         4.2        1,396     0         34,422 um2  ``signoff.rst``
full-10      caf39b6, layout final-13    whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
mutants-9    caf39b6, in full-10         sources: 27 of 30, 18 of 20 caught                                                                          ``mutants.rst``
param-1      a2455c9 + ea5258a check     bench: parameter build differs                                                                              ``lanes_parameter.rst``
param-2      ea5258a, 2 to 6 lanes       bench: 80 runs pass, figures equal                                                                          ``lanes_parameter.rst``
final-14     21afa9c, clean checkout     GDS                                    +5.0 (+261.8)   0         4.2        1,396     0         34,422 um2  ``signoff.rst``
full-11      21afa9c, layout final-14    whole sign-off: OPEN (loop goal)                                                                            ``signoff.rst``
mutants-10   21afa9c, in full-11         sources: 27 of 30, 18 of 20 caught                                                                          ``mutants.rst``
===========  ==========================  =====================================  ==============  ========  =========  ========  ========  ==========  ====================
