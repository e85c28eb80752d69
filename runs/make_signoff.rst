make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS from a checkout, runs ``signoff
run`` at each level (recorded) and then the project's own checks. It was
started in a fresh clone (build folder inside the clone, 8 threads) five
times in one session. Four runs were stopped at a flow change; the fifth,
of commit 1f61061, built both levels to GDS and signed off the partition,
and was stopped at the end of the session (see below).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - how far it ran
     - why it was stopped
   * - 849ccc7
     - the partition's detailed route
     - the flat-timing change (abutted die ports) was to be in the run
   * - b32dcb6
     - the partition to its views; the top to detailed route
     - the same flow's top ECO, run ahead in the build folder, stopped on
       ``apb_prdata[14]`` (a net to an output port across the middle
       channel); fixed in e9d5dc0
   * - e9d5dc0
     - the partition's first stages
     - the build folder's run of the same flow stopped again in its ECO, on
       ``scan_out[0]`` (a net that the flow keeps), and M5 and M7 over the
       core were to go back to their old pitches
   * - 1e94423
     - the partition to its views; the top to its ECO
     - the denser grid left 139 slew misses after detailed routing in the
       build folder's run (``top-route-10``), whose second ECO round did not
       converge; the flow went back to the old grid (record
       ``top_power_grid``)
   * - 1f61061
     - both levels to GDS; the partition's sign-off; the top's sign-off
       (see below)
     - the session's end

What the runs showed: the partition that a clean checkout builds equals the
build folder's. In the runs of 849ccc7 and 1e94423 its LEF, its three
Liberty views and its final netlist (and in 1e94423 its final DEF) were
byte-identical to those in the build folder, from which ``die-signoff-5``
signed it off. The top's power grid database of 849ccc7 was byte-identical
to the build folder's of the same flow.

The run of commit 1f61061 (whose flow the commits after it keep):

* The partition: synthesis to GDS and its three views in about 25 minutes.
  Its LEF, Liberty views, final netlist, DEF and database were
  byte-identical to the build folder's (its GDS differs from build to
  build). ``signoff run signoff/dbc_die_port.toml``: SIGNOFF PASS, 27 checks.
* The top: floorplan to GDS in about 80 minutes, with the ECO's two rounds as
  in ``top-route-8`` (28 misses, 3 channel repeaters, 24 driver swaps and 36
  hold buffers in the first; the same 8 nets, 5 repeaters part of the way
  and 2 swaps in the second). Its final database and final netlist were
  byte-identical to ``top-route-8``'s, which ``top-signoff-3`` and
  ``top-signoff-4`` signed (``final.odb`` sha256 e39889af...); its GDS and its
  synthesised netlist differ (the netlist only in the source paths of its
  attributes, which name the checkout's folder).
* The top's sign-off: SIGNOFF FAIL, 25 checks passed, open ir, parasitics
  and electrical as in ``top-signoff-4``, and ``crossings`` failed only on
  its pending row ("nothing fails under the pending row
  dbc_top:crossings:other/rst_n: remove the row"): commit 1f61061 still
  listed that row, which commit 393180e removed once ``top-signoff-4`` had
  shown the entry passing. DRC passed on 156 of 779 windows, LVS passed.
* The project's checks had not started when the run was stopped at the
  session's end.
