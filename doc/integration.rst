Lampanga-IMD integration notes
==============================

This page tells you what the top level of the encoder core must provide
around ``lampanga_imd``. The ports and their protocols are in the interface
document; the clocks, resets and floorplan are in the specification.

Clocks and resets
-----------------

Drive ``core_clk`` at 714 ps from the north centre of the block and
``fabric_clk`` at 1,000 ps from the west edge. The two clocks are asynchronous,
and the block crosses between them only through its own synchronisers. The
core tree's insertion delay is planned at 380 ps at most, with 60 ps of skew,
so that you can balance the block against the fetch and reconstruction
blocks. The routed layout of run ``final-3`` measures, from the pin with
extracted parasitics (``make clock-check``):

==========  ======  =========  =======  =====================
clock       corner  insertion  skew     port-register spread
==========  ======  =========  =======  =====================
core_clk    SS      262.4 ps   52.5 ps  8.8 ps
core_clk    TT      198.2 ps   36.2 ps  9.0 ps
core_clk    FF      166.5 ps   29.2 ps  10.0 ps
fabric_clk  SS      153.2 ps   26.2 ps  1.2 ps
==========  ======  =========  =======  =====================

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the pins and are
synchronised inside the block by three flip-flops in their own domain. You can
reset either domain alone. The block then discards every CTU, returns both
original banks to the fabric side and increments the reset epoch in the CTU
tag, so reconstructed tiles of a discarded CTU that arrive later are accepted
and dropped. Hold ``recon_*`` traffic for a discarded CTU no longer than you
like: it is never taken as new data.

Port timing
-----------

=========  ============  ==============================================
edge       ports         budget (input and output delay), mean arrival
=========  ============  ==============================================
west       ``s_axis_*``  500 ps of 1,000
east       ``pred_*``,   285 ps of 714
           ``recon_*``
south      ``rank_*``    350 ps of 714
north      scan          100 ps in both modes
=========  ============  ==============================================

Budgets count from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. Every data port has a register
next to its pin.

Test
----

Scan is full, with 32 chains: chain 0 is clocked by ``fabric_clk`` and chains
1 to 31 by ``core_clk``. Hold ``scan_mode`` high and ``scan_en`` high to
shift, at 100 MHz on both clock pins; ``scan_en`` and ``scan_mode`` at 0 give
functional operation. The scan chapter of the documentation gives the chain
lengths and order.

Power
-----

The block's supply pins are its M9 straps. The grid is sized for static IR
drop within 3% per rail with each SRAM taken as 1.5 mW, which is the share of
the drop that the top leaves to this level.

Hand-off views
--------------

``make`` builds, from a clean checkout, the routed database, the GDS, the
extracted netlist, SPEF for each corner, the block's LEF and a Liberty timing
view for each corner written in a session of its own, and the constraints by
mode. The approved-cell report of the build lists the cells that the block may
contain. At present ``make final`` builds the routed database, the GDS, the
final DEF, the routed netlist and the extracted SPEF; the block's LEF and its
Liberty views are not built yet.
