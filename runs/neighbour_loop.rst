Neighbour loop
==============

The ``neighbour_loop`` run of the top-level bench measures the loop at the
ports, as the specification's Neighbour loop section and the test plan
describe: the loop is the cycle of the waiting block's rank beat, less the
cycle in which the held block's last tile is accepted on ``recon_*``, less
the search latency L (26 T + 11 at one lane). The figures below come from
``bash scripts/bench.sh`` on the RTL of commit ``4a2c35c`` (PDPC in both
lanes and the two-row finalist lane), log
``build/tb/verilator/logs/test=neighbour_loop.log``. They are the same as on
commit ``c225ec9``, before PDPC, since neither change touches the search
path's latency.

====  =====  ===========  ==================  ====  ==========  ====
case  shape  neighbour    last tile accepted  L     rank beat   loop
====  =====  ===========  ==================  ====  ==========  ====
0     4x4    left         52640               37    +60         23
1     4x4    above-right  52751               37    +60         23
2     4x4    below-left   52957               37    +60         23
3     8x4    above        53371               63    +86         23
4     16x32  left         53585               843   +868        25
5     32x4   above        54911               219   +243        24
6     32x8   below-left   55308               427   +452        25
7     32x8   above-right  56676               427   +453        26
====  =====  ===========  ==================  ====  ==========  ====

``FIGURE neighbour_loop`` is 26, against the goal of 10, which stays open in
``signoff/pending``.

Where the cycles go
-------------------

A trace of the eight cases at commit ``c225ec9``, where the run was added,
split the loop as follows: the recon intake signals the block done 2 cycles after
its last tile, the gather asks for the waiting block's references 3 cycles
later, the scheduler takes the block 11 to 14 cycles after the last tile,
its first item enters the lane 1 cycle after that, and the lane gives its
first predicted tile 11 cycles later, 23 to 26 cycles after the last tile.

The lane alone sets a floor. Its tile enters 3 cycles before the reference
array (``REF_DELAY``) and leaves 11 cycles after it enters, so the array
must reach the lane within 2 cycles of the last returned tile for the loop
to be 10. The return path takes 15 to 18 cycles to that point today. Meeting
the goal needs the forwarding that the architecture names: the returned
samples written straight into the waiting block's reference slot, every
other reference gathered beforehand, and the block issued before the last
samples arrive, so that they meet the lane at its cut. None of this has been
tried yet, so the three attempts that the goal asks for before it is left
listed are still to be made.
