Mutants, runs mutants-1 to mutants-5
====================================

``signoff run signoff/lampanga_imd.toml --only mutants`` drew 30 mutants over
all modules and 20 in control logic from the RTL at commit ac3418c.

The first run (mutants-1, at commit 5984c74) stopped before it began: with no
mutant on, the workload run failed on the RTL as the open synthesis front end
reads it. Substituting that front end's reading of one unit at a time into the
bench found the recon intake, where an edge sample written into a word at a
variable offset (``col_word[10 * (int'(col_position) + j) +: 10] = ...``) is
translated into a shift whose simulation drops the data. The intake now selects
the quarter by comparison (commit 1afe0d1). The second attempt caught 25 of 30,
under the bar of 26, and its prover could not run because the lane's output
word, filled in two orders, read as 72 combinational loops; starting that word
from zero (commit ac3418c) let the prover replace the mutants that no output
can see.

======================  ===========  ===========
draw                    mutants-1    mutants-2
======================  ===========  ===========
all, caught             (not run)    28 of 30
all, proved equivalent               3 replaced
control, caught                      17 of 20
control, proved equiv.               2 replaced
time                    278 s        875 s
======================  ===========  ===========

Both bars pass (85% and 70%). The survivors are listed here as known gaps of
the bench, and none has a test yet:

* ``imd_orig_buffer_reset.sv:64``, ``~status`` stuck at 0 in the core side's
  clear. The core side then clears its toggles one cycle later in a round trip;
  no top-level reset run lands in that cycle.
* ``imd_neighbour_ref.sv:82``, bit 6 of chroma top sample 30 stuck at 0 in the
  arm taken when the sample lies above the block. No chroma block is 31 samples
  wide, so the arm is never taken for that sample; the prover did not settle it
  in its time.
* ``imd_scheduler.sv:217``, ``ctu_valid`` stuck at 1 as the enable of the
  picture-width register. The width only changes between CTUs that the bench
  sends in one picture, so reloading it every cycle is unseen.
* ``imd_scheduler_shape.sv:177``, ``!advance`` stuck at 1 in the stage-valid
  term of the 8x4 walker, which only delays a walker that is already waiting.
* ``imd_neighbour_intake.sv:171``, the column-done condition of luma stuck at 1.
  It writes partial bottom-row words early; the full word follows before any
  block reads it.

Run mutants-3, at commit d34654c after the lanes and the neighbour path were
pipelined, drew a new set from the changed lines and caught 25 of 30 over all
modules (3 more proved equivalent), one under the bar, and 17 of 20 in control
logic. It is listed in ``signoff/pending``. Its survivors over all modules:

* ``imd_orig_buffer_reset.sv:64`` and ``imd_neighbour_ref.sv:97``, as above.
* ``imd_pred_lane_project.sv:90``, bit 1 of a projection table entry inverted
  in search lane 1, and ``imd_pred_lane_window.sv:111``, bit 5 of a window
  bound inverted in search lane 0. A search lane's prediction is seen at the
  ports only where it changes a block's three best candidates, and each lane
  only ever takes every other candidate; the bench's pictures do not make the
  affected candidate win at the affected tile positions. A test is still to be
  written.
* ``lampanga_imd.sv:50``, ``scan_en`` inverted in the clock gates' test
  enable. The SRAM clocks then run in every cycle, but each read word is taken
  in the cycle after its access, before the next ungated edge, so no port
  changes. The SRAM models now return no word on a clock without enable, as
  the kit's model does, and the mutant is still unseen.

Runs mutants-4 and mutants-5
----------------------------

Run mutants-4, on the RTL of commit 010e05d, caught 25 of 30 over all modules.
``imd_orig_buffer_reset.sv:64`` is now caught by ``fabric_reset``, and
``imd_pred_lane_project.sv:90`` is no longer drawn. Two survivors are new,
``imd_neighbour_port.sv:91`` and ``imd_finalist_buffer.sv:41``. In the first
of them the luma frontier port never clears the valid flag of queue entry 2
when the entry drains to the store, so a read whose address matches the old
entry takes the old word from the queue in place of the newer one in the SRAM.
It needs a word written into entry 2 and written again before the queue wraps,
then read back before entry 2 is reused. Every block writes its column and row
words together, the row word second, so the row words of the 4x4 blocks that
are rewritten and read back at once (the right column of block (1,1), read as
the below-left neighbour of block (2,0)) land in entries 1 and 3 in every run.
Only a block with a 32-sample side writes three words, and the bench's
pictures had an even number of them before each such read.

The ``narrow`` run now answers it. Its first picture is 16x96 in place of
16x72, so the lower CTU is 32 lines high and holds seven blocks with a
32-sample side, and the 4x4 row words of the 128x8 picture that follows are
written into entries 2 and 0. A probe in a copy of the port, not committed,
counted the reads of a word written twice within the last four entries, by
the pair of entries that the two writes took:

=================  ==================  ==================
run                entries (1, 3)      entries (0, 2)
=================  ==================  ==================
narrow, 16x72      7                   0
narrow, 16x96      1                   7
wide               5                   0
=================  ==================  ==================

On the netlist the mutant now fails in the 128x8 picture::

    [47577] ERROR tag 0.2 shape 13 at (10,0): rank_data 640000750000006602000062, expected 640000750200006200000052

Run mutants-5 is mutants-4 with the new case. Every other verdict is
unchanged, and the bench and coverage pass on the RTL without mutants.

======================  ===========  ===========
draw                    mutants-4    mutants-5
======================  ===========  ===========
all, caught             25 of 30     26 of 30
all, proved equivalent  3 replaced   3 replaced
control, caught         18 of 20     18 of 20
control, proved equiv.  1 replaced   1 replaced
time                    688 s        1014 s
``narrow`` simulated    35 us        41 us
======================  ===========  ===========

The ``narrow`` run simulates 6 us more, about 0.8 s, against 50 s for all
twelve runs before the change. The times were taken with a sign-off run of
another tree on the machine, and mutants-5 ran at 3 jobs.

The four survivors over all modules are unseen at the ports for any input:

* ``imd_neighbour_ref.sv:97``, bit 6 of chroma top sample 30 stuck at 0 in
  the arm for samples above the block, as in mutants-2 (then line 82). The
  widest chroma block is 16 samples (shape 2), so the arm is never taken for
  sample 30.
* ``imd_pred_lane_window.sv:111``, bit 5 of the constant 48 inverted in
  ``right_hit`` for a 16x16 block in search lane 0. The 16x16 block still
  selects its above-right samples through the comparator for 32x8 blocks,
  whose constant is also 48 and which picks the same entries 48 to 50. The
  mutated constant 16 matches the 8x4 block, which then ORs entries 48 to 50
  into its planar above-right samples. For a block 4 high these are entries 39
  to 41 of the top row, and the reference builder sets every top entry past 2W
  to zero (``top_filled``), so the OR adds nothing. A probe in the lane found
  entries 48 to 50 zero on each of 1,724 planar tiles of 8x4 blocks in eleven
  runs. The prover would have to follow those zeros back through the slots
  into the builder.
* ``imd_finalist_buffer.sv:41``, the count of the finalist block buffer held
  in reset, so its full flag never rises. The flag cannot rise in the design
  either. A block enters the buffer when it goes onto the finalist lane and
  leaves when its last tile enters the port stage, and the finalist lane takes
  a tile only against one of six credits for the tiles between. Every block
  has three tiles at least (one luma tile for each rank of a 4x4 block), and
  every block in the buffer but the oldest and the one on the lane has all of
  them in that window. Four blocks would need at least 1 + 3 + 3 = 7 tiles, so
  the buffer holds three at most. A probe found three at most in every run,
  including the 2,000 cycles of ``pred_ready`` low in ``stalls``.
* ``lampanga_imd.sv:50``, ``scan_en`` inverted in the clock gates' test
  enable, as in mutants-3.

Both bars pass, so the pending row for the draw over all modules is removed.
The control draw keeps its two survivors, ``imd_scheduler.sv:259`` and
``imd_scheduler_shape.sv:177``, for the reasons given under mutants-2 (the
first then at line 217).

Tests for the survivors
-----------------------

The four survivors of mutants-5 were checked again against the RTL, each
with a hand-written copy of the mutant that was not committed.

Two of them change no port for any input. ``imd_neighbour_ref.sv:97`` takes
its arm for chroma top sample 30 only for a chroma block wider than 30
samples. The chroma instance takes ``log2w`` from a register that the gather
loads in every cycle with the luma ``log2w`` less one, and ``shape_log2w``
gives 2 to 5 for all sixteen shape codes, so no chroma block is wider than 16.
``imd_pred_lane_window.sv:111`` compares with 16 in place of 48. The 16x16
block still sets the 32x8 comparator, which picks the same entries 48 to 50,
and the value 16 matches only a block 8 wide and 4 high. Its entries 48 to 50
are top samples past twice the width for luma, which the reference builder
sets to zero, and for chroma (16x8 luma) entries past the end of the chroma
line or the zeros that pad the 49-entry chroma array to 97 entries. The
mutant therefore ORs only zeros into the planar above-right samples.

The other two are reached by legal inputs but not seen at the ports.
``lampanga_imd.sv:50`` opens every clock gate in functional mode, and
``imd_finalist_buffer.sv:41`` stops the count of a buffer whose ``full`` flag
cannot rise (its ``empty`` flag is left open, and the credits of the
finalist lane keep it at three blocks of four). Two checkers bound into the
RTL from the bench caught both: a clock gate that passes an edge with its
enable low while ``scan_en`` and ``scan_mode`` are 0, and a buffer count
that differs from the entries pushed and popped. With either mutant all
twelve runs failed, and without them all twelve passed (39.6 s). They were
not kept, because the sign-off command's rules for the bench say that it
does not reach inside the design, which a bound checker does. Both mutants
stay survivors until a check at the ports can see them, and the count of
caught mutants stays at 26 of 30.

Run mutants-6
-------------

The mutation check of CI's sign-off run on commit ``3bfb344`` (the RTL of
commit ``4a2c35c``, with PDPC, the gather masks and the two-row finalist
lane; ``signoff run --only lock,design,bench,coverage,mutants -j 8``) drew
from the changed RTL, so the draw moved:

======================  ===========  ===========
draw                    mutants-5    mutants-6
======================  ===========  ===========
all, caught             26 of 30     28 of 30
all, proved equivalent  3 replaced   4 replaced
control, caught         18 of 20     18 of 20
control, proved equiv.  1 replaced   0 replaced
time                    1014 s       639 s
======================  ===========  ===========

The survivors over all modules are ``imd_neighbour_ref.sv:97`` and
``imd_pred_lane_window.sv:111``, which no legal input reaches (above). The
two that a bound checker had caught, ``lampanga_imd.sv:50`` and
``imd_finalist_buffer.sv:41``, are no longer drawn. The control draw keeps
``imd_scheduler.sv:259`` and ``imd_scheduler_shape.sv:177``, for the reasons
given under mutants-2. Two of the four replaced mutants lie in code that the
PDPC change touched (``imd_pred_lane_taps.sv:124`` and
``imd_pred_lane_weights.sv:153``); the command's prover showed that neither
changes an output.

The control survivors, read again
---------------------------------

The reasons given under mutants-2 for the two control survivors were read
again against the RTL of commit ``707d576`` (the neighbour-loop change
included), since the first of them suggested that a picture whose width
changes could show it. Neither is reached by a legal input. This is a reading
of the RTL, written out here; no prover settled either mutant, and no test
was added.

* ``imd_scheduler.sv:259``: ``ctu_valid`` stuck at 1 as the condition of the
  picture-width load in state ``IDLE``. The mutant loads ``width_units`` in
  every idle cycle, and the design only in the cycle that leaves ``IDLE``;
  both load ``width_next`` of the same CTU in that cycle, so the register
  differs in ``IDLE`` only. There the shape walkers read it through
  ``columns``: ``in_picture`` and ``skip`` are gated by ``enable``
  (``state == RUN``), ``finished`` is loaded only in ``clear``
  (``state == LOAD``, after the load) or with an issue, and the walkers'
  ``stage_valid``, ``stage_last`` and ``wait_mask``, which do follow it in
  ``IDLE``, are cleared in ``LOAD``. A recon release counts only in ``RUN``
  (``recon_accept``). So a width that changes while the scheduler waits, or
  any value on the descriptor with ``ctu_valid`` low, leaves every later
  cycle as it would be.
* ``imd_scheduler_shape.sv:178`` (line 177 before the neighbour-loop change):
  ``!advance`` stuck at 1 in the 8x4 walker's term of ``stage_valid`` (shape
  11, instance ``g_shape[11]``). The mutant differs only in
  the cycle after an issue or a skip. After a skip the block was outside the
  picture, so ``in_picture`` was 0 and both give 0. After the issue of block
  i, the mutant sets ``stage_valid`` with the ``wait_mask`` of block i, which
  holds the bit of i's own window slot, and that bit was just cleared by the
  issue. ``ready`` then needs a release of that slot in the same cycle: of
  block i itself, which has not been predicted yet, or of block i-8 again,
  which the walker's own assertion on ``recon_age`` rejects as a repeated
  release. So ``ready`` is 0 in that cycle in both, and in the next cycle
  ``stage_valid`` and ``wait_mask`` are those of block i+1 in both.

Both stay listed as survivors of the control draw, unseen at the ports; the
count of caught control mutants stays at 18 of 20.

Run mutants-7
-------------

The mutation check of the whole sign-off run ``full-8`` (a clean checkout of
commit ``707d576``) drew its mutants from the RTL with the
neighbour-loop change and caught 28 of 30 over all modules (4 others proved
equivalent) and 18 of 20 in control logic. Its survivors are the four read
above: ``imd_neighbour_ref.sv:97`` and ``imd_pred_lane_window.sv:111`` over
all modules, ``imd_scheduler.sv:259`` and ``imd_scheduler_shape.sv:178`` in
control logic.

Run mutants-8
-------------

The mutation check of the whole sign-off run ``full-9`` (a clean checkout
of commit ``10c29fa``) drew its mutants from the RTL with the mend of the
three faults and caught 27 of 30 over all modules (4 others proved
equivalent) and 18 of 20 in control logic. The four survivors read above
stay (``imd_neighbour_ref.sv:97`` and ``imd_pred_lane_window.sv:111`` over
all modules, ``imd_scheduler.sv:268``, before ``:259``, and
``imd_scheduler_shape.sv:178`` in control logic). One is new:

* ``imd_finalist.sv:250``: ``rst`` stuck at 0 in ``!rst`` of the term that
  loads ``pred_last`` while the port is free. The mutant loads the skid or
  beat flag into ``pred_last`` during the internal reset, where the design
  loads 0. In those cycles ``pred_valid`` is loaded with 0 by the same
  condition, and the first load after the reset sets ``pred_valid`` and
  ``pred_last`` together. So the mutant differs only in ``pred_last`` while
  ``pred_valid`` is low, which the interface leaves undefined and no check
  at the ports can see. It stays listed as a survivor.


Run mutants-9
-------------

The mutation check of the whole sign-off run ``full-10`` (a clean checkout
of commit ``caf39b6``) drew its mutants from the RTL with the interleaving
search issue and the four slots of two lanes and up. Those modules and
generate blocks are not built at one lane, so no mutant was drawn in them.
It caught 27 of 30 over all modules (4 others proved equivalent) and 18 of
20 in control logic, with the survivors of ``mutants-8``:
``imd_neighbour_ref.sv:97``, ``imd_pred_lane_window.sv:111`` and
``imd_finalist.sv:250`` over all modules, ``imd_scheduler.sv:294`` (the same
``ctu_valid`` enable, moved from ``:268`` by the slot change) and
``imd_scheduler_shape.sv:178`` in control logic. The interleaving issue is
tested by the search unit bench and the top-level runs at two to six lanes,
which the sign-off command does not run.

Run mutants-10
--------------

The mutation check of the whole sign-off run ``full-11`` (a clean checkout
of commit ``21afa9c``) caught 27 of 30 over all modules (4 others proved
equivalent) and 18 of 20 in control logic, with the survivors of
``mutants-9``. The ``ctu_valid`` enable of the scheduler is now named by
``imd_scheduler.sv:296``, two lines further down since the scheduler took
its ``LANES`` parameter.
