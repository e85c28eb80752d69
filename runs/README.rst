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
* ``gate_repair``: the dispatch gate and ready reset repair, the macros'
  check margin, and the layout of both levels that followed;
* ``coverage``, ``targets``, ``flat_timing``, ``scan_shift_sim`` and
  ``four_state_sim``: the project's own checks.

The pictures in ``images/`` are tagged with the make target that drew them.
The ``runs/signoff.csv`` rows of both levels are written by ``signoff run
--record``.

RTL freeze
----------

The RTL is frozen at commit e4cbea7, the last RTL change: the dispatch gate
judges draws correctly however far the versions move while they wait, and
the port readies enter reset one edge ahead of the core (record
``gate_repair``, failing bench cases in the ``gate`` and ``core_reset``
runs). The change before it was commit 111a2a8 (the APB read holding
register of ``dbc_config`` lost its reset; bench case ``apb_read_reset``,
now part of the ``apb_access`` run). Bench, coverage and mutants pass at both
levels on it. A later RTL change needs a reason from a report, a review or a
failing test.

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
   * - mutants, top (``mutants-port-bench``)
     - 27 of 30 caught (bar 26), 19 of 20 in control logic (bar 14), as in
       ``mutants-freeze``
   * - mutants, partition (``mutants-port-bench``)
     - 30 of 30 caught, 20 of 20 in control logic, against 27 and 19 in
       ``mutants-freeze``. The top-level bench alone, which is what binds at
       a release, still catches 27 and 19
   * - CI (``make ci``) in a fresh clone
     - about 17 minutes; the first pass found the two faults fixed in the
       commit that follows it (a black-box netlist that OpenSTA could not
       read, and a self-test that could not turn a firm macro). On a new
       machine, 9 of 9 steps passed on commit 2ba112e in 1,122 s and on
       aac3f34 in 1,034 s (``runs/release.rst``), and after the gate
       repair on 59028f3 in 742 s, on 03f1f33 in 848 s and on 4dc20a5 in
       795 s

Both mutant runs use the commands of ``make mutants``. ``mutants-freeze`` ran
on the bench as it stood at the RTL freeze. ``mutants-port-bench`` added
coverage and ran after two changes to the bench. The partition now has a bench
of its own, ``dbc_die_port_tb``, which sign-off runs beside the top-level one
(runs ``send_errors`` and ``link``). It drives the spine pins directly. It flips
every bit of every granule on the send path once, flips each bit again together
with the parity bit, and flips data bits in threes for every syndrome that names
no position. In every cycle it checks ``spine_ack_version`` and
``spine_ack_valid`` against the returns that the partition has used. The
top-level ``errors`` run now gives every partition each of the four kinds of
replay-buffer injection, and leaves out some partitions each time, which are
then checked for no error. The new bench caught all four partition survivors of
``mutants-freeze``. These were three in the send decoder and
``spine_ack_valid`` stuck at 1.

The four mutants that survive at the top are listed below, because no test at
the top's pins can reach them. They are numbered as in the draw of
``top-signoff-21``, where the send decoder's mutant is 28 (29 in release
1.0's draw). ERR_INJECT flips data bits 0 and 1 of a granule,
bits 48 and 49 of granule 4 and bits 0 and 1 of an epoch-table entry. Nothing
else puts an error into a stored word.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - why no port-level test reaches it
   * - 3
     - partition 1, replay decoder, granule 3: the correction of data bit 6
       compares the syndrome with 3 instead of 11
     - replay-buffer injection reaches granules 0 and 4 only, at the top and
       at the partition
   * - 16
     - epoch table: the correction of entry bit 21 (version bit 1) is stuck
       at 0
     - epoch-table injection flips the draw ID's bits 0 and 1 only
   * - 28
     - partition 1, send decoder, granule 0: data bit 16 (syndrome 22) is
       never corrected
     - at the top the spine carries the FIFO's word, which is flipped only at
       the bits above. The partition's ``send_errors`` flips this bit and
       fails with the same fault planted in the partition's decoder
   * - 100 (control)
     - partition 0: the replay read-capture flag loses its reset
     - the first edge of a reset ends any replay, so the flag is cleared at
       the second edge anyway and differs only inside the reset. The top
       holds ``rst_n`` low for at least 64 cycles
