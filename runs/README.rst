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

The rows above are the trial netlist's. The full run list, with the layout
runs and sign-off runs that followed, is in ``table.rst``. The records are:

* ``die_port_synthesis``, ``die_port_floorplan``, ``die_port_placement`` and
  ``die_port_clock_tree``: the partition up to its tree;
* ``die_port_signoff``: the partition's route, the flow's extraction and the
  sign-off runs that ended in SIGNOFF PASS (excerpt in
  ``signoff/dbc_die_port.txt``);
* ``top_floorplan``, ``top_global_route`` and ``top_route``: the top's
  floorplan, its first global routes, and its clock tree, bus repeaters,
  balance stage, partitions' clock trunk, route and slew ECO;
* ``top_signoff``: the top's sign-off runs and the checks that stand in for
  the items sign-off can't judge at the die ports (excerpt in
  ``signoff/dbc_top.txt``);
* ``top_power_grid``: the analysis of the top's static drop, the denser
  grids that it led to, and the two runs on them;
* ``make_signoff``: the runs of ``make signoff`` from a clean checkout;
* ``coverage``, ``targets``, ``flat_timing``, ``scan_shift_sim`` and
  ``four_state_sim``: the project's own checks.

The pictures in ``images/`` are tagged with the make target that drew them.
The ``runs/signoff.csv`` rows of both levels are written by ``signoff run
--record``.

RTL freeze
----------

The RTL is frozen at commit 111a2a8, the last RTL change (the APB read
holding register of ``dbc_config`` lost its reset, so that a read whose
acknowledge is crossing when a core reset starts still returns its value;
bench run ``apb_read_reset``). Bench, coverage and mutants pass at both levels
on it. A later RTL change needs a reason from a report, a review or a failing
test.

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
