Runs
====

Each run that decided something has a record beside this file. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views and 30 ps of setup uncertainty, with ideal clocks before the tree. "flow
SDC" leaves ``scan_en`` and ``test_mode`` free at the functional period, so it
also times the scan enable at 0.943 ns. ``func`` sets both to 0, as the
sign-off mode does. Figures that rest on the SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 10 10 10 10

   * - run
     - level
     - stage reached
     - WNS ``func`` (ns)
     - TNS ``func`` (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - ``die-synth-d4``
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,486 cells, 5,812 um2
   * - ``die-synth-d5``
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,372 cells, 5,876 um2
   * - ``die-place-d4``
     - partition
     - placement
     - +0.053
     - 0
     - not judged (ideal clock)
     - \-
     - not run
     - 10,991 cells, 53%
   * - ``die-place-d5``
     - partition
     - placement
     - +0.073
     - 0
     - not judged (ideal clock)
     - \-
     - not run
     - 10,794 cells, 53%, core 142.344 x 83.700 um
   * - ``top-synth``
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,129 cells (10,118 standard cells)
   * - ``top-place-d5``
     - top
     - placement
     - +0.190
     - 0
     - not judged (ideal clock)
     - \-
     - not run
     - 11,159 cells, die 402.832 x 189.516 um
   * - ``top-groute-d5``
     - top
     - global route
     - -0.734
     - see record
     - \-
     - 277 (spine 0)
     - not run
     - \-

With the flow SDC the top reads -0.232 ns at placement and -0.947 ns at global route. Those paths run from
``scan_en`` into the partitions' scan enables, which only the ``shift`` mode
times, at 10 ns. The SLVT share after placement is 13.4% in the partition and
9.6% at the top, against a limit of 32%.

At global route the top misses ``func`` by 0.734 ns on the spine bus to the
eastern partitions: placement sized those drivers against a straight-line
estimate, and the routed wires run round the partitions. A timing repair on
global-route parasitics and a repeater plan for the eastern half come next
(``top_global_route`` record). The overflow lies at the north die edge, where
each top die pin meets its partition's pin, and none is in the spine. The full
run list is in ``table.rst``.

The partition records are ``die_port_synthesis``, ``die_port_floorplan`` and
``die_port_placement``; the top's are ``top_floorplan`` and the global-route
record where present. The pictures in ``images/`` are tagged with the make
target that drew them.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - protocol models (``make model``)
     - both pass: link model 84,662 states, pipeline model 35,741 states. The
       pipeline model found a NAK lost at the read of the last replayed
       version; the rule was changed (specification, Protocol models)
   * - bench, both levels
     - 9 runs pass in about 10.4 s; ``delta_rate_pct`` 100,
       ``ingest_latency_cycles`` 8, ``grant_latency_cycles`` 5
   * - mutants, top
     - 27 of 30 caught (bar 26), 19 of 20 in control logic (bar 14)
   * - mutants, partition
     - 27 of 30 caught, 19 of 20 in control logic
   * - CI (``make ci``) in a fresh clone
     - about 17 minutes; the first pass found the two faults fixed in the
       commit that follows it (a black-box netlist that OpenSTA could not
       read, and a self-test that could not turn a firm macro)

The mutants that survive are listed here because a port-level test can't
reach them. Three are single bits of the decoders' correction logic at data
positions that ERR_INJECT never flips, since it flips data bits 0 and 1 of a
granule and bits 48 and 49 of granule 4. One is ``spine_ack_valid`` stuck at 1,
which only makes the top capture the same acknowledged version every cycle.
One is the reset of the replay read-capture flag, which differs only inside a
core reset.
