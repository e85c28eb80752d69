make signoff from a clean checkout
==================================

``make signoff`` builds both levels to GDS from a checkout, runs ``signoff
run`` at each level (recorded) and then the project's own checks. It was
started in a fresh clone (build folder inside the clone, 8 threads) five
times in one session; none ran to its end.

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
     - see below
     - see below

What the runs showed: the partition that a clean checkout builds equals the
build folder's. In the runs of 849ccc7 and 1e94423 its LEF, its three
Liberty views and its final netlist (and in 1e94423 its final DEF) were
byte-identical to those in the build folder, from which ``die-signoff-5``
signed it off. The top's power grid database of 849ccc7 was byte-identical
to the build folder's of the same flow.
