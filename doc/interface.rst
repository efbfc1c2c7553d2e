Lampanga-IMD interface
======================

This document gives everything that is seen at the ports of
``lampanga_imd``, fully enough to build a testbench from it. The engine has
no software-visible registers: its only configuration arrives in band on the
stream. All valid/ready ports follow the AXI4-Stream handshake: a beat
transfers in a cycle where valid and ready are both high, and a source holds
valid and its data until the beat transfers.

Ports
-----

===================  ===  =====  ============  ===========================================
port                 dir  width  clock         use
===================  ===  =====  ============  ===========================================
``core_clk``         in   1                    core clock, 714 ps, north centre
``core_rst_n``       in   1      async         core reset, active low, north centre
``fabric_clk``       in   1                    fabric clock, 1000 ps, west
``fabric_rst_n``     in   1      async         fabric reset, active low, west
``s_axis_tdata``     in   160    fabric_clk    tile or configuration, west
``s_axis_tvalid``    in   1      fabric_clk    west
``s_axis_tready``    out  1      fabric_clk    west
``s_axis_tlast``     in   1      fabric_clk    last tile of a CTU, west
``s_axis_tuser``     in   2      fabric_clk    beat kind, west
``pred_valid``       out  1      core_clk      finalist prediction, east
``pred_ready``       in   1      core_clk      east
``pred_data``        out  160    core_clk      one 4x4 tile, east
``pred_last``        out  1      core_clk      last beat of a block, east
``pred_info``        out  34     core_clk      beat description, east
``recon_valid``      in   1      core_clk      reconstructed tile, east
``recon_ready``      out  1      core_clk      east
``recon_data``       in   160    core_clk      one 4x4 tile, east
``recon_last``       in   1      core_clk      last beat of a block, east
``recon_info``       in   34     core_clk      beat description, east
``rank_valid``       out  1      core_clk      ranked modes of one block, south
``rank_ready``       in   1      core_clk      south
``rank_data``        out  96     core_clk      three modes and costs, south
``rank_last``        out  1      core_clk      last block of a CTU, south
``rank_info``        out  18     core_clk      block description, south
``scan_en``          in   1      static        scan shift enable, north
``scan_mode``        in   1      static        scan mode, north
``scan_in``          in   32     shift         scan chain inputs, north
``scan_out``         out  32     shift         scan chain outputs, north
===================  ===  =====  ============  ===========================================

Every data port is registered next to its pin. In functional use
``scan_en`` and ``scan_mode`` are held at 0 and ``scan_in`` is ignored;
``scan_out`` then carries the last flip-flop of each chain.

Samples and tiles
-----------------

A tile is 4x4 samples of 10 bits. Sample (x, y) of a tile is at bits
``10 * (4 * y + x) +: 10`` of a 160-bit data word. Luma and chroma tiles use
the same layout.

Stream
------

``s_axis_tuser`` gives the beat kind:

===========  ==============================================
tuser[1:0]   beat
===========  ==============================================
``2'b00``    tile of the original luma
``2'b01``    configuration
``2'b11``    configuration that starts a picture
``2'b10``    reserved, dropped
===========  ==============================================

A configuration beat carries:

=============  ==========================================================
bits           field
=============  ==========================================================
[12:0]         picture width in luma samples, a multiple of 8, 8 to 4,096
[28:16]        picture height in luma samples, a multiple of 8, at least 8
[47:32]        lambda, unsigned, in sixteenths
=============  ==========================================================

A picture-start beat sets all three fields and puts the next CTU at the
picture's top-left corner. A configuration beat without picture start
changes only lambda, for the CTUs whose first tile follows it. Configuration
beats stand between CTUs; one inside a CTU is dropped.

CTUs follow in raster order over the picture. Each CTU is 256 tiles in
z-scan (Morton) order of its 4x4 units, ``s_axis_tlast`` on the 256th. A CTU
at the right or bottom edge still arrives whole. The engine counts tiles and
ends a CTU at the 256th; ``s_axis_tlast`` is not checked.

``s_axis_tready`` is high while a bank is free for the fabric side and no
reset round trip is in progress. It falls at most 5 fabric cycles after
``fabric_rst_n`` falls and at most 4 core cycles plus 4 fabric cycles after
``core_rst_n`` falls. Beats accepted before it falls are discarded with the
CTUs in the engine. After a reset, send the picture-start beat once
``s_axis_tready`` has fallen and risen again. The ingest drops beats up to
that picture-start beat.

Predictions
-----------

``pred_info`` describes each beat:

=========  =============================================================
bits       field
=========  =============================================================
[5:0]      CTU tag, a count of CTUs modulo 64
[9:6]      shape index s
[13:10]    block x within the CTU, in units of 4 luma samples
[17:14]    block y within the CTU, in units of 4 luma samples
[19:18]    component: 0 luma, 1 Cb, 2 Cr
[24:20]    tile index in raster order within the component's block
[26:25]    finalist rank, 0 best
[33:27]    mode (0 planar, 1 DC, 2 to 66 angular), before wide-angle replacement
=========  =============================================================

For each block that is wholly inside the picture the engine sends rank 0,
then rank 1, then rank 2. For each rank it sends the luma tiles, then, for
shapes 0, 1, 2, 3, 6, 7 and 8, the Cb tiles and then the Cr tiles of the
chroma block. A block's beats are contiguous, and ``pred_last`` marks the
last of them. Blocks of different shapes and CTUs follow in an order that
the scheduler chooses, and the receiver must not rely on it.

The tag increments by one, modulo 64, from one CTU to the next. The first
CTU after power-up or after a reset of both domains carries tag 0x00. The
first CTU after a reset of one domain alone carries the tag after that of
the last CTU that the core started, which can be a CTU that the reset
discarded.

Reconstruction
--------------

``recon_info`` has the layout of ``pred_info``. The reconstruction returns,
for every block, the tiles of exactly one of the three finalists in the
order in which they were sent (luma, Cb, Cr), with ``recon_last`` on the last
beat. A block's beats are contiguous on ``recon_*``, as on ``pred_*``. The
rank and mode fields name the finalist returned. Blocks can be returned in
any order and at any time after their last prediction beat, as long as the
core has not yet started the 64th CTU after the block's own. A block whose
tag does not match the CTU now in the engine is accepted and dropped. Tags
are counted as in Predictions: 0x00 for the first CTU after power-up or
after a reset of both domains, and after a reset of one domain alone the tag
after that of the last CTU that the core started.

``recon_ready`` is low during a reset of either domain and while the
frontier write queue is full, as the rows for a core reset, a fabric reset
and a busy frontier port in Where requests meet give.

Ranked modes
------------

One beat for each block that is wholly inside the picture. ``rank_data``
holds three entries, entry i at bits ``32 * i +: 32``, entry 0 the best:

=========  ===============================
bits       field
=========  ===============================
[31:25]    mode, before wide-angle replacement
[24:0]     cost, saturating
=========  ===============================

``rank_info`` holds the tag, shape and block position in the layout of
``pred_info[17:0]``. ``rank_last`` marks the last rank beat of a CTU. The
block order is the scheduler's.

Where requests meet
-------------------

==========================================  =================================================================
case                                         outcome
==========================================  =================================================================
recon write and neighbour read of one       A block is issued only after every neighbour block it reads has
frontier word                                been reconstructed and written, so the read returns the new
                                             samples. Reads of unrelated words are served in either order.
recon tile while the frontier port is busy  The tile waits with ``recon_valid`` high. ``recon_ready`` is low for
                                             at most 10 cycles in a row while the frontier write queue is full.
both original banks full                    ``s_axis_tready`` stays low until the core releases a bank. It rises at
                                             most 21 core cycles plus 4 fabric cycles after the core takes the last
                                             return of its CTU.
core finishes a bank that the fabric side   The bank returns to the fabric side through the toggle pair; the
has not yet seen released                    fabric side fills it only after the toggle arrives.
``pred_ready`` low                           The finalist lane stalls; search goes on until its queue of
                                             finished blocks is full.
``rank_ready`` low                           The ranker stalls once its output queue is full; search stalls
                                             after it.
``recon_valid`` low in the middle of a      Nothing is lost; the block's dependants wait.
block
configuration beat between CTUs             Applies to the CTUs whose first tile follows it.
core reset alone                            Every CTU in the engine is discarded, and both banks return to the
                                             fabric side after the reset-status round trip. ``pred_valid``,
                                             ``rank_valid`` and ``recon_ready`` are low from at most 5 core
                                             cycles after ``core_rst_n`` falls until the round trip has ended.
fabric reset alone                          Every CTU in the engine is discarded, as for a core reset. A beat
                                             that waits on ``pred_*`` or ``rank_*`` when the reset reaches the
                                             core stays valid until it is taken, and no other beat of the
                                             discarded CTUs follows it, so that block ends without
                                             ``pred_last``. Apart from that beat, ``pred_valid``,
                                             ``rank_valid`` and ``recon_ready`` are low from at most 4 fabric
                                             cycles plus 4 core cycles after ``fabric_rst_n`` falls until the
                                             round trip has ended. The ingest drops beats up to the next
                                             picture start.
first cycle after a reset ends              A beat offered in the first cycle in which ready is high is
                                             accepted in that cycle.
==========================================  =================================================================

Reconstruction stand-in
-----------------------

The testbench's stand-in for the reconstruction block, which the reference
model also carries, behaves as follows.

* It takes every prediction beat at once, except in runs that apply random
  back-pressure to ``pred_ready``.
* It returns a block 16 cycles after the block's last prediction beat, one
  tile a cycle, blocks in the order of their last prediction beats.
* It returns rank ``(tag + s + bx + by) mod 3``, with tag, s, bx and by from
  ``pred_info`` as unsigned numbers.
* A returned luma sample is ``(original + prediction + 1) >> 1``, and a
  returned chroma sample is the prediction with its least significant bit
  inverted.
