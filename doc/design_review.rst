Lampanga-IMD design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
A run that is named here but does not pass yet is listed in
``signoff/pending`` and in the README's table of open items.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With one reconstructed image shared by all shapes, the 4x4 shape's
       dependent chain (90 of 256 blocks, at least 39 cycles a link) cannot be
       hidden: 25,199 cycles a CTU against 22,867. At a CTU boundary the next
       CTU's first 16x32 block waits on the 4x4 shape's last quadrant.
     - blocking
     - A frontier for each shape (one word for each block column and block
       row, corners in registers), so all 14 shapes are in flight and any
       ready block can be issued.
     - Cycle model record (``runs/cycle_model.rst``); ``FIGURE ctu_cycles``
       of the ``workload`` run against the locked goal.
   * - One broadcast main reference per block wastes lane slots on 4x4
       blocks (12 negative-angle modes need their own projected arrays); a
       24-sample window of the L-shape breaks on shapes with a 32-sample side
       (mode 49 on 16x32 spans 38 samples).
     - serious
     - The L-shaped array with a 24-sample window for the nine short shapes,
       per-candidate projected arrays prepared ahead of each round for the
       five long shapes.
     - Lane unit bench over all 26 modes, 14 shapes and every tile position;
       ``directional`` run.
   * - The north SRAM row cannot face south, and twelve original SRAMs stacked
       in one column leave no room above them.
     - serious
     - Above-line SRAMs in five N/FN pairs sharing vertical channels, east of
       the original columns; outline from the first placed netlist.
     - Floorplan check in CI (orientation, pin sides, utilisation) and the
       placed layout picture.
   * - A 60 ps skew between port-register groups puts the south registers
       46 ps from the mean arrival, beyond the 5% (36 ps) that sign-off allows.
     - serious
     - Port registers of each clock within 25 ps of one common arrival at SS,
       TT and FF.
     - Clock script at three corners and sign-off ``clocks`` check on the
       routed layout (10.6, 9.7 and 9.7 ps in run ``final-5``).
   * - Ungated SRAM clocks draw 3.9 mW each at 1.4 GHz, more than the 1.5 mW
       the grid is sized for.
     - minor
     - Every SRAM clock is gated with its enable inside its wrapper.
     - Sign-off ``power`` and ``ir`` checks after routing (run ``full-4``).
   * - Without picture height and start the engine takes rows beyond the
       bottom edge as available, and a second picture reads the first one's
       bottom row.
     - blocking
     - Configuration carries width and height; a picture-start beat; only
       blocks wholly inside the picture are searched.
     - ``edges``, ``bottom_1080`` and ``two_pictures`` runs.
   * - A core reset while a block's finalists wait on ``pred_ready`` leaves
       returned tiles to be taken as tiles of the next CTU.
     - serious
     - Every transfer carries a CTU tag; stale tags are accepted and dropped;
       the ingest drops beats up to the next picture start.
     - ``domain_resets`` run.
   * - The bank hand-off toggles lose parity after a reset of one domain.
     - serious
     - Each side holds its hand-off in reset until its reset status has made
       a round trip, and both toggle pairs are cleared in that window.
     - ``reset_phases`` run; unit bench of the original buffer.
   * - Shift-mode clocks under functional names would bind the functional
       periods.
     - serious
     - Every clock and port limit names its mode; ``shift`` has its own entry.
     - ``signoff run --early`` in CI, both modes (passes).
   * - With ``scan_en`` fixed at 1 in the flow, no rising edge passes a clock
       gate, so shift hold paths into gated registers go unrepaired.
     - serious
     - The flow's constraints leave ``scan_en`` and ``scan_mode`` free.
     - Sign-off slack in ``shift`` at FF after routing; not run yet. The
       flow's SDC leaves both inputs free today.
   * - A fast shape overwrote the above line before slower shapes had read it.
     - blocking
     - The engine finishes every block of a CTU before it starts the next, and
       copies the 8x8 bottom row to the above line in between, after saving
       the next CTU's above-left corner.
     - ``two_pictures`` and ``narrow`` runs.
   * - One unfiltered L-shaped array cannot serve planar, 2 and 34, which need
       [1 2 1]-filtered references, and planar reaches 35 to 51 samples.
     - blocking
     - Each lane filters its own window; planar takes its own cut of four
       samples on each side and two scalars.
     - Lane unit bench (planar, 2 and 34 at every tile position, filtered and
       unfiltered); ``directional`` run.
   * - Two reference arrays in flight are not enough once finalists are
       predicted again, and finalists had no pacing.
     - serious
     - Four reference slots (three since the area work below); a dedicated
       finalist lane at the pace of ``pred_ready``.
     - ``stalls`` run; cycle model.

Changes made during design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Case
     - Severity
     - Decision
     - Covered by
   * - Finalists that take search lane slots: with every slot filled by
       search, a waiting finalist stalls until both searched blocks run dry,
       then issues one tile a cycle with the other lanes idle, about 29,400
       cycles a CTU at five lanes.
     - blocking
     - Finalists are predicted on a finalist lane of their own, so the search
       lanes carry only the 93,184 search items of a CTU. This costs one lane
       without a cost lane.
     - Cycle model; ``workload`` run.
   * - At the bottom picture edge the 32-high shapes never reconstruct lines
       32 and up of a 48-line CTU row, and the next CTU would take the stale
       row frontier there as available.
     - serious
     - A neighbour is available only when its own shape reconstructed it in
       this picture position; otherwise it is substituted.
     - ``edges`` run (height 112).
   * - CTU tags repeat after a reset, so a late reconstruction of a discarded
       CTU could match the new CTU's tag.
     - serious
     - A two-bit reset epoch in the tag, kept in both domains; after a reset of
       one domain both adopt the surviving epoch plus one.
     - ``domain_resets`` run with returns delayed past the new CTU's start.
   * - The neighbour's mode for the MPM list could be read as the ranker's
       first choice or as the returned finalist's mode.
     - serious
     - The neighbour mode is the one returned in ``recon_info``; the stand-in
       returns every rank.
     - Every run (the stand-in returns rank ``(tag + s + bx + by) mod 3``).
   * - In pictures 64 or 128 wide, a fast shape could read the above line
       before the row that replaces it was copied.
     - serious
     - Not possible in this design: a CTU starts only after the previous one
       is reconstructed and its bottom row copied.
     - ``narrow`` run.
   * - H.266 applies the position-dependent sample filter (PDPC) to planar,
       DC and several angular modes; the lanes and the model omitted it, so a
       4x4 DC block with top 800 and left 400 predicted 600 at (3,0) where
       H.266 gives 700.
     - serious
     - PDPC in the model and in both lanes, with a second cut of the
       opposite-side samples.
     - Model tests (worked cases and a per-sample transcription over every
       block size and mode); lane unit bench; every top-level run.
   * - The neighbour loop of 10 cycles: the lane alone takes 11 cycles after
       pipelining, and gather to search takes 7 to 11.
     - serious
     - Open. Measured at 22 to 26 cycles over eight cases, 26 at worst; the
       throughput goal is still met (``FIGURE ctu_cycles`` 99,531 against
       106,016 at one lane).
     - ``neighbour_loop`` run (``FIGURE neighbour_loop``); listed in
       ``signoff/pending``.
   * - Two lanes synthesize to 185,808 cells, over the about 110,000 that one
       sign-off run holds, and 2.5 times the planned 80,000 instances.
     - blocking
     - One lane, as the requirements allow below the range when trial
       synthesis is too large; the goal scales with the lane count. Clock
       gates are inferred for registers with an enable.
     - ``workload`` run (99,531 cycles against 106,016); flow synthesis
       109,396 cells.
   * - At one lane, four full reference slots of 1,950 bits each are 8,128
       registers, a third of the design's flops.
     - serious
     - Three slots of three sizes (97/49, 73/33 and 41/0 luma/chroma
       entries); the scheduler gives each shape the smallest slot that fits,
       and a ready shape with no fitting slot is passed over. Finalist tile
       buffer 6 entries, chroma write queue 2 words, luma 4.
     - Neighbour, scheduler, search and finalist unit benches; slot
       assertions in every top-level run; ``workload`` run.

Review of the PDPC change
-------------------------

The model's PDPC and the specification's rule were reviewed against H.266
section 8.4.5.2.15 before the lanes were changed, by working the cases below.
The review found no arithmetic fault in the model.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Area: PDPC on a 16-sample lane was estimated at 6,000 to 9,000 cells
       with a general datapath, and the design held 109,626 synthesized cells
       against about 110,000 for one sign-off run.
     - blocking
     - Weights are shifts, the opposite side is cut as four 4-entry groups,
       and the clip is kept to modes 18 and 50. The 2,353 tie cells that
       drove only the inferred clock gates' test enables are removed after
       the scan swap.
     - Synthesis cell count of the changed lanes (``runs/pdpc.rst``).
   * - Neighbour loop: the final combine needs the clipped interpolation, so
       PDPC could add a lane stage to a loop that already misses 10 cycles.
     - blocking
     - PDPC terms are computed beside the interpolation from cuts taken
       when the L array arrives, and only the last add joins the round and
       clip stage.
     - Lane latency in the lane unit bench; ``neighbour_loop`` run.
   * - Shapes with a 32-sample side: the Search section still said that
       their lanes cut from a projected main array, which has no opposite
       side and no corner (16x32 mode 58 reads ``p[-1][63]``).
     - serious
     - Every shape works from the whole L array; the Search section is
       corrected.
     - Lane unit bench over every block size, mode and tile position.
   * - PDPC input: 8x8 mode 2 with a top row of 900 and 100 reads 500 from
       the filtered array at (0,0), and 100 from the raw one (result 300).
       Modes 18 and 50 use the unfiltered corner; chroma is never filtered.
     - serious
     - The PDPC cut is filtered for planar and mode 2 where the block is
       filtered, from one more raw entry on each side.
     - Model test of the 8x8 mode 2 case; lane unit bench.
   * - Reach: the opposite side of one tile spans up to 20 entries (mode 54
       on 16x32, 8x32 and 4x32); tiles far from the edge still read it
       (16x32 mode 58 to column 11, 16x8 mode 10 at (12,4)); reads reach
       ``p[-1][2H - 1]`` and ``p[2W - 1][-1]`` but never leave the array.
     - minor
     - Four 4-entry cuts, one for each column or row of the tile.
     - Lane unit bench, every tile position.
   * - The specification's list of wide-angle moves left out mode 10 (75 on
       32x8, 32x4, 16x4 and chroma 16x4) and named 56 to 65 of tall blocks
       too broadly.
     - minor
     - The list is exact in the Prediction section.
     - Model transcription test over every block size.
   * - ``(64 - wL - wT) * pred`` is not a power of two, so the formula as
       written implies a multiplier, and the zero-weight rule was unstated.
     - minor
     - The specification gives the equal subtract form and the rule.
     - Model transcription test.
   * - Clipping: only modes 18 and 50 leave 0 to 1023 (4x4 mode 50 with
       sides at 1023 and the corner at 0 gives 1535; the reverse gives -511).
     - minor
     - Arithmetic shift and a clip on that path.
     - Model test at both bounds; lane unit bench.
   * - The transcription test imported the model's angle tables.
     - minor
     - The test carries H.266's table of ``intraPredAngle`` itself.
     - ``test_angle_table_matches_the_model``.
   * - ``predict_tile`` took tile indices and returned an empty array for a
       tile outside the block.
     - minor
     - It asserts the tile lies inside the block.
     - Model tests.
   * - The bench follows the model, so the model change alone makes the
       old lanes mismatch on a quarter of the search items.
     - serious
     - The bench cases are regenerated in the same change as the lanes.
     - Every top-level run.
