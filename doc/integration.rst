Lampanga-IMD integration notes
==============================

``lampanga_imd`` is delivered as one hard block of 283.500 x 189.000 um with
30 SRAMs inside. It has two clocks, ``core_clk`` at 714 ps and
``fabric_clk`` at 1,000 ps, and an active-low reset for each. The stream from
the fetch side enters on the west edge, the predictions and reconstructed
tiles pass on the east edge, the ranked modes leave on the south edge, and
the clock, reset and scan pins of the core stand on the north edge. The ports
and their protocols are in the interface document, and the clocks, resets and
floorplan in the specification.

This page tells you what the top level of the encoder core must provide
around the block, and how the hand-off views were made. Figures come from
two runs of release 1.0 (commit ``62b25d4``): ``final-9`` is the routed
layout that the views were written from, and ``full-7`` is the whole
sign-off run on that layout. Each table names its run, so you can update it
from the next run without touching the text.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/views`` (the make variable
``VIEWS_OUT``) from the routed layout, and runs the layout first if it is out
of date.

==================================  ================================================================
file                                contents
==================================  ================================================================
``lampanga_imd.gds``                layout with filler and decap cells, the SRAM cells left empty
``lampanga_imd.def``                routed layout
``lampanga_imd.odb``                routed database of the router
``lampanga_imd.v``                  routed netlist, without fill and tap cells
``lampanga_imd_ss.spef``            extracted parasitics for the slow corner
``lampanga_imd_tt.spef``            the same for the typical corner
``lampanga_imd_ff.spef``            the same for the fast corner
``lampanga_imd.lef``                abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9,
                                    obstructions on M1 to M9
``lampanga_imd_ss.lib``             timing model in functional mode, slow corner
``lampanga_imd_tt.lib``             the same at the typical corner
``lampanga_imd_ff.lib``             the same at the fast corner
``lampanga_imd_scan_chains.txt``    every scan chain's flops in shift order
``constraints/MODE_CORNER.sdc``     stand-alone constraints of ``func`` and ``shift`` at ``ss``,
                                    ``tt`` and ``ff``
``cells/approved.txt``              approved-cell list, with ``dont_use.txt`` and ``cells.tsv``
``cells/approved_cells.rst``        the list's rules and counts, and the check of every netlist and
                                    layout of the flow
==================================  ================================================================

The GDS holds the block's own layout only. Neither the kit's
``fakeram7_256x32`` and ``fakeram7_128x64`` nor the project's two-clock
``sram2clk_128x64`` has layout, so you must merge the SRAMs' layout at the
top, or keep them as black boxes as the block's own LVS and DRC did.

Pins
----

Every signal pin lies on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. The positions are measured from the
die's lower left corner along the edge. ``make check-views`` prints this map
from the DEF.

=====  =====  =====  ================  ===================================================================
edge   layer  pins   span (um)         ports
=====  =====  =====  ================  ===================================================================
west   M4     167    0.8 to 186.5      ``fabric_clk``, ``fabric_rst_n``, ``s_axis_*``
east   M4     394    0.8 to 188.2      ``pred_*``, ``recon_*``
south  M5     117    121.8 to 159.1    ``rank_*``
north  M5     68     2.7 to 274.6      ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``,
                                       ``scan_in[31:0]``, ``scan_out[31:0]``
=====  =====  =====  ================  ===================================================================

Layout of run ``final-9``. The LEF gives the exact shapes.

Clocks
------

Drive ``core_clk`` into the north centre of the block and ``fabric_clk``
into the west edge. The two clocks are asynchronous. Every port is timed
against one of them only, and the block crosses between them only through
its own synchronisers, so you declare the two clocks asynchronous at the top.

The port budgets count from the mean arrival of each clock at the block's
registers. Balance the top's tree so that this mean arrival lines up with the
registers of the fetch and reconstruction blocks. The timing models carry
the block's latency on each clock pin (``max_clock_tree_path``), which a
clock tree builder at the top can take as the pin's insertion delay.

==========  ======  ============  =========  ======  ===========  ==========
clock       corner  mean arrival  insertion  skew    port spread  model
==========  ======  ============  =========  ======  ===========  ==========
core_clk    SS      244.1 ps      271.2 ps   29.5    10.0         241.3 ps
core_clk    TT      186.1 ps      207.8 ps   27.6    7.7          193.1 ps
core_clk    FF      155.6 ps      174.9 ps   28.2    6.9          169.6 ps
fabric_clk  SS      138.6 ps      157.4 ps   16.8    1.9          145.5 ps
fabric_clk  TT      107.4 ps      122.7 ps   15.1    3.0          114.4 ps
fabric_clk  FF      91.2 ps       104.3 ps   14.6    3.9          98.2 ps
==========  ======  ============  =========  ======  ===========  ==========

The mean arrival is sign-off's, from run ``full-7`` on the layout of run
``final-9``. Insertion (the latest register), skew (the spread of the
registers' late arrivals) and port spread (the largest distance of a port
register from the mean) are the project's clock check (``make clock-check``)
on run ``final-9``, and the model column is the clock pin latency of the views
of run ``final-9``. The planned limits are 380 ps of insertion and 60 ps of
skew for ``core_clk`` at SS, and 25 ps of port spread at every corner.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the pins. Each is
sampled by three plain flip-flops in its own domain, because no flop with an
asynchronous reset is on the approved list, so the clock must run while the
reset is low. Hold a reset low for at least two cycles of its own clock. The
testbench applies 20 cycles at power-up and two cycles for a short reset.
A domain leaves reset once the released level has passed its three flops,
and you can release the two resets in either order.

You can reset either domain alone. The block then discards every CTU and
returns both original banks to the fabric side, and the CTU tag count goes
on, so that reconstructed tiles of a discarded CTU that arrive later are
accepted and dropped. You don't need to hold back ``recon_*`` traffic of a
discarded CTU, as long as it arrives before the core has started 64 CTUs
after it. A beat that waits on ``pred_*`` or ``rank_*`` when a fabric reset
reaches the core stays valid until it is taken. Apart from such a beat,
``pred_valid``, ``rank_valid`` and ``recon_ready`` are low while ``core_clk``
logic is in reset. Hold both pins low together for at least 4 core cycles
for a reset of both domains, and keep resets of one domain at least 4 core
cycles apart from a reset of the other.
``s_axis_tready`` falls at most 5 fabric cycles after ``fabric_rst_n`` falls
and at most 4 core cycles plus 4 fabric cycles after ``core_rst_n`` falls.
Beats accepted before it falls are discarded with the CTUs in the engine.
After a reset, send the picture-start beat once ``s_axis_tready`` has fallen
and risen again, since the ingest drops beats up to the next picture-start
configuration beat. A core reset alone shows at the stream port only as this
fall of ``s_axis_tready``, which full banks also cause, so the top must tell
the stream source to start its picture again.

Reset the reconstruction block with a reset of both domains: after such a
reset, no block of a CTU sent before it may be returned.

The constraints give each reset pin one period of its own clock from the pin
to the first synchroniser stage and no hold check. Constrain the top's reset
nets the same way.

Port timing
-----------

=======  ============  ===========================================
edge     ports         budget, input and output delay
=======  ============  ===========================================
west     ``s_axis_*``  500 ps of 1,000
east     ``pred_*``,   285 ps of 714
         ``recon_*``
south    ``rank_*``    350 ps of 714
north    scan          100 ps in ``func``, 2,500 ps of 10,000 in
                       ``shift``
=======  ============  ===========================================

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver on every input and a 10 fF load on every
output. Every data port has a register next to its pin. The minimum delay is
0 on every port.

The project's constraints place the budgets on the routed tree through the
sign-off procedures, which take the clock arrival at the register nearest the
mean. The stand-alone constraints of the hand-off hold the result as plain
numbers, so they read no file and you can use them on their own. Because the
reference register differs from corner to corner, there is one file for each
mode and corner. An input's maximum delay is the budget plus the reference's
late arrival, and its minimum delay is the early arrival. An output's maximum
delay is the budget less the early arrival, and its minimum delay is the
late arrival negated.

==========  ======  =============  ============
clock       corner  early arrival  late arrival
==========  ======  =============  ============
core_clk    SS      226.239 ps     266.279 ps
core_clk    TT      173.040 ps     200.749 ps
core_clk    FF      143.159 ps     168.044 ps
fabric_clk  SS      126.684 ps     151.123 ps
fabric_clk  TT      98.840 ps      116.115 ps
fabric_clk  FF      84.248 ps      98.003 ps
==========  ======  =============  ============

Reference arrivals of run ``final-9``, the same in both modes. With them the
east inputs of ``func_ss.sdc`` get 551.279 ps as maximum delay and 226.239 ps
as minimum delay, and the east outputs 58.761 ps and -266.279 ps.

Note that the numbers can't carry the pessimism removal between the reference
register's clock path and the registers' own, which the project's
constraints get. Timed with the stand-alone files, a port's required time is
therefore up to 23.1 ps tighter (``scan_out[15]`` at SS in run ``final-9``;
``make views`` prints the figure for each file).

Clock crossings and special ports
---------------------------------

The block has 124 crossings between ``core_clk`` and ``fabric_clk``, each
through a synchroniser and bounded inside the block by a maximum delay of one
period of the receiving clock. Sign-off checked them in run ``full-7``, on
the layout of run ``final-9``. They lie wholly inside the block, so the timing
models carry none of them, and the models leave out the constraints'
exceptions between the clocks. You only have to keep the two clocks
asynchronous at the top.

Every input has setup and hold arcs and every output a clock-to-output arc
in the timing models, except these ports:

==============================================  ============================================
ports                                           arcs, and what the top does
==============================================  ============================================
``core_clk``, ``fabric_clk``                    clock pins with the tree's latency
``scan_en``, ``scan_mode``                      none, held at 0 in functional mode by
                                                the top's test controller
``core_rst_n``, ``fabric_rst_n``                setup only; time them as in Resets
``rank_data[24:21]``, ``[56:53]``, ``[88:85]``  none, tied low in the netlist
``recon_data[29:0]``, ``[69:40]``,              none, not read by the block, so you can
``[109:80]``, ``recon_info[26:25]``,            leave them unconnected
``s_axis_tlast``
==============================================  ============================================

The hold arcs count from the block's clock pin, so they include the tree's
latency. In the SS model of run ``final-9`` an input of ``core_clk`` must be
held up to 177.2 ps after the clock edge at the pin, against 241.3 ps of
latency.

Scan
----

Scan is full, with 32 chains, and each chain is clocked by one clock:

=======  ==========  =================  ===========================
chain    clock       flops              ports
=======  ==========  =================  ===========================
0        fabric_clk  589                ``scan_in[0]``, ``scan_out[0]``
1 to 31  core_clk    873 (1), 874 (30)  ``scan_in[31:1]``, ``scan_out[31:1]``
=======  ==========  =================  ===========================

Chains of run ``final-9``. Hold ``scan_mode`` high in test and pulse
``scan_en`` high to shift, at 10 ns on both clocks. ``scan_en`` and
``scan_mode`` at 0 give functional operation. Every clock gate is open while
either is high. A chain inverts at every flop, so a bit leaves a chain of odd
length inverted. The chain file of the hand-off lists every flop from
``scan_in`` to ``scan_out``. The ``shift`` constraints time the shift only,
and no constraint of the hand-off times capture at speed.

Power feed
----------

The block's supply pins are its M9 straps. They run east-west, 1.6 um wide,
each supply every 5.4 um (34 ``VDD`` and 35 ``VSS`` straps in the LEF), over
M8 straps that run north-south. Feed the block through bumps on the M9
straps. Each supply has its bumps on a 50 um square grid of 16 um pads, and
only pads that lie wholly on the die count:

======  =================  =====  ====
supply  first bump centre  pitch  pads
======  =================  =====  ====
VDD     (12.5, 12.5) um    50 um  24
VSS     (37.5, 37.5) um    50 um  15
======  =================  =====  ====

The static IR drop was checked with the block fed only at these pads:

======  ====================  =========  ======
rail    drop                  limit      run
======  ====================  =========  ======
VDD     1.07% (7.5 mV)        3%         full-7
VSS     1.43% (10.0 mV)       3%         full-7
======  ====================  =========  ======

The 3% per rail is the share of the drop that the top leaves to the block.
The drop was computed at the power of the workload run at the typical
corner and 714 ps, with each SRAM taken at its Liberty power plus 1.5 mW:

=========================  ========  ======
part                       power     run
=========================  ========  ======
clock tree                 20.3 mW   full-7
registers                  29.4 mW   full-7
combinational cells        12.5 mW   full-7
SRAMs, estimate            48.6 mW   full-7
total                      110.9 mW  full-7
=========================  ========  ======

Throughput
----------

The block is released with one prediction lane (``LANES`` = 1). A CTU then
takes 100,334 cycles in steady state in the bench's workload run of run
``full-7``, against the goal of 106,016. At
1.4 GHz that is 13,953 CTUs a second:

=============================  ======  ==================  ====================
picture                        CTUs    one engine          eight engines
=============================  ======  ==================  ====================
3840 x 2160 (4K)               2,040   6.84 pictures/s     54.7 pictures/s
7680 x 4320 (8K)               8,160   1.71 pictures/s     13.7 pictures/s
=============================  ======  ==================  ====================

Every CTU counts at the full figure, including the partial CTUs of the
bottom row. One engine takes pictures up to 4,096 luma samples wide, so an
8K picture must reach the engines as tiles of at most that width.

On main the same run gives 100,126 cycles (run ``full-10``). If you build
the block with more lanes, set the top's parameter ``LANES`` or ``LANES`` in
``imd_pkg``, which gives its default. Either setting gives the same design,
and the workload gives these figures (runs ``rounds-3`` and ``param-2``).
Only the one-lane build has been laid out.

=====  ==========  ========  ==================
lanes  ctu_cycles  goal      4K, one engine
=====  ==========  ========  ==================
2      50,783      54,048    13.5 pictures/s
3      33,897      36,725    20.2 pictures/s
4      27,582      28,064    24.9 pictures/s
5      25,369      22,867    27.1 pictures/s
6      24,365      19,402    28.2 pictures/s
=====  ==========  ========  ==================

Five and six lanes miss the goal, which is an open item of the block.

Estimates
---------

These figures rest on views that are not sign-off quality:

* The kit's SRAM views are typical only, and serve every corner. Their delays
  are derated by 10% early and late, against 5% for the cells, and every path
  through them is an estimate.
* ``sram2clk_128x64`` is the project's own abstract (LEF, one typical
  Liberty view and a behavioural model) with the kit's 128x64 timing and no
  internal power.
* The SRAMs' power, and with it the IR drop, counts 1.5 mW for each SRAM on
  top of its Liberty figure.
* The kit's extraction rules (``rcx_patterns.rules``) hold a single model
  with no corner of its own, which is taken as typical. The three SPEF files
  are therefore the same extraction, and sign-off (run ``full-7``) timed every
  corner with it too. Wires are then optimistic for setup at SS and for hold
  at FF, so keep margin for wire variation at the top. The
  extraction of run ``final-9`` leaves out the 245 nets that have no wire,
  such as unused SRAM outputs, and the timing models report their drivers as
  unannotated.

Building and checking the views
-------------------------------

Each timing model is written by the router in a session of its own, with only
that corner's cell libraries and the SRAM views loaded, because a session
with several corners gave the fast model the slow clock-to-output. The
session reads the extracted parasitics, propagates the clocks through the
built tree and applies the functional constraints without their driving
cell, because the model would otherwise count the driver into every arc. The
arcs therefore start at the block's pins, and the constraints' derates are
included. The stand-alone constraints keep the driving cell and the load.

Each stand-alone constraint file is written in a session of one mode and
corner that reads the project's constraints on the routed layout. The
session also records the arrival at every input and the required time at
every output, without pessimism removal.

The SPEF of each corner is taken from the make variables ``VIEWS_SPEF_ss``,
``VIEWS_SPEF_tt`` and ``VIEWS_SPEF_ff``, which all name the layout's one
extraction. With rules that hold a model for each corner, you set them to the
separate extractions, and the timing models and constraints follow.

``make check-views`` reads the hand-off and fails on a missing or empty file,
a line that it can't parse or a missing item. It checks that

* the LEF's size equals the die area of the DEF, every signal port of the DEF
  is a pin of the LEF with the same direction and layer on the same edge, and
  ``VDD`` and ``VSS`` are pins on M9,
* the netlist has the DEF's ports, and every one of its instances is in the
  DEF with the same cell,
* the three SPEF files name the same nets, all of them nets of the DEF, and
  leave out only nets without a wire,
* the GDS has the block as its only top cell, every standard cell of the DEF
  has layout, only the SRAMs are empty, and filler cells are placed,
* each timing model has one pin for each port and the arcs described above,
  the ports in the table are tied or unread in the netlist as stated, and the
  fast model's clock-to-output is below the slow model's on every output,
* each stand-alone constraint file sources and reads nothing, every port
  delay is a number, and a session that reads only the hand-off's database,
  parasitics and that file finds every port time that the project's
  constraints gave, to 0.01 ps.

``make check-views-bad`` runs the same check on a copy of the LEF without the
``rank_valid`` pin, and passes only if the check fails on that pin.

``make cells-report VIEWS_RUN=final-9`` copies the approved-cell report of the
hand-off into ``runs/approved_cells.rst``.
