Lampanga-IMD specification
==========================

Lampanga-IMD is the intra mode decision engine of one encoder core of an
8K60 HEVC/VVC encoder. For every 64x64 luma CTU it predicts, costs and ranks
the reduced candidate set of the RBCC heuristic (Borges, "Exploração no
Espaço de Projeto de Arquiteturas para os Modos Angulares da Predição Intra
Quadro do Padrão VVC", UFPel, 2024, section 4): 26 intra modes on 14 block
shapes, 364 candidates for each luma sample. It returns the three best modes
of every block, with their costs, to partition decision, and sends the
predictions of those three finalists, chroma included, to the
reconstruction block. The block is implemented flat as one level,
``lampanga_imd``, on ASAP7 with the yield-approved cell list, at 1.4 GHz.

The Python reference model in ``model/`` is the executable form of this
document. Where a bit-level detail is not written out here, the model
decides it, and the RTL and the testbench follow the model.

Candidate set
-------------

Modes are numbered as in H.266 (0 planar, 1 DC, 2 to 66 angular). The
candidate index ``k`` orders them:

==  ====  ==  ====  ==  ====  ==  ====
k   mode  k   mode  k   mode  k   mode
==  ====  ==  ====  ==  ====  ==  ====
0   0     7   19    14  39    21  54
1   1     8   33    15  42    22  56
2   2     9   34    16  43    23  58
3   3     10  35    17  46    24  64
4   10    11  36    18  49    25  65
5   17    12  37    19  50
6   18    13  38    20  51
==  ====  ==  ====  ==  ====  ==  ====

Shapes are width x height in luma samples. The shape index ``s`` orders
them:

==  =====  ======  ==  =====  ======
s   shape  blocks  s   shape  blocks
==  =====  ======  ==  =====  ======
0   16x32  8       7   8x16   32
1   16x16  16      8   8x8    64
2   32x8   16      9   16x4   64
3   8x32   16      10  4x16   64
4   32x4   32      11  8x4    128
5   4x32   32      12  4x8    128
6   16x8   32      13  4x4    256
==  =====  ======  ==  =====  ======

Each shape tiles the CTU uniformly, 888 blocks in all. Shapes 0, 1, 2, 3, 6,
7 and 8 carry chroma (both sides at least 8). Shapes 0 to 5 have a
32-sample side.

Coding order and availability
-----------------------------

Within a CTU the blocks of one shape are in z-scan order: block A comes
before block B when the Morton index of A's top-left 4x4 unit is smaller
(x bits at even positions, y bits at odd positions). Tiles of the original
picture arrive in the same Morton order of their 4x4 units. Inside a block,
tiles are numbered in raster order, ``t = (ty / 4) * (W / 4) + tx / 4``.

Every block is predicted from the reconstructions of its own shape. A
reference sample at luma position (x, y) of the picture is available to a
block of shape s when all of these hold:

* it lies inside the picture;
* it lies in the current CTU and the block of shape s that contains it has
  been reconstructed before (it comes earlier in z-scan order and lies wholly
  inside the picture), or it lies in the CTU to the left and the block of
  shape s that contains it was searched there, or it lies in the CTU row
  above (it is then taken from the above line, which holds the bottom row of
  the 8x8 shape of that row).

This rule settles
the bottom picture edge: when the last CTU row holds fewer than 64 lines,
the 32-high shapes never reconstruct lines 32 and up there, so those lines
are unavailable as left neighbours of the next CTU and are substituted.

Only blocks wholly inside the picture are searched, ranked and sent. A CTU
at the right or bottom edge still arrives whole; its tiles outside the
picture are read by nobody.

Prediction
----------

Prediction follows H.266 section 8.4.5 for ``refIdx`` 0, no ISP, no MIP and
no MRL:

* reference substitution (8.4.5.2.8) over the left column of 2H samples,
  the corner and the top row of 2W samples, with 512 when nothing is
  available;
* reference filtering with [1 2 1] (8.4.5.2.9) when ``nTbW * nTbH > 32``
  and the mode is planar or an angular mode with an integer slope (modes 2
  and 34 in this candidate set, after wide-angle replacement);
* wide-angle replacement (8.4.5.2.6) by the luma block's aspect ratio;
* planar (8.4.5.2.11), DC over the longer side of non-square blocks
  (8.4.5.2.12), and angular (8.4.5.2.13) with the 4-tap cubic or Gaussian
  interpolation filter chosen by ``filterFlag`` for luma, and 2-tap linear
  interpolation for chroma.

* the position-dependent prediction sample filter (PDPC, 8.4.5.2.15) for
  luma and chroma, on planar, DC, modes 18 and 50, and on the angular modes
  below 18 or above 50 after wide-angle replacement whose ``nScale`` is not
  negative.

PDPC reads the same reference array as the mode: filtered for planar and
for mode 2 where the block is filtered, unfiltered for DC, modes 18 and 50
(corner included) and the other angular modes, and never filtered for chroma.
Its weights are ``32 >> ((2 * d) >> nScale)`` at distance ``d`` from the
edge, and 0 once that shift reaches 6. The result is

``pred' = Clip1((refL * wL + refT * wT + (64 - wL - wT) * pred + 32) >> 6)``

which equals ``pred + ((wL * (refL - pred) + wT * (refT - pred) + 32) >> 6)``
with an arithmetic shift, so a lane needs no multiplier. Only modes 18 and 50
can leave the sample range and need the clip. The terms are:

============  ====================================  ===================================  ===================================
mode          ``nScale``                            left term, weight by ``x``           top term, weight by ``y``
============  ====================================  ===================================  ===================================
planar, DC    ``(log2W + log2H - 2) >> 2``          ``p[-1][y]``                         ``p[x][-1]``
18            as planar                             none                                 ``p[x][-1] - p[-1][-1] + pred``
50            as planar                             ``p[-1][y] - p[-1][-1] + pred``      none
above 50      ``min(2, log2H + 8 - floor(log2(3     ``p[-1][y + dY]``, ``x < 3 << nS``   none
              * invAngle - 2)))``
below 18      as above, with ``log2W``              none                                 ``p[x + dX][-1]``, ``y < 3 << nS``
============  ====================================  ===================================  ===================================

Here ``nS`` is ``nScale``, ``dY = ((x + 1) * invAngle + 256) >> 9`` and ``dX = ((y + 1) *
invAngle + 256) >> 9``. Modes 19 to 49 have a negative angle and no PDPC.
The candidates that get the angular form are 2, 3, 10, 54, 56, 58, 64 and 65,
each on the block sizes where its ``nScale`` is not negative. Wide-angle
replacement moves some of them to the other side: 2 and 3 on wide blocks, 10
on blocks at least four times as wide as high, 64 and 65 on tall blocks, 58
on blocks at least four times as high as wide, and 56 on 4x32. The opposite-side samples that one 4x4 tile reads span at
most 20 entries of the L array (mode 54 on tile (0,0) of 16x32), and reach
``p[-1][2H - 1]`` or ``p[2W - 1][-1]`` at most. For example, mode 58 on the tile at
samples (0,12) of a 16x16 block reads ``p[-1][15]`` to ``p[-1][26]``.

Chroma is 4:2:0. A chroma block is half the luma block in each direction and
is predicted with the luma finalist's mode (DM), with wide-angle replacement
by the chroma block's aspect ratio, which is the same. Chroma references are
never filtered.

Cost
----

For each block and candidate the cost is

``cost = sum over tiles of SATD + ((lambda * bits + 8) >> 4)``

where SATD of a 4x4 tile is ``(sum |H * D * H| + 1) >> 1`` with D the
original minus the prediction and H the 4x4 Hadamard matrix, and lambda is
the configured 16-bit value. ``bits`` comes from the block's MPM list,
derived as in H.266 section 8.4.2 from the modes of the left neighbour
(at x - 1, y + H - 1) and the above neighbour (at x + W - 1, y - 1) of the
same shape. A neighbour that is unavailable, or above the current CTU, counts
as planar. The neighbour's mode is the one that the reconstruction returned
in ``recon_info`` with that block, not the ranker's first choice. The mode
bits are:

===================================  =============
candidate                            bits
===================================  =============
planar                               2
MPM index 1, 2, 3, 4, 5              3, 4, 5, 6, 6
non-MPM, truncated-binary value 0-2  6
non-MPM, other                       7
===================================  =============

Costs saturate at 2^25 - 1. The ranker keeps the three lowest costs of each
block. On equal cost the smaller candidate index wins.

Finalists
---------

The three finalists of each block are sent on ``pred_*`` best first. For each
finalist, the luma tiles go first in raster order, then, for shapes that
carry chroma, the Cb tiles and the Cr tiles of the chroma block in raster
order of its 4x4 tiles. The last beat of a block has ``pred_last`` set. One
block's beats are never interleaved with another's.

Reconstruction
--------------

The reconstruction block returns exactly one of the three finalists for each
block, in the same beat order (luma tiles, then Cb, then Cr) with
``recon_last`` on the last beat, and the returned finalist's rank and mode in
``recon_info``. Its samples become the block's reconstruction. Blocks can be
returned in any order. A returned block whose CTU tag is not the tag of a
CTU in the engine is accepted and dropped.

Architecture
------------

.. code-block:: text

   s_axis --> stream ingest --> original ping-pong (12 two-clock SRAMs)
                                        |
   recon_* --> recon intake --> frontier stores, above line (18 SRAMs)
                                        |
        coding-order scheduler --> neighbour gather --> reference builder
                                        |
                      prediction lanes x LANES --> cost lanes --> ranker --> rank_*
                                        |
                     finalist lane (luma and chroma) --> pred_*

The fabric side receives the stream and writes one CTU into the free bank of
the original ping-pong. The bank and the CTU's configuration are handed to
the core side by synchronised toggles. The core processes one CTU at a time:
it starts a CTU only when every block of the previous one has been
reconstructed, and then releases the previous bank. Inside a CTU the 14
shapes are in flight together. The scheduler keeps, for each shape, the
next block in z-scan order, and issues a block once every available neighbour
block of its shape has been reconstructed. Ready blocks are taken smallest
shape first, because the small shapes carry the longest dependency chains.

The issue unit runs the lanes in rounds. A round puts up to ``LANES``
candidates of one block on the lanes, one candidate a lane, and steps all
lanes together through the block's tiles, one tile a cycle, so all lanes read
the same original tile. A block takes ``ceil(26 / LANES)`` rounds, and the idle lanes of a
block's last round are counted as packing loss by the cycle model. At one
lane a block keeps the lanes for all of its rounds. From two lanes up the
issue changes blocks between rounds, smallest shape first, and every
reference slot takes every shape.

For every shape the lanes read the block's L-shaped reference array (left
column bottom to top, corner, top row) and cut from it a 24-sample window for
each tile, and for PDPC the opposite-side samples of the tile's rows or
columns.

The finalists are predicted again by a finalist lane of their own, which
does luma with the 4-tap filter and chroma with the 2-tap filter. At one
lane its back end works on two rows of a tile a cycle, so it takes a tile
every other cycle, and with up to six tiles in flight it gives about 0.43
tiles a cycle while ``pred_ready`` is high, against the 0.14 that the
finalists of a CTU need on average. From two lanes up it has four rows and
16 tiles in flight, and takes a tile every cycle. This
departs from the plan of re-predicting luma finalists on the search lanes
and is covered in the design review: the search lanes then carry only the
93,184 search items of a CTU.

Size
----

``LANES`` is 1, below the accepted range of 2 to 6. The requirements allow
this where trial synthesis exceeds what one sign-off run can hold: two lanes
gave 185,808 synthesized cells in the trial netlist, and one lane with
inferred clock gates, three reference slots and the other area work gave
109,396 cells before PDPC. The throughput goal below scales with ``LANES``,
and one lane meets it.

The requirements estimate about 80,000 placed instances and 30 SRAMs. One
lane is the floor, and at one lane the two prediction lanes with PDPC, the
reference builder and the slots already hold more than that, so the estimate
can't be met without dropping function. The planned size is corrected to
about 143,000 placed logic cells (126,000 synthesized), 4,400 taps and 30
SRAMs. The table gives the routed layout of run ``final-10`` (the RTL of
main with the neighbour-loop change, commit ``707d576``) by unit, as
``scripts/unit_cells.py --depth 2 --specification`` prints it from the
routed netlist. Each logic cell counts with the unit of the nearest register
or SRAM that it feeds, so hold buffers count with the unit that they serve,
and the clock tree is counted apart. Release 1.0 (run ``final-8``) had
30,188 registers and 142,332 placed cells by the same count.

==========================================  ==========  ===========
unit                                        registers   placed
                                            and ICGs    cells
==========================================  ==========  ===========
search: prediction lane                     5,903       43,281
search: cost lane, issue, ranking, output   2,562       9,700
neighbour: reference builder (gather)       7,070       23,922
neighbour: reference slots                  4,643       11,735
neighbour: ports, intake, SRAM wrappers     2,190       9,404
finalist: prediction lane (two rows)        4,594       32,676
finalist: tile buffer, issue, blocks        1,906       3,921
scheduler                                   422         3,014
original buffer                             425         2,222
ingest                                      485         1,406
resets, top level and ports                 15          687
clock tree                                              1,003
total                                       30,215      142,971
==========================================  ==========  ===========

The limits allow 160,000 cells.
The search lane predicts one tile a cycle with the full 16-sample datapath,
since the search items fill it in almost every cycle. The finalist lane
predicts two rows a cycle at one lane, a tile every other cycle (about 0.43
tiles a cycle against the 0.14 that the finalists of a CTU need on
average), and four rows from two lanes up.

Throughput
----------

A CTU carries 93,184 search items (256 tiles x 26 candidates x 14 shapes)
and 10,752 luma finalist tiles. With the dedicated finalist lane, the
search takes ``93184 / LANES`` cycles at full packing, and the goal is

``ctu_cycles <= 103936 / LANES + 2080``

measured in steady state by the workload run (``FIGURE ctu_cycles``). The
cycle model in ``model/`` gives the expected figure with the packing losses,
the CTU-to-CTU drain and the reconstruction stand-in's 16-cycle turnaround.

Neighbour loop
--------------

From the cycle in which a block's last reconstructed tile is accepted on
``recon_*`` (``recon_valid``, ``recon_ready`` and ``recon_last`` high) to the
cycle in which the first predicted tile of a block that waits only on it
leaves the prediction lane takes at most 10 core cycles, with no other block
in the way. The predicted tile is the lane's prediction samples, before the
cost. The recon intake forwards the returned samples to the neighbour gather
through bypass registers, so the loop never waits on an SRAM read of data
just written.

The loop is measured at the ports. The testbench holds back the return of
one block until nothing else is in flight, returns it, and notes the cycle in
which its last tile is accepted and the cycle of the waiting block's rank
beat, with ``rank_ready`` high. The loop is the difference of the two, less
the latency from the first search item to the rank beat that the
microarchitecture document gives under Search latency. ``FIGURE
neighbour_loop`` is the worst of the cases in the test plan.

Memories
--------

========================  =====  ===================  ================  ========================================
use                       count  macro                clocks            organisation
========================  =====  ===================  ================  ========================================
original ping-pong        12     ``sram2clk_128x64``  write fabric,     two banks of six: two address halves
                                                      read core         x three 64-bit slices, one tile a word
luma frontier store       5      ``fakeram7_256x32``  core              256 words of 16 samples
chroma frontier store     3      ``fakeram7_128x64``  core              128 words of 16 samples
above line, luma          5      ``fakeram7_256x32``  core              256 words of 16 samples, 4,096 wide
above line, chroma        5      ``fakeram7_256x32``  core              128 words of Cb, 128 words of Cr
========================  =====  ===================  ================  ========================================

The frontier store keeps, for each shape, one word for each block column
(the bottom row of the last reconstructed block in that column) and one word
for each block row (its right column), so a block's reconstruction writes
whole words and no read-modify-write is needed. Segments of 32 samples take
two words. The luma store needs 240 words and the chroma store 80 words, with
Cb in the low half of a word and Cr in the high half where a segment has 8
samples or fewer. The corner sample of each block row is kept in registers,
captured when the left neighbour's reconstruction overwrites it.
The returned mode of each block travels with its frontier words, in the top
sample of a luma word whose segment has 8 samples or fewer and in bits 160 to
166 of every chroma word. The 32x4 and 16x4 columns and the 4x32 and 4x16
rows, whose luma segments fill their words, keep their 12 modes in registers.

The above line holds the bottom row of the 8x8 shape of the CTU row above.
It is written when the engine moves to the next CTU, after the last block has
been reconstructed; the next CTU's above-left corner is read into a register
before the write.

Every SRAM clock is gated with its enable inside the wrapper. The two-clock
``sram2clk_128x64`` is an abstract view of the project's own (LEF, one
typical Liberty view and a behavioural model), written by
``scripts/sram2clk_views.py``: write pins on the west edge, read pins on the
east edge, both on M4, timing equal to the kit's 128x64 and about 1.25 times
its area. Figures that rest on it, or on the kit's typical-only SRAMs, are
estimates.

Clocks, resets and modes
------------------------

==============  ============================  =====================================================
clock           period                        domain
==============  ============================  =====================================================
``core_clk``    714 ps (1.4 GHz)              datapath, scheduler, recon stores, original read side
``fabric_clk``  1000 ps, asynchronous         stream ingest, original write side
==============  ============================  =====================================================

Either clock may run slower than its period in the table, as long as
neither period is more than four times the other. The reset round trip
ignores the partner's echo for 15 cycles of its own clock, which covers an
echo left from an earlier round trip only within that ratio.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the pin and are
synchronised in their own domain by three flip-flops. All other logic resets
synchronously. Modes are ``func`` (both clocks at speed, ``scan_en`` and
``scan_mode`` at 0) and ``shift`` (both clocks at 10 ns, both at 1).

A reset of one domain alone discards every CTU in the engine and returns both
original banks to the fabric side. The bank hand-off restarts only after each
side's reset status has made a round trip through the other domain, and both
toggle pairs are cleared inside that window. After either reset the ingest
accepts beats and drops them up to the next picture-start configuration beat.
The CTU tag is a six-bit count, modulo 64, of the CTUs that the core has
started. A reset of one domain alone leaves the count as it stands, so the
first CTU after it takes the tag after that of the last CTU started, and a
late reconstruction of a discarded CTU matches no CTU until 64 have started
after it. Only a reset of both domains returns the count to 0. A core_clk
synchroniser on ``fabric_rst_n`` tells the count when both pins are low, so
pins that are low together for at least 4 core cycles count as a reset of
both domains, and pins whose low periods are at least 4 core cycles apart
count as two resets of one domain.

The port registers of ``pred_*`` and ``rank_*`` are reset by ``core_rst_n``
alone. A beat that waits on either port when a reset of the fabric domain
reaches the core stays valid with its data until it is taken.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is high, sized at RTL freeze
for 56% starting utilisation, (standard-cell area + macro area) / core area.
The original SRAMs stand in two columns at the west, write pins facing the
ingest channel at the west edge and read pins facing east. The ten above-line
SRAMs stand in five N/FN pairs along the north, east of the original columns,
each pair sharing one vertical pin channel. The eight recon stores stand in a
column at the east edge with their pins facing west. The reference builder
and scheduler sit in the middle, the lanes east of them, and the ranker above
the south edge, where the rank pins are.

The outline follows from the synthesized netlist. With a core margin m of
2.16 um, the die height H solves (1.5 H - 2m)(H - 2m) = (cell area + macro
area) / 0.56, and the core is rounded up to whole rows (0.27 um) and sites
(0.054 um). The outline was fixed at RTL freeze from the frozen netlist: a
die of 283.500 x 189.000 um with a core of 684 rows of 5,170 sites, 55.91%
starting utilisation. Scan flip-flops, which are swapped in after the
floorplan, the clock tree and the repairs raise the placed utilisation to
about 63%.

Signals route on M1 to M7. The power grid has M1 and M2 rails under the
rows and a mesh of straps on M8 and M9 only: 1.6 um wide, each supply every
5.4 um, M8 running north-south and M9 east-west, and the M9 straps are the
block's supply pins. Via stacks join each rail to every M8 strap of its
supply that crosses it. M8 runs against the kit's usual direction because the
rails run east-west: under an east-west M8 strap of one supply, the rails of
the other could reach no strap at all. The router uses neither layer. The
M8 straps run on over the SRAMs and reach their M4 supply pins by via
stacks where they cross.

Power feed
----------

The top feeds VDD and VSS through bumps over the block's M9 straps. Each
supply has its bumps on a 50 um square grid, the VSS grid offset by 25 um in
both directions from the VDD grid, and each bump is a 16 um pad. The VDD
grid's first bump stands at (12.5, 12.5) um. Only bumps whose pad lies wholly
on the die count, which leaves 24 VDD and 15 VSS bumps. For the static
IR-drop check, a feed point is taken on every strap of the bump's net that
crosses its pad (``make power-sources`` writes them into the sign-off
configuration from the final layout). The drop limit of 3% per rail applies to
the block alone, with each SRAM taken as 1.5 mW.
