Four-state reset simulation
===========================

``make four-state-sim`` runs ``tb/xcheck/dbc_xcheck_tb.sv`` in Icarus Verilog
13, first on the RTL of ``design.json`` and then on the partition and top
netlists (``DIE_NETLIST`` and ``TOP_NETLIST``, by default the final ones).
With ``TOP_NETLIST=rtl`` the partition netlist is simulated under the top's
RTL, which covers the partition only. The bench drives every input of
``dbc_top`` to a fixed known value, runs ``clk`` at 0.943 ns and ``pclk`` at
10 ns, and holds ``rst_n`` and ``presetn`` low for 96 ``clk`` cycles with
``scan_en`` and ``test_mode`` at 0. It releases both resets together and runs
96 more ``clk`` cycles. From the 64th edge of the reset to the end it samples
80 control bits at every falling edge of ``clk`` and fails on the first X or Z
of each:

* ``cp_wr_ready``, ``cp_draw_ready``, ``disp_grant_valid``,
  ``die0_tx_valid`` to ``die3_tx_valid``, ``apb_pready`` and ``apb_pslverr``
* ``scan_out[47:0]``, since ``scan_en`` is 0
* each partition's ``spine_credit``, ``spine_ack_valid``,
  ``spine_err_corrected[1:0]`` and ``spine_err_uncorrected[1:0]``

The window covers the late reset, the release and edges 5 and 6, at which the
core leaves reset, and 90 edges beyond. Data outputs are not judged. The bench
only prints how many of their 1,328 bits are still unknown.

Cell models come from ``scripts/sim_cell_models.sh``, which reads the ASAP7
LVT and SLVT Liberty files (TT) of the run-time platform with Yosys
``read_liberty`` and adds a latch model for every ``ICG`` cell, whose
statetable Yosys skips, and empty modules for taps, fillers and decaps. The
memories use the project's models in ``macros/`` and start unknown. There are
no delays, so the check is about reset values only.

Scan outputs in functional mode
-------------------------------

The earlier runs failed on the scan outputs. ``flow/scripts/scan_stitch.tcl``
drove each scan output from the last flip-flop of its chain through a buffer.
Every partition chain ends on a data register without reset (an
elastic-buffer entry, a ``send_delta`` bit or a replay read register), and so
did four of the top's eight chains (``u_fanout.spine_delta`` bits on
``scan_out[43]``, ``[44]`` and ``[46]``, and ``u_apb_slave.request_wdata[3]``
on ``scan_out[47]``). In functional mode such a register stays unknown until
it is loaded, so the pin did too::

    XCHECK unknown scan_out[0] = x at 60000 ps, clk edge 64 of the reset
    ...
    XCHECK unknown scan_out[39] = x at 60000 ps, clk edge 64 of the reset
    XCHECK 80 control bits, 128 samples, 96 clk edges after release, 40 unknown
    XCHECK FAIL

The scan stage now drives each scan output through an ``AND2x2_ASAP7_75t_L``
named ``scan_out_gate_N``, with A from the last flip-flop's QN and B on
``scan_en``, and a port buffer behind it. The pin is held low in functional
mode and also stops toggling with data. The chains themselves are unchanged,
and the scan trace accepts exactly this gate at the end of a chain.

To confirm the cause on the rebuilt partition, B of all ten gates in a copy of
its ``stitch.v`` was tied to 1, which makes each gate a buffer again. That copy
failed with the same 40 unknown scan outputs, and the unchanged ``stitch.v``
passed.

Results
-------

The flow was rebuilt four times during this work. In the first rebuild the
output gate drove the scan pin directly. From the second on, the scan stage
put a ``BUFx2_ASAP7_75t_L`` port buffer behind each gate. The third and fourth
rerouted the partition, and both gave the top the same ``stitch.v``. The top's
flow stopped each time before its final netlist, so the top side always ran on
its ``stitch.v``.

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
   * - placed, output buffers
     - placed, chains not stitched
     - fail
     - ``scan_out[39:0]``
   * - after the clock tree, output buffers
     - placed, chains not stitched
     - fail
     - ``scan_out[39:0]``
   * - ``stitch.v``, output buffers
     - ``stitch.v``, output buffers
     - fail
     - ``scan_out[39:0]``, ``[44:43]``, ``[47:46]``
   * - first rebuild, ``stitch.v`` with B of the gates tied to 1
     - RTL
     - fail
     - ``scan_out[39:0]``
   * - first rebuild, ``stitch.v``
     - RTL
     - pass
     - none
   * - first rebuild, ``final.v``
     - RTL
     - pass
     - none
   * - first rebuild, ``final.v``
     - first rebuild, ``stitch.v``
     - pass
     - none
   * - second rebuild, ``final.v``
     - RTL
     - pass
     - none
   * - second rebuild, ``final.v``
     - second rebuild, ``stitch.v``
     - pass
     - none
   * - third rebuild, ``final.v``
     - RTL
     - pass
     - none
   * - third rebuild, ``final.v``
     - third rebuild, ``stitch.v``
     - pass
     - none
   * - fourth rebuild, ``final.v``
     - fourth rebuild, ``stitch.v``
     - pass
     - none

The first five rows are earlier runs, before the scan stage gated its
outputs. The simulation of the last row took 17 seconds::

    four-state-sim: partition build/shift/netlists/dbc_die_port_final_1740.v, top build/shift/netlists/dbc_top_stitch_1646.v
    XCHECK note: 1216 of 1328 data output bits unknown at the end (not judged)
    XCHECK 80 control bits, 128 samples, 96 clk edges after release, 0 unknown
    XCHECK PASS

.. list-table::
   :header-rows: 1

   * - netlists
     - scan output driver
     - unknown scan outputs
   * - ``stitch.v`` of both levels, before the gates
     - ``BUFx2_ASAP7_75t_L``
     - 44 of 48
   * - partition ``final.v`` and top ``stitch.v``, second to fourth rebuilds
     - ``scan_out_gate_N``, then ``BUFx2_ASAP7_75t_L``
     - 0 of 48

Self-test
---------

``make four-state-sim-selftest`` copies the netlists and cuts the reset of
two control flip-flops. ``scripts/netlist_trace.py cut-reset`` follows
``cp_wr_ready`` in the top and ``die_tx_valid`` in the partition back through
buffers to their flip-flops (``u_ingest.cp_wr_ready$_SDFF_PN0_`` and
``u_die_tx.die_tx_valid$_SDFF_PN0_``) and leaves their D pins undriven. It
passes only if the check fails and names every planted output. Under the
top's RTL only the partition's fault is planted. On the fourth rebuild's
partition ``final.v`` and top ``stitch.v`` it passed::

    four-state-sim-selftest: cp_wr_ready reported unknown
    four-state-sim-selftest: die0_tx_valid reported unknown
    ...
    four-state-sim-selftest: die3_tx_valid reported unknown
    four-state-sim-selftest: PASS, the planted netlists failed the check

Not run and not covered
-----------------------

The top's ``final.v`` did not exist during these runs (the third rebuild of
the top stopped in global routing, at detailed placement, and the fourth was
still running at the end), so the top side ran
on its stitched, placed netlist, without its clock tree, hold buffers or
routing repairs.

Inputs are static, so no traffic, APB access or die return is simulated, and
an output that turns unknown only under traffic is not seen. The bench does
not test each reset alone or a reset in mid-traffic, which the testbench under
sign-off does on two-state simulators. The cell models have no timing, so a
race behind the clock tree or a glitch on a clock gate is not seen either.
