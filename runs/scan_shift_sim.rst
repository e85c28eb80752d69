Scan shift simulation
=====================

``make scan-shift-sim`` traces every chain in the partition and top netlists
with ``scripts/netlist_trace.py chains`` and then shifts through all of them
in Icarus Verilog 13 with ``tb/scan/dbc_scan_tb.sv``. The trace starts at
each scan output and walks back through assigns and buffers to the
``AND2x2_ASAP7_75t_L`` that the scan stage names ``scan_out_gate_N``. It
accepts exactly that gate, with its B input on ``scan_en`` through buffers
only, and goes on from its A input through buffers and inverters to a QN, on
through that flip-flop's SI, and so on until it reaches a port. At the top, a
partition's scan output leads into that partition's own trace and then back
from its ``scan_in`` pin to a top port. The trace fails on any other cell in
the path, a missing or wrongly enabled output gate, a chain that starts at the
wrong ``scan_in``, a loop, a scan flip-flop on no chain, an SE not fed from
``scan_en``, a chain over 500 flip-flops or with more than one clock, a top
chain on the wrong clock (``scan_in[17]`` must be ``pclk``) and a top chain
that ends on a synchronizer's first stage. The flow's own chain list is not
read.

The bench runs ``clk`` and ``pclk`` together at 10 ns with ``test_mode`` at 1.
It shifts twice the longest chain and 16 cycles more of a 16-bit LFSR stream
into each ``scan_in`` bit, so the four partitions' broadcast chains get the
same stream. At every cycle after a chain's length each scan output must show
the stream delayed by that length, inverted when the count of ``SDFH`` stages
and inverters is odd. It then loads every chain, gives one capture edge with
``scan_en`` at 0, and unloads. The four die ports see different return inputs
(``dieN_rx_version`` 0x1111, 0x2222, 0x4444, 0x8888, and different
``rx_nak`` and ``tx_credit``), and every pair of partitions must unload at
least one known bit apart.

While the top had no netlist, ``TOP_NETLIST=rtl`` put four copies of the
partition netlist under the top's RTL. The RTL wires ``scan_in[9:0]`` to all
four partitions and their scan outputs to ``scan_out[39:0]``, and ties
``scan_out[47:40]`` low. The tracer then traces the partition alone and writes
the four copies into the chain table as the RTL wires them, so only the
simulation checks that wiring. Such a run covers the partition's ten chains
and nothing of the top's own.

Runs
----

The flow was rebuilt four times during this work. In the first rebuild the
output gate drove the scan pin directly. From the second on, the scan stage
put a ``BUFx2_ASAP7_75t_L`` port buffer behind each gate, and the trace passes
it like any other buffer. The third rerouted the partition and rebuilt the
top from its placement, and the fourth rerouted the partition again and gave
the top the same ``stitch.v`` as the third. The top's flow stopped each time
before its final netlist, so the top side always ran on its ``stitch.v``.

.. list-table::
   :header-rows: 1

   * - rebuild
     - partition
     - top
     - simulation
     - self-test
   * - first
     - ``stitch.v``
     - RTL
     - pass
     - pass
   * - first
     - ``final.v``
     - RTL
     - pass
     - pass
   * - first
     - ``final.v``
     - ``stitch.v``
     - pass
     - pass
   * - second
     - ``final.v``
     - RTL
     - pass
     - pass
   * - second
     - ``final.v``
     - ``stitch.v``
     - pass
     - pass
   * - third
     - ``final.v``
     - RTL
     - pass
     - not run
   * - third
     - ``final.v``
     - ``stitch.v``
     - pass
     - pass
   * - fourth
     - ``final.v``
     - ``stitch.v``
     - pass
     - pass

The figures below are from the last row, and the third rebuild's gave the
same ones. The simulation took about 2.6 minutes on one core and the
self-test about 2.8 minutes.

Chains
------

The trace finds the same chains, with the same first and last flip-flops and
lengths, as the chain lists that the scan stage wrote at both levels. All
14,031 scan flip-flops (4 x 2,934 and 2,295 in the top) are on exactly one
chain, and no chain passes an inverter, so polarity follows the length alone.

.. list-table::
   :header-rows: 1

   * - chains
     - scan-in
     - scan-out
     - clock
     - length
     - inverted at the scan-out
   * - partition *N*, chains 0 to 9
     - ``scan_in[9:0]`` (broadcast)
     - ``scan_out[10N+9:10N]``
     - ``clk``
     - 293 (chains 0, 1, 3, 5, 6, 8) or 294
     - on the 293-long chains
   * - top, chains 10 to 16
     - ``scan_in[16:10]``
     - ``scan_out[46:40]``
     - ``clk``
     - 320
     - no
   * - top, chain 17
     - ``scan_in[17]``
     - ``scan_out[47]``
     - ``pclk``
     - 55
     - yes

The shift of 656 cycles compared 337 to 602 cycles on each of the 48 chains
with no mismatch::

    netlist_trace: 48 chains, lengths 55 to 320, 14031 of 14031 scan flip-flops chained
    SHIFT flush of 656 cycles at 10.0 ns, scan_en = 1, test_mode = 1
    SHIFT     0        0         0     293         1       364           0
    ...
    SHIFT    46       16        46     320         0       337           0
    SHIFT    47       17        47      55         1       602           0

Capture
-------

The table gives the ones and unknown bits in each partition's unload, and the
known bits in which it differs from partition 0. Only the chains that differ
are listed.

.. list-table::
   :header-rows: 1

   * - chain
     - length
     - port 0
     - port 1
     - port 2
     - port 3
   * - 5
     - 293
     - 146 / 0
     - 146 / 0, 0 apart
     - 146 / 0, 0 apart
     - 146 / 0, 4 apart
   * - 7
     - 294
     - 138 / 0
     - 136 / 0, 10 apart
     - 137 / 0, 9 apart
     - 139 / 0, 9 apart
   * - 8
     - 293
     - 147 / 0
     - 146 / 0, 1 apart
     - 146 / 0, 1 apart
     - 146 / 0, 1 apart

The other seven chains unload identically in all four partitions, as they
should, because their flip-flops see no die input in one cycle. No unloaded
bit was unknown. Pairs of partitions are 9 to 14 known bits apart, so each
partition's broadcast chains give their own scan-out streams::

    SHIFT ports 0 and 1 unload 11 known bits apart
    SHIFT ports 0 and 2 unload 10 known bits apart
    SHIFT ports 0 and 3 unload 14 known bits apart
    SHIFT ports 1 and 2 unload 9 known bits apart
    SHIFT ports 1 and 3 unload 13 known bits apart
    SHIFT ports 2 and 3 unload 14 known bits apart
    SHIFT PASS

Under the top's RTL the same partition netlist differed on chain 7 alone, by
9 or 10 bits a pair, and most bits of chains 0 to 5 unloaded unknown, because
the spine inputs then come from the top's data registers, which have no reset
and are not on a chain.

Self-test
---------

``make scan-shift-sim-selftest`` traces the good netlists and plants two
faults in copies of the partition netlist. It passes only when all three of
these fail:

* the full check on a netlist in which the SI of one flip-flop past the middle
  of chain 0 takes the output of a gate in its D cone, which must stop at the
  trace of chain 0
* the simulation of that netlist against the good chain table, which must
  mismatch on ``scan_out[0]``, ``[10]``, ``[20]`` and ``[30]`` and on no other
  chain
* the trace of a netlist in which B of ``scan_out_gate_3`` takes ``test_mode``
  instead of ``scan_en``. Such a chain shifts correctly, so only the trace can
  catch it.

On the fourth rebuild's netlists::

    netlist_trace: SI of spine_err_corrected[0]$_SDFF_PN0_ (stage 148 of 293 on scan_out[0]) now takes _03490_
    netlist_trace: FAIL, dbc_die_port: chain to scan_out[0] passes OR3x1_ASAP7_75t_L _15389_ at net _03490_
    SHIFT mismatch scan_out[0] after shift 292: x, expected 1
    SHIFT mismatch scan_out[10] after shift 292: x, expected 1
    SHIFT mismatch scan_out[20] after shift 292: x, expected 1
    SHIFT mismatch scan_out[30] after shift 292: x, expected 1
    netlist_trace: FAIL, dbc_die_port: B of scan_out_gate_3 is not on scan_en
    scan-shift-sim-selftest: PASS, both planted faults failed the check

Chain 0 mismatched on 210 of its 364 compared cycles in each partition.

Not run and not covered
-----------------------

The top's ``final.v`` did not exist during these runs (the third rebuild of
the top stopped in global routing, at detailed placement, and the fourth was
still running at the end), so the top side ran
on its stitched, placed netlist, without its clock tree, hold buffers or
routing repairs. The partition side ran on its final netlist. Faults are
planted in the partition only, and none in a chain of the top's own.

The cells have no delays, so hold on the shift paths and clock skew between
chains are not simulated (sign-off times them in ``shift`` mode). The
memories start unknown and are never read in a known state, and only one
capture cycle is simulated, so this is no test of capture coverage.
