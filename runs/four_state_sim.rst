Four-state reset simulation
===========================

``make four-state-sim`` runs ``tb/xcheck/dbc_xcheck_tb.sv`` in Icarus Verilog
13, first on the RTL of ``design.json`` and then on the partition and top
netlists (``DIE_NETLIST`` and ``TOP_NETLIST``, by default the final ones). The
bench drives every input of ``dbc_top`` to a fixed known value, runs ``clk`` at
0.943 ns and ``pclk`` at 10 ns, and holds ``rst_n`` and ``presetn`` low for 96
``clk`` cycles with ``scan_en`` and ``test_mode`` at 0. It releases both resets
together and runs 96 more ``clk`` cycles. From the 64th edge of the reset to
the end it samples 80 control bits at every falling edge of ``clk`` and fails
on the first X or Z of each:

* ``cp_wr_ready``, ``cp_draw_ready``, ``disp_grant_valid``,
  ``die0_tx_valid`` to ``die3_tx_valid``, ``apb_pready``, ``apb_pslverr``;
* ``scan_out[47:0]``, since ``scan_en`` is 0;
* each partition's ``spine_credit``, ``spine_ack_valid``,
  ``spine_err_corrected[1:0]`` and ``spine_err_uncorrected[1:0]``.

The window covers the late reset, the release and edges 5 and 6, at which the
core leaves reset, and 90 edges beyond. Data outputs are not judged; the bench
only prints how many of their 1,328 bits are still unknown.

Cell models come from ``scripts/sim_cell_models.sh``, which reads the ASAP7
LVT and SLVT Liberty files (TT) of the run-time platform with Yosys
``read_liberty`` and adds a latch model for every ``ICG`` cell, whose
statetable Yosys skips, and empty modules for taps, fillers and decaps. The
memories use the project's models in ``macros/`` and start unknown. There are
no delays, so the check is about reset values only.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - partition
     - top
     - result
     - unknown control bits
   * - RTL
     - RTL
     - pass
     - none
   * - ``synth.v`` (before scan)
     - placed, chains not stitched
     - pass
     - none
   * - placed, chains stitched
     - placed, chains not stitched
     - fail
     - ``scan_out[39:0]``
   * - after the clock tree, stitched
     - placed, chains not stitched
     - fail
     - ``scan_out[39:0]``

::

    XCHECK unknown scan_out[0] = x at 60000 ps, clk edge 64 of the reset
    ...
    XCHECK unknown scan_out[39] = x at 60000 ps, clk edge 64 of the reset
    XCHECK note: 1216 of 1328 data output bits unknown at the end (not judged)
    XCHECK 80 control bits, 128 samples, 96 clk edges after release, 40 unknown
    XCHECK FAIL

Every functional control output is known from the 64th edge of the reset on,
on the RTL and on every netlist. The scan outputs of the stitched partition
are not. ``flow/scripts/scan_stitch.tcl`` drives each scan output from the
last flip-flop of its chain through a buffer, and every partition chain ends
on a data register without reset: an elastic-buffer entry, a ``send_delta``
bit or a replay read register. In functional mode such a register stays
unknown until it is loaded, so the pin does too. The fix belongs to the scan
stage, not to the RTL. Either each scan output is gated with ``scan_en`` (one
``AND2`` per pin, which also stops the pins toggling with data in functional
mode), or each chain ends on a flip-flop with a reset. Until then the check
fails on the final netlists and stays a listed miss.

Self-test
---------

``make four-state-sim-selftest`` copies both netlists and cuts the reset of
two control flip-flops. ``scripts/netlist_trace.py cut-reset`` follows
``cp_wr_ready`` in the top and ``die_tx_valid`` in the partition back through
buffers to their flip-flops (``u_ingest.cp_wr_ready$_SDFF_PN0_`` and
``u_die_tx.die_tx_valid$_SDFF_PN0_``) and leaves their D pins undriven. It
passes only if the check fails and names ``cp_wr_ready`` and all four
``dieN_tx_valid``. On the placed netlists it passed::

    four-state-sim-selftest: cp_wr_ready reported unknown
    four-state-sim-selftest: die0_tx_valid reported unknown
    ...
    four-state-sim-selftest: die3_tx_valid reported unknown
    four-state-sim-selftest: PASS, the planted netlists failed the check

Not covered
-----------

Inputs are static, so no traffic, APB access or die return is simulated, and
an output that turns unknown only under traffic is not seen. The bench does
not test each reset alone or a reset in mid-traffic, which the testbench under
sign-off does on two-state simulators. The cell models have no timing, so a
race behind the clock tree or a glitch on a clock gate is not seen either.
