Partition placement
===================

Run ``die-place-d5`` in the run table, at ``ELASTIC_DEPTH = 5``. After the
power grid, every ``DFFHQN`` flip-flop is swapped for its ``SDFH`` twin
(2,934 of them). The chains are not stitched yet: each scan input takes its
own flip-flop's output and every scan enable takes ``scan_en``, so the load
and the enable tree are there for placement. Global placement is
timing-driven and routability-driven at a target density of 0.60, then
``repair_design``, ``repair_timing``, detailed placement and mirroring.
Timing uses the flow's SDC, which leaves ``scan_en`` and ``test_mode`` free,
with 5% OCV, 10% on the typical-only SRAM views and 30 ps of setup
uncertainty, at the slow corner with ideal clocks.

::

    === placement ===
    Design area 6267 um^2 53% utilization.
    vt: 1449 SLVT of 10794 cells (13.4%)
    worst slack max 72.8
    tns max 0.0

    === placement, func mode ===
    worst slack max 72.8

The worst path is a port path, from ``spine_enable`` (500 ps outside) through
the return-acceptance logic of ``dbc_replay_ctrl`` to its ``replaying``
register: 7 cells, arrival 811.7 ps, slack +72.8 ps. The worst register path
runs from the replay read register (``u_replay_buffer.g_bank[0].read_q[56]``)
through the replay decoder's syndrome tree (six XNOR levels) and the
uncorrectable flag to ``spine_err_uncorrected[1]``: 15 cells, arrival
756.5 ps, slack +123 ps. No path of the RTL is long at this clock.

``repair_design`` found one slew violation after the timing-driven placement
had already buffered 37, and ``repair_timing`` found no setup violation. The
electrical report has no slew, capacitance or fanout violator.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 4 (``die-place-d4``)
     - depth 5 (``die-place-d5``)
   * - cells after placement
     - 10,991
     - 10,794
   * - utilization
     - 53%
     - 53%
   * - WNS, flow SDC (ns)
     - +0.060
     - +0.073
   * - TNS (ns)
     - 0
     - 0
   * - worst hold, fast corner, ideal clock (ns)
     - -0.004
     - -0.006
   * - SLVT share
     - 11.3%
     - 13.4%

The picture (``runs/images/dbc_die_port_place.png``) shows the replay macros
along the die edge with the die port and replay read registers filling the
three channels and the band below the row, and the elastic buffer and send
path in the lower half, towards the spine pins.

Not done here: clock tree, hold repair, scan stitching and routing. Hold
before the tree is shown for reference only.
