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
     - The tag is a six-bit count of started CTUs that a reset of one domain
       leaves alone and only a reset of both domains clears. A return must
       come before the core starts the 64th CTU after its own.
     - ``domain_resets`` run with returns delayed past the new CTU's start;
       ``late_return`` runs with a held return sent into a new CTU after
       two and four resets of one domain.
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

Review of the neighbour-loop change
-----------------------------------

The three loop attempts, merged at commit ``4f79bd6``, were reviewed from
the specification and the change alone (the RTL and the microarchitecture
text of the diff from ``62b25d4``). The reviewer worked concrete cases but
simulated nothing. Where a case could not be decided from the diff, the
rest of the RTL settled it, as the Fix column says.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A wide block below the top row that waits only on its above
       neighbour reads, in the cycle it is gathered, the word that the
       neighbour's last beat completes, and that word is pushed in the same
       cycle (8x4 at units (0,1) waiting on (0,0); also 4x4 at (1,0) and
       the Cr word of 16x8). It fails if the lookup cannot see a word pushed
       in the read's request cycle.
     - serious, not a fault
     - None needed. The write queue's lookup runs a cycle after the read
       request, on entries that are valid from the cycle after their push,
       so a read requested in the push cycle finds the word. The
       Scheduler timing section gives the cycles.
     - Neighbour unit bench, order check and ``chase`` case (smallest
       margin one cycle).
   * - The above-line copy at the end of a CTU starts a cycle closer to the
       last block's pushes (8x8 at units (14,14) returned last). It fails if
       the copy reads the frontier store past the write queue.
     - serious, not a fault
     - None needed. The copy reads through the same port and lookup as a
       gather, and starts after ``ctu_end``, after the last push.
     - ``narrow`` run (a CTU below another); every top-level run.
   * - A reset of the fabric domain alone, reaching a gather between the
       block's announcement and its build, would leave a descriptor whose
       slot is never written.
     - serious, not a fault
     - None needed. The neighbour path has no discard, so a gather always
       completes, and only the core reset clears the gather and the slot
       queue, together.
     - ``domain_resets`` and ``reset_phases`` runs.
   * - The DC bound is the last DC read plus 6 for chroma as for luma, where
       the code before the change gave plus 7. Cb is built a cycle before
       the build, so the bound would bite if a chroma block read only its
       left and above words (8x8 at units (2,2)).
     - minor
     - None made. Both DC values are written to the slot at the build, not
       with Cb, and with word counts fixed by shape every chroma block reads
       after its last DC word.
     - Neighbour unit bench, every slot against the model in every cycle
       until its release. Whether its runs hold the (2,2) case was not
       checked.
   * - The loop cannot meet the specification's 10 cycles with this
       structure: the lane reads the array 13 cycles after the last tile in
       the worst case.
     - serious
     - None in this change. The goal stays listed with 21 cycles, and the
       neighbour-loop record says what a redesign needs.
     - ``FIGURE neighbour_loop``; ``signoff/pending``.
   * - The path from the build bound through ``build_ahead`` into the slot
       queue's enables is about 25 gate levels, close to 714 ps.
     - minor
     - None made. Run ``loop-1`` met setup after routing (+3.1 ps after
       the route ECO), and the path is not among its worst.
     - Flow's routed report; sign-off timing of run ``full-8`` on this RTL
       (core_clk setup +9.9 ps at SS).
   * - The safety table of the Scheduler timing section was lost in the
       merge (a lone table border), and two sentences of Gather timing were
       a cycle off (``blk_valid`` ahead of the build, and the fill cycle).
     - minor
     - The table is restored and both sentences corrected.
     - The document builds without warnings.
   * - The recon path into the scheduler's readiness and grant logic is 18
       to 20 gate levels, 5 or 6 more than before. The rewritten readiness
       term must equal the old one.
     - minor
     - None needed. Run ``loop-1`` met setup, and the readiness term was
       compared with the old one over all 2^20 inputs.
     - Scheduler unit bench; flow's routed report.
   * - The copies of the returned block's position now load from the pins
       in every cycle and match the report only in its own cycle.
     - minor
     - None made. The scheduler reads the position only in the pulse
       cycle.
     - The scheduler's check that a reconstructed block is one of its last
       eight issued blocks.
   * - The lead of the announcement over the build could exceed
       ``SLOT_LEAD`` (nearer builds, a second request at once, slot reuse,
       the finalist lane's later reads).
     - none
     - None needed. The lead is 4 at most, and the lane's first read falls
       on the first stable cycle. ``SLOT_LEAD`` must not exceed 1 +
       ``REF_DELAY``, which no elaboration check enforces.
     - Top-level slot check and search unit bench, both seen to fail with
       ``SLOT_LEAD`` of 5; the slot queue's assertions.
   * - The neighbour modes, now in the slot, could be read before the build
       or from the slot's previous block.
     - none
     - None needed. They are written with the arrays and read in the first
       stable cycle.
     - Top-level slot check (modes included).
   * - The new read order and build bound at the top row, the right and
       bottom picture edges, 32-sample sides and tall chroma blocks without
       a left neighbour.
     - none
     - None needed.
     - ``edges``, ``bottom_1080`` and ``narrow`` runs; neighbour unit
       bench.
