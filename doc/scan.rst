Lampanga-IMD scan
=================

Lampanga-IMD has full scan. Every flip-flop is a scan flip-flop except the
first stage of each synchroniser, which samples an asynchronous level and
stays a plain flop. The flops form 32 chains, one for each bit of
``scan_in`` and ``scan_out``, and each chain is clocked by one clock. The
RTL carries the scan ports and the clock gates' test enable
(``scan_en | scan_mode``). The scan flops and the chains are made in layout
by two hooks of the flow.

Chains
------

``flow/scan_swap.tcl`` runs right after the floorplan. It replaces each
``DFFHQN`` flop with the LVT scan flop ``SDFH`` of the same drive, under the
same instance name, and connects its scan enable to ``scan_en``. Both cells
have only an inverted output, so every register keeps its polarity.
Registers whose name contains ``first_stage`` (the first stage of
``imd_sync``, also inside ``imd_reset_sync``) are left plain. A flop with no
scan twin stops the run, and that cell must then be barred in synthesis.
The same hook joins the test enable of every clock gate that synthesis
inferred, which synthesis ties low, to the net that the wrappers' gates
already use (2,353 gates in run ``final-1``), so that the gated flops shift.

``flow/scan_stitch.tcl`` runs after the first global placement, which
places the cells without the pins. It traces each clock port through
buffers and clock gates to the flops it clocks, and shares the chains out
among the clocks so that the longest chain is as short as it can be. The
smallest clock takes the lowest chain numbers. Within a clock the flops are
cut into vertical stripes of equal count, one chain to a stripe. Each
chain snakes down and up through an even number of columns of its stripe,
as many as give it the shortest wire, so that both its ends lie near the
scan pins on the north edge. The few ``fabric_clk`` flops stand in two
groups far apart and take more columns than a dense ``core_clk`` stripe.

==========  ======  ===========  =================
clock       flops   chains       length
==========  ======  ===========  =================
fabric_clk  589     0            589
core_clk    25,445  1 to 31      820 or 821
==========  ======  ===========  =================

These are the figures of the RTL at the time of writing, and the stitch
prints them for every run (these are run ``final-1``'s). A full shift then
takes 821 cycles. The core
clock gates are open whenever ``scan_en`` or ``scan_mode`` is
high, so gated and free flops of ``core_clk`` share a chain without a
lockup latch, and no chain crosses between the clocks.

Each flop passes ``QN`` to the next flop's ``SI``, so a chain inverts at
every flop, and a bit leaves a chain of odd length inverted. The stitch
also drives each ``scan_out`` bit from its chain's last flop through a
``BUFx2`` of its own, in place of the constant that synthesis left there,
and builds a tree of ``BUFx4`` cells for ``scan_en`` in which no net drives
more than 32 loads (871 buffers on two levels in run ``final-1``). These
buffers are dont_touch, because the buffer removal that starts the next
global placement would take them out otherwise.

The stitch writes ``scan_chains.txt`` into the flow's results folder. Each
chain starts with a line that gives its number, clock, length, scan input
and scan output, followed by its flops from ``scan_in`` to ``scan_out``,
one a line, named as in the netlist::

    chain 0 fabric_clk 589 scan_in[0] scan_out[0]
      u_ingest.beat_data[53]$_DFF_P_

The hooks are set in ``flow/config.mk``:

.. code-block:: make

   export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
   export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

Note that the flow skips the first global placement when every pin is
already placed, and the stitch then stops because the flops have no place.
Each scan flop is 0.0729 um2 larger than its plain twin (0.3645 against
0.2916 um2 at x1), so the swap adds about 2,100 um2 of cells after the
outline has been sized.

Scan shift check
----------------

You run the shift check on a stitched netlist with the chain file of the
same layout:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py NETLIST.v --chains RESULTS/scan_chains.txt

The script builds ``tb/scan/scan_shift_tb.sv`` in Verilator, in
``build/scan/shift/``, with cell models made from the kit's Liberty files
and with the project's SRAM models. It keeps only the cells that can reach
a scan input, scan enable, clock pin or scan output, since a scan flop in
shift ignores its D input. Both clocks run at 10 ns with ``scan_en`` and
``scan_mode`` high. The testbench does the following:

* It shifts a random pattern through every chain and compares each bit at
  ``scan_out`` with the bit that went in one chain length earlier.
* It reads every flop named in the chain file and compares it with the bit
  that its place predicts.
* It loads each flop with one bit of its own place number at a time, and
  reads the flops again after each load, so a misplaced or misnamed flop
  fails whatever the pattern.

The script reports each chain and ends with ``scan_shift: N passed, N
failed``. It exits with 1 when a chain fails. The build takes about
three minutes for the current design, and the shift a few seconds.

``tests/cases/scan_bad/`` holds a small stitched netlist, its true chain
file ``chains.txt``, and ``bad_chains.txt``, in which chain 0 has lost a
flop and chain 1 names two flops in swapped order. The check must pass on
the first and fail both chains of the second:

.. code-block:: sh

   python3 scripts/scan_shift_sim.py tests/cases/scan_bad/netlist.v \
       --chains tests/cases/scan_bad/bad_chains.txt --out build/scan/shift_bad

Reset X check
-------------

The reset check runs ``tb/xcheck/reset_xcheck_tb.sv`` in the four-state
simulator, on the RTL and on a netlist with the kit's cell models. The
simulator's command lines are in ``tools/xcheck.mk``.

.. code-block:: sh

   scripts/reset_xcheck.sh                      # RTL and build/synth/lampanga_imd.v
   scripts/reset_xcheck.sh --netlist NETLIST.v  # one netlist

Every data input and ``scan_in`` is unknown throughout, the valid inputs
are low, and the ready inputs are high. From the moment the first reset
reaches the outputs, the testbench samples ``pred_valid``, ``pred_last``,
``recon_ready``, ``rank_valid`` and ``rank_last`` on every core cycle and
``s_axis_tready`` on every fabric cycle. It runs a reset of both domains, a
core reset alone, a fabric reset alone and both again, each followed by 200
core cycles. Any unknown sample fails the run.

Neither check covers capture, fault coverage or the timing of shift.
