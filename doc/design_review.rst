Dampel-DBC design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below had a failing case, and
the plan was changed as shown. A second review of the plan added the cases in
the second table. The last column names the testbench run (``+test=NAME``), the
model or the flow run that covers each row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An APB reset returned the registers to no die enabled. The gate then saw
       every die as done and granted draws whose deltas were still in the FIFO,
       and the fan-out sent those deltas to no die.
     - The configuration lives in the ``clk`` domain and only ``rst_n`` resets
       it. ``presetn`` resets the APB slave and the ``pclk`` side of the
       crossing.
     - ``apb_reset``: APB reset in mid-traffic with draws waiting, every stream
       and grant checked
   * - R2
     - serious
     - A die enabled after a drain had nothing outstanding until its first
       delta arrived, so a draw accepted with the next write was granted before
       that write reached the die. An old acknowledged version could also be
       compared across the wrap.
     - Enables apply at the stamp and can be set only before the first stamp
       after a core reset. A later set has no effect and is not kept.
     - ``enables``: enable before the first write, enable written after
       traffic, draw in the cycle of the first write
   * - R3
     - serious
     - Disabling a stalled die left its buffer, credits and replay pointers
       stale, so a re-enable sent old deltas out of order and saw the replay
       buffer as full.
     - Each delta carries its stamp-time mask. A disabled die still gets what
       was stamped for it, the gate waits for it up to its last version, and
       ``spine_enable`` falls only after that. No re-enable before a core reset.
     - ``enables``: disable in mid-traffic with draws naming the die; link
       model with disable
   * - R4
     - serious
     - After a core reset the dies returned credits while the partitions were
       still held in reset by the synchronizer, so the first credits were lost
       and the broadcast could stall for good.
     - The release edge is specified (edge 5, or 6 with a late synchronizer),
       and dies return credits from edge 6. Earlier credits are ignored.
     - ``core_reset``: core reset in mid-traffic, a stray credit at edge 4, an
       access and credits in the first accepting cycles
   * - R5
     - moderate
     - Error counters on ``pclk`` could count at most about one event in ten
       of a stuck bit that is corrected on every delta, and two decoders shared
       one pulse.
     - Saturating counters in the ``clk`` domain, one per partition and
       decoder, read through the handshake. ``spine_err_*`` are two bits wide.
     - ``errors``: a single-bit error injected on every delta, counters
       read back exactly
   * - R6
     - moderate
     - A double error in granule 4 corrupted the version that addressed the
       replay buffer, so the replay read the wrong slot and the die NAKed
       forever.
     - Each partition keeps its own next version for the replay address and
       ``die_tx_version``. A version field that disagrees counts as
       uncorrectable.
     - ``errors``: double error in the version field, stream continues in
       order
   * - R7
     - serious
     - A draw accepted with a write read the version counter before the write
       was stamped and was granted before the write reached any die, also when
       the write stages stalled on a full FIFO.
     - The draw records the counter's value after the same stage's write, and
       the ingest stages never stall (back-pressure is at the port).
     - ``latency`` (write and draw on one edge) and ``backpressure`` (the same
       into a full FIFO); pipeline model
   * - R8
     - serious
     - Grant latency counted from the last acknowledgment read about 100 cycles
       for a draw that arrived after its acknowledgments, and ingest latency
       counted queueing during a replay. Through the epoch table a satisfied
       draw took exactly 7 cycles.
     - Grant latency counts from the latest of the last acknowledgment, the
       acceptance and the edge after the previous grant. A draw loads a free
       gate register directly (edge 5). Ingest latency is measured without
       credit shortage or NAKs.
     - ``workload`` and ``latency`` print both figures; goals in the top's
       limits
   * - R9
     - moderate
     - Choosing the elastic-buffer depth for cell count alone could pick 2,
       which gives 67% throughput on the 3-cycle credit loop.
     - The depth is never below the loop length, and a spine register stage
       raises that minimum.
     - ``workload`` at the chosen depth prints ``delta_rate_pct``
   * - R10
     - moderate
     - The replay macro row (3 x (16.72 + 16 + 16.72) = 148.32 um) was wider
       than the 148 um core, and smaller depths shrink the core further.
     - Channel width = (core width - 100.32 um) / 3, at least 14 um; below a
       core width of 142.3 um the row sets the width.
     - floorplan check in CI: macros inside the core, channel width, taps
   * - R11
     - serious
     - The spine carried about 410 nets in 10 um. After the 25% global-route
       reserve and the rails, about 338 tracks were left, so it overflowed.
     - Only the bus and the eastern valids and credits use the spine (364
       nets), with no rows in it save the two repeater islands (16.2 um of
       each pair of partitions' 143 um, added for R13). Eastern returns, enables,
       clock and reset run down the middle channel and along the south
       channel.
     - first global route of the top: overflow and spine congestion picture
       in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - With the enables cleared by a core reset, a die's initial credits
       arrived while its ``spine_enable`` was low and were dropped. Once the
       die was enabled the partition held no credits, and the broadcast
       stopped for every die.
     - Die credits are counted whenever the core is out of reset.
       ``spine_enable`` gates only acknowledgments and NAKs.
     - ``enables``: credits returned before the enable, then full traffic
   * - S2
     - serious
     - The die mask beside each FIFO entry had no protection, so one upset bit
       dropped a delta from one die's stream and shifted every later version
       on that die by one.
     - Three copies of the mask are stored in the spare FIFO bits and voted at
       the FIFO output.
     - ``errors``: injection into one stored mask copy, every stream
       checked
   * - S3
     - serious
     - A draw naming a die that was never enabled (or was disabled long ago)
       compared 32,768 with that die's frozen version 0 across the wrap, saw
       it as not reached and blocked every later grant.
     - A disabled die that has acknowledged its last stamped version exactly,
       or was never enabled, counts as satisfied without a comparison.
     - ``wrap``: writes past 65,535 with a never-enabled die in the draw masks
   * - S4
     - moderate
     - The release edge was one fixed edge, but an asynchronous ``rst_n`` can
       be captured one edge later. A die that sent its first credit at that
       edge would lose it.
     - Release is specified as edge 5 or 6, and dies return credits from edge 6.
       The reset runs vary the die's first credit edge.
     - ``core_reset``
   * - S5
     - moderate
     - An enable written after the first stamp was "held until the next core
       reset", which also clears it, so its outcome was undefined.
     - An enable set after the first stamp has no effect and is not kept;
       software sets it again after the core reset.
     - ``enables``: late enable reads back 0 and the die gets nothing

Review of the revision
----------------------

The revision after the first full pass (boundary buffers, the north channel,
the register-file grid and the M8 and M9 mesh, repeaters on the long nets)
was reviewed in turn. Its findings continue the first table's numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - serious
     - The die ports' budget rested on the old grid's +1.0 ps at the die
       outputs and +4.3 ps of hold at the die inputs, but the only sign-off
       on a mesh read -17.2 ps and -2.9 ps. A port buffer costs 22 to 26 ps
       at the slow corner, and the eastern partitions' clock pins arrived
       about 40 ps after the western ones.
     - The die ports' budget is read from a run on the revised grid with the
       buffer cells named (BUFx4f_ASAP7_75t_SL on the die outputs,
       BUFx2_ASAP7_75t_L on the die inputs). The partitions' registers are
       clocked 40 ps ahead of the top's, and the trunk's wide wires keep its
       east side from lagging after routing. The partition's die inputs take
       the top's hold budget of 0, and the top repairs die-input hold on its
       own port buffers, with a 25 ps guard in its flow constraints on the
       command-processor and die inputs, since flat timing counts the
       budgets from a register that arrives about 18 ps earlier at SS.
     - ``top-route-13`` (global route and sign-off of the revised top): setup
       and hold at every die port, spine pin and die input at SS, TT and FF,
       and flat timing; ``top-signoff-18`` (every die port, spine pin and die
       input at SS, TT and FF in both modes: setup +41.0 ps at SS, on a die
       output, hold +5.1 ps at FF) and flat timing of it with
       ``die-signoff-11`` in 12 sessions (PASS; die inputs +77.0 ps of setup
       at SS, where ``top-signoff-17`` read -0.2 ps)
   * - R13
     - serious
     - The denser grids reopened slew: 5 to 8 pins over 320 ps on the mesh,
       139 to 168 with register-file straps, whose effect was never separated
       from the partitions' M7 straps. A scan-output buffer in a channel that
       its net merely crosses still drives most of that net.
     - Each part of the grid was probed alone on the old routed database
       before adoption, the register-file grid first. The bus gets a fixed
       BUFx12f driver per bit at the spine's mouth, and the scan outputs,
       the APB read side, ``scan_en`` and ``test_mode`` get port buffers at
       the east edge and repeaters every 80 um, fixed before repair and
       routing. The bus bits' western halves, 160 um with no row on the
       way, stayed over the limit when global routing put them on M2
       (``top-route-14`` to ``top-route-19``), so a repeater island halfway
       along the western spine cuts each into two runs of about 80 um. The
       eastern halves, as long, brought up to 393 ps to the eastern
       partitions' input cells in flat timing, which neither level's
       sign-off sees; a second island halfway along the eastern spine cuts
       them the same way.
     - slew at sign-off of ``top-route-13`` in both modes at SS, TT and FF
       (``top-signoff-8``: two pins over, on ``test_mode`` and one bus bit,
       traced in the top sign-off record) and of ``top-route-14``
       (``top-signoff-10``: one bus bit at 321.1 ps, open) and of the flow
       with both islands (``top-signoff-15``: one top scan output at 336
       ps, whose chain run then got repeaters; ``top-signoff-17``: no pin
       over, worst 310.7 ps; ``top-signoff-18``: no pin over, worst 301.8
       ps); flat timing's slew check on the partitions' own cells (no pin
       over in any of 12 sessions on ``top-signoff-18``); the probe table in
       the power-grid record
   * - R14
     - minor
     - The revision gave 58,000 placed cells, which is the four partitions
       alone, and the size limit at twice the plan read as a relaxation.
     - Sizes are stated by stage in the specification. The limit stays at
       twice each level's planned size, to catch a runaway netlist rather
       than to hold the size.
     - the size check at both levels; the specification's sizes by stage
