Top clock tree and route
========================

Runs ``top-cts-1`` to ``top-cts-3`` and ``top-groute-2`` to ``top-groute-4``
in the run table, and the runs after them listed at the end. The top is built
on the routed partition's views (LEF, and Liberty for each corner written in a
session of its own), with the flow SDC from placement on: ``test_mode`` held at
0 and scan setup left to ``shift`` mode.

First tree and the crash at global route
----------------------------------------

The first tree (``top-cts-1``, earlier pass) met setup in ``func`` (+27.1 ps)
and left the die inputs 64 ps short of hold at the partition pins, which the
top can't buffer, since the die pins are wired straight to them. Its global
route then spent 48 minutes repairing paths from ``test_mode`` at 0.943 ns
and crashed in pin access (signal 11). The flow SDC now holds ``test_mode``,
which both sign-off modes also hold.

Partition budgets
-----------------

The second tree (``top-cts-2``) missed setup by 47.8 ps and hold by 29.4 ps
after repair. Both misses lay at the partitions' die ports::

     1   11.2  209.6  732.1  987.4 ^ u_die_port3/die_tx_data[72] (dbc_die_port)
               209.6    1.8  989.2 ^ die3_tx_data[72] (out)
                             -47.8   slack (VIOLATED)

                      258.0  258.0   clock network delay (propagated)
                      181.3  181.3   clock network delay (propagated)
                      101.1  290.4   library hold time
                             -29.4   slack (VIOLATED)   die1_rx_version[6] to u_die_port1

The partition had sized its die-output drivers for 4 fF and saw 9 to 11 fF
here. The hold miss comes from the corners: the partitions' internal tree
(211 to 270 ps slow, 129 to 169 ps fast) and the top's register tree scale
differently from the macro tree that feeds the partition pins, so the two
register groups that meet at the slow corner are about 50 ps apart at the fast
one. The partition's SDC now loads the die outputs with 12 fF and keeps 50 ps
of extra hold on the die inputs (``die_port_signoff``).

The spine bus
-------------

The global route of ``top-cts-2`` (``top-groute-3``) read -759 ps before
repair and -443 ps after ``repair_design``, and ``repair_timing`` made no
progress in ten minutes. The worst path was the bus::

     4  114.8  127.4   62.9  710.5 ^ place3575/Y (BUFx3_ASAP7_75t_L)
              3068.5 1023.1 1733.6 ^ u_die_port0/spine_delta[287] (dbc_die_port)
                            -609.6   slack (VIOLATED)

    Net net3488 global route wire length: 684.00um
        Layer M2   : 45.60um   M3 : 57.00um   M4 : 177.27um
        Layer M5   : 164.16um  M6 : 147.63um  M7 : 92.34um

Each bus bit reaches all four partitions, and one BUFx3 drove all 684 um. Of
865 failing endpoints, 374 were bus pins and the rest die outputs of the
eastern partitions. A repeater for each bit now stands in the middle channel
beside the spine and drives the eastern pins (362 with the eastern valids,
``flow/scripts/floorplan_top.tcl``). With it the next tree (``top-cts-3``)
met setup at +16.4 ps and hold at +2.4 ps after repair.

Balance on routed estimates
---------------------------

The tree stage balances the partitions against the top's register tree on
placement estimates. The new balance stage measures again after a global
route and adds buffers ahead of the top's register tree while the partitions'
registers are more than 15 ps later at the slow corner. On ``top-cts-3``::

    balance: partitions' registers 23.2 ps after the top's at the slow corner, 59.1 ps at the fast (0 buffers added)
    balance: partitions' registers -2.7 ps after the top's at the slow corner, 43.3 ps at the fast (1 buffers added)

Clock nets at global route
--------------------------

``top-groute-4`` was stopped at extra iteration 49 of 100. Its log showed
``Found 0 clock nets``: the stage now read the SDC only after the route, so
that the port budgets count from routed clock arrivals, and the router then
treated the clock nets as signals. The SDC is now read twice, first with
ideal clocks before the route and again with the tree after the parasitics.
The partition's sign-off run above was made before this fix, and the
partition was rebuilt with it.

Route reserve
-------------

``top-groute-5`` (clock nets seen, reserve 0.25 on every layer) reached zero
overflow in 5 min 51 s, but read -520 ps before repair, and ``repair_design``
then put 647 buffers on 321 nets, two of them in the spine, which has no rows,
so detailed placement failed (``DPL-0036`` on ``wire5721`` and ``wire5422``).
A probe on the same database found the bus repeaters' inputs at up to 2.1 ns
of slew, and only 228 nets crossing the western spine (49% of its tracks
after the reserve): the router had sent the rest of the bus round the
partitions. Three probes on that database followed:

.. list-table::
   :header-rows: 1

   * - reserve
     - result
   * - M2 0.5, M3 0.35, M4 0.2, M5 to M7 0.15
     - overflow 16,918 after five iterations, against 6,634 at 0.25, almost
       all on M2 at the west end of the spine
   * - 0.05 on M2, M4 and M6 inside the spine only
     - the global route had not finished after 27 minutes, and was stopped
   * - M2 0.25, M3 to M7 0.10
     - one failing endpoint before repair (-6.6 ps, ``u_die_port1/rst_n``),
       183 slew misses, the worst 1.02 ns

The top now keeps 0.25 on M2 for pin access and 0.10 on M3 to M7
(``flow/scripts/route_reserve.tcl``), and detailed placement after repair may
move a buffer up to 1,500 sites and 300 rows, so that a repeater placed in
the spine reaches a row.

Detailed route
--------------

``top-groute-6`` went on to detailed route, which stopped at its first
iteration, 70% through, with 4,645 violations::

    [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_6 in worker of routeBox ( 43890 135660 ) ( 47880 139650 ).
    Failed to find a path between pin u_ingest_fifo.g_macro\[5\].u_regfile.u_macro/wdata_in[22] and source aps:
    ( 643 761 5 ) (Idx) / ( 47880 123280 ) (coords)

All eight failing workers lie in the 4 um strip west of the east FIFO stack
(``g_macro[1]``, ``[3]`` and ``[5]``, R0, pins on their west edge), and none
by the west stack, whose pins face the same channel. The access points that
the router names lie 0.27 um inside the macro. The east stack was moved by
32 nm so that its pin edge took the west stack's offset from the track grid
(``top-groute-7``), and the route stopped in the same place with 5,005
violations. That move was withdrawn. The cause was not found in that run.

Cause: macro rows off the M4 grid
---------------------------------

The same log's warnings, which that reading had passed over, name it: 832
``DRT-0418`` lines, "Term ... has no pins on routing grid", 208 for each of
``g_macro[2]`` to ``[5]``, the upper two rows of both stacks. The FIFO
macros' pins are 24 nm squares on M4, 0.108 um above the macro's origin, and
M4's tracks run at 0.048 um from 0.012 um. The stacks stood at a row pitch of
28.0 um, which is no multiple of 0.048 um, so the second row's pins lay 16 nm
and the third row's 32 nm off the tracks. The router reached them off-grid
from the west stack's side and found no path in the narrow strip by the east
stack.

The row pitch is now the macro height rounded up to the track pitch
(28.032 um, ``flow/scripts/floorplan_top.tcl``), and the floorplan stage
stops unless every signal pin of every macro and partition is crossed by a
track of its layer's preferred direction
(``flow/scripts/check_pin_grid.tcl``). On the old floorplan that check reports
832 of 4,404 pins off their tracks, the same count as the router's warnings;
``make check-targets-selftest`` moves one FIFO macro by 16 nm and sees it
fail. The new floorplan passes it, and the detailed route of
``top-groute-8`` gave no ``DRT-0418``.

Partitions' clock trunk
-----------------------

A probe of ``top-groute-7``'s balanced database on global-route parasitics
read the partitions' clock pins at 187 ps (west, ``u_die_port0`` and
``u_die_port2``) and 339 ps (east) at the slow corner, and 128 and 260 ps at
the fast, against a top register mean of 453 and 265 ps whose registers all
lay within 10 ps of it. The tree builder had given the four partition pins an
H-tree of their own, centred in the spine, which has no rows: legalisation
moved its buffers into the west column, and the east pins hung on a 148 um
branch with a repair buffer on it. The east partitions' registers were then
about 110 ps after the top's, which is the hold miss at ``u_die_port1``'s die
inputs and the setup miss at the east ``die_tx_data`` outputs above.

The tree stage now replaces that macro tree by a trunk of three BUFx12
(``flow/scripts/partition_clock.tcl``): ``part_clk_root`` in the west column,
fed from the clock port's net, drives ``part_clk_west`` beside the west
partitions' pins and, across the spine, ``part_clk_east`` in the middle
channel beside the east ones. The early side gets BUFx4 delay buffers ahead
of its driver while they lower the larger of the two corners' side gaps, and
the balance against the top's registers may now add buffers ahead of the
trunk as well as ahead of the top's register tree. In ``top-groute-8``::

    partition_clock: east side 47.2 ps after the west at the slow corner, 41.9 at the fast
    partition_clock: sides balanced, east -2.7 ps after the west at the slow corner, 13.0 at the fast; west pins at 212.5 / 127.3 ps
    cts: partitions' registers -12.1 ps after the top's (0 buffers added)

and at the balance stage, on global-route parasitics::

    partition_clock: sides balanced, east 10.6 ps after the west at the slow corner, 24.5 at the fast; west pins at 215.7 / 129.9 ps
    balance: partitions' registers -9.0 ps after the top's at the slow corner, 16.8 ps at the fast (0 buffers added)

The balance stage tried one delay buffer on the east side, found it worse and
took it out. Its closing line reads 25 ps apart from its first reading on
the same netlist (the incremental routes in between may have changed the
trunk's wires; this was not traced), so that stage's side figures are
approximate, and the routed figures below are the ones that count.

With both changes ``top-groute-8`` met setup at +14.2 ps and hold at +5.1 ps
after repair (func and flow SDC alike), with zero overflow and the spine at
53% (west) and 44% (east) of its tracks after the reserve.

Detailed route and ECO
----------------------

``top-route-8`` continued ``top-groute-8`` to the end (flow of commit f91d6c0 for one ECO round, and of commit 1509be7 for two). Detailed routing took
14 min 18 s at 8 threads and ended with 0 violations (4,544 after the first
iteration). Its database, extracted with the kit's via resistances, read
setup +2.5 ps and hold -2.8 ps (flow SDC), and 28 slew misses against
Liberty's 320 ps: long nets across the die, 150 to 310 um, whose repeaters
the global route's repair had placed in the spine or inside a partition and
legalisation had moved away, and the spine's bus nets, routed on M2.

The first ECO ran ``repair_design`` on the routed database. It has no
parasitics for the nets that it makes there (``EST-0027``): it put an
HB1xp67 on a 168 um net, legalisation moved it 96 um, and the final
extraction read setup at -247.2 ps. ``repair_design`` is no longer used on a
routed database. ``flow/scripts/eco_slew.tcl`` mends each net by rule
instead: a repeater in the middle channel for a net with pins on both sides
of it, an x12f buffer (x8 inverter) for a weaker buffer (inverter) driver,
and a buffer beside any other driver; a net that an x12f or stronger buffer
already drives is left as it is and listed in the log. Hold is repaired
after it. On the routed database of ``top-route-8`` it added 3 repeaters,
swapped 24 drivers and added 36 hold buffers, and the ECO's detailed route
ended with 0 violations. Extracted again (``final.log``), setup read +1.4 ps
and hold +4.2 ps with the flow SDC, and 8 slew misses were left (a probe on
``final.odb`` with ``final.spef``): six bus nets of 150 to 176 um across the
spine behind an x12f driver, from 327 to 393 ps, and two nets of 198 and
200 um from the south channel to the middle channel at 348 and 344 ps.

A second round on the first round's extraction was tried first with those
nets at twice the width and spacing: its detailed route stayed at 87 to 90
violations from its 15th iteration on and was stopped. Sliding the x12f
drivers toward their loads on free rows was probed next: the bus drivers
stand in the channel between the two FIFO stacks and could move only 2 to
12 um. The rule kept puts a BUFx12f part of the way instead: at the farthest
point, up to half the distance along either L-shaped path toward the loads,
that lies on a row and outside every macro, partition and hard blockage
(wires pass over the FIFO macros). The second round added 5 such repeaters
(26, 26, 12, 99 and 100 um along), swapped 2 drivers, left one net whose
driver already stands at the west column's edge, and added 3 hold buffers;
its detailed route ended with 0 violations. Extracted again, setup read
+0.9 ps and hold +4.3 ps (flow SDC), and one slew miss was left,
``bus_repeater347/A`` at 343 ps (its net was not traced). The stage runs these two rounds, each on
the previous one's extraction.

The GDS stream now expects KLayout's warning for the keep-out's routing
blockages on M1 to M7, which have no GDS layer; any other warning still
stops it.

Later runs
----------

``top-route-9`` and ``top-route-10`` built the top on denser power grids and
were stopped in their ECO; they, and the ECO rules that they led to (the
channel repeater for output ports across the channel, and kept nets), are in
the record ``top_power_grid``. A rule that routed single nets again at twice
the width was tried in ``top-route-10``'s second round, where 38 such nets
left 10,544 routing violations at 80% of the first pass, and was dropped.

``top-route-11`` and ``top-route-12`` built the top with a denser M8 and M9
mesh alone and are in the same record. ``top-route-11`` showed that the
channel repeater for an output port moved the port off the net that bears
its name, which left the written netlist driving 38 ports from themselves;
commit 6a22b62 keeps the port on its net and moves the driver instead.

Revised top, ``top-route-13``
-----------------------------

The revision moves the northern partitions south by a 7 um north channel,
gives every die port a buffer of its own beside its partition pin, fixes a
BUFx12f bus driver per bit at the spine's mouth and, in the new stage
``repeat-top``, port buffers and repeaters every 80 um on the scan outputs,
the APB read side and ``scan_en``. The partitions' clock trunk got triple
width and double spacing, and the partitions' registers are clocked 40 ps
ahead of the top's. The first runs of ``repeat-top`` failed on our own
script (``scan_en``'s loads sat behind placement buffers, and repair stopped
with RSZ-3006 where it met held loads), and each was mended before going on.

At global route there was no overflow, with the spine 80% full in the west
and 44% in the east, and the flow's constraints read +1.6 ps of setup (the
reset into ``u_die_port3``) and +5.0 ps of hold. The die inputs read +17 to
+28 ps and the die outputs +43 ps, so the clock advance left the two about
even. The stage's own report lines:

.. code-block:: text

   spine u_die_port0-u_die_port2: 9.96 um high, 373 nets cross x = 143.7 um, 621 tracks on M2 M4 M6, 465 after the reserve, 80% full, overflow 0 in 0 gcells
   balance: partitions' registers -36.1 ps after the top's at the slow corner, -7.1 ps at the fast (0 buffers added)
   worst slack max 1.6
   worst slack min 5.0

Detailed routing took 94 minutes and ended with 12 violations, every one a
rect-only violation on ``part_clk_w`` or ``part_clk_e``. Every signal layer
of the kit takes rectangles only, and the triple-width wire made L-shapes
where it met the partitions' 0.024 um M5 clock pins and at jogs on M2 and
M3. The stage ``trunk-top`` keeps the wide rule off M2, M3 and M5 and routes
the three trunk nets again, and the router then reported 0 violations. A
first attempt that freed only M2 and M3 left 9 on M5. After detailed
routing the ECO read +17.0 ps of setup, -4.8 ps of hold and 24 slew or
capacitance misses with the flow's constraints, and its first round added
31 cells. Its second round read 4 slew or capacitance misses and added 1
cell. The routed top was signed as ``top-signoff-8`` (record
``top_signoff``): setup, hold, drop, parasitics, port buffers, DRC and LVS
passed, and two pins stayed over the slew limit.

Revised top, ``top-route-14``
-----------------------------

The build folder was empty at the start of this run (a new machine), so
both levels were built again from commit 3cf8760. The partition came out
byte-identical to the one that ``die-signoff-7`` signed (its final database,
LEF and three Liberty views), and ``die-signoff-8`` signed it again with its
partition bench in the configuration (SIGNOFF PASS, 28 checks, every
recorded figure unchanged).

On the top's placed database the two slew pins of ``top-signoff-8`` were
traced (record ``top_signoff``): ``test_mode`` ran 153 um along the eastern
spine with no row for a repeater, and 59 of the 362 bus repeaters were fed
by BUFx6f or BUFx8 buffers that timing-driven placement had hung behind the
bus drivers. Commit c152732 gives ``test_mode`` the repeated trunk of
``scan_en`` in ``repeat-top`` (its port buffer, a foot buffer in the south
channel, branches to the western partitions, the eastern partitions and the
top's own loads, and BUFx4f repeaters every 80 um), corrects the order of
``scan_en``'s repeaters toward the port (they had zigzagged 401, 300, 380,
220 um along the south channel, and now stand at 340 and 260 um), and lets
the ECO mend slew to 310 ps.

A further change was tried and withdrawn before detailed routing: the
placement buffers on the bus nets removed and the bus drivers' nets held
against repair. At global route it read 78 slew misses (bus repeaters' inputs
up to 374 ps) and -10.5 ps of setup; without it, 69 misses and -20.1 ps.
Both are global-route estimates. ``top-route-13``'s global-route reports
were lost with the old machine, so they cannot be compared; of the pins
that read over the limit here, only ``bus_repeater390/A`` was over it at
``top-signoff-8``. The worst setup path at global route is the reset into
``u_die_port3`` through ``route_plan27`` (whose input reads 440 ps at the
estimate), as in ``top-route-13``, where it read +1.6 ps at global route and
passed at sign-off.


Detailed routing of ``top-route-14`` took 137 minutes, with a second build
running beside it for most of that time, and stopped after 61 iterations
with 14 violations: 12 rect-only on ``part_clk_w`` and ``part_clk_e``, as in
``top-route-13``, and 2 shorts between signal nets. ``trunk-top`` (24
minutes) left 0. Most of the detailed route's time went to stubborn-tile
iterations on the trunk's violations, which only ``trunk-top`` mends; the
wide rule kept off M2, M3 and M5 from the clock tree stage on would save
them, and has not been tried.

The ECO first ran with its 310 ps margin (``top-signoff-9``, record
``top_signoff``): 98 misses on 50 nets, 151 nets routed again, 3 slew pins
and 39 spacing faults against the trunk at sign-off. With the margin
withdrawn, the ECO on the same routed database read 22 misses on 22 nets in
its first round, nearly all bus bits driven by a BUFx6f, BUFx8 or BUFx3 that
timing-driven placement had put there, each swapped for a BUFx12f.

Trunk rule, scan inputs and bus drivers, ``top-route-15``
----------------------------------------------------------

Commit d8c67d2 changes three things in the top's flow, each at the cause
that ``top-signoff-10`` and ``make flat-timing`` had traced:

* The trunk's wide rule (``trunk_rule``) stands on M4, M6 and M7 only, from
  the clock tree stage on, and its spacing there is the technology LEF's
  wide-metal spacing (0.072 um from a width of 0.025 um on M4 and 0.033 um
  on M6 and M7) in place of twice the minimum (0.048 um on M4, 0.064 um on
  M6). The 15 spacing faults of ``top-signoff-10`` lay between the trunk and
  nets that the ECO had routed again at the rule's own spacing, and the
  router had read 0. Stage ``trunk-top`` goes.
* ``repeat-top`` gives the partitions' ten scan inputs (``scan_in[0]`` to
  ``scan_in[9]``, each reaching the same chain of all four partitions) the
  repeated trunk of ``scan_en``: flat timing had missed by 29.3 ps at the
  scan input of ``send_delta[288]`` in the western partitions, reached from
  a BUFx3 by the east edge through 412 ps of wire.
* ``repeat-top`` removes the buffers that timing-driven placement hung on
  the bus drivers' nets (94 of them, beside the drivers) and holds those
  nets, so that each bus driver drives its 160 um half of the bit itself.
  In ``top-signoff-10`` 11 of the 13 bus repeater inputs above 300 ps were
  on nets fed by such a buffer (BUFx6f, BUFx8, or a BUFx12f in its place,
  which the ECO had swapped in for one and routed again); the other two
  were fed by their bus drivers alone. The ECO's
  swaps and new routes were also where the spacing faults lay.

The stages from ``repeat-top`` to ``groute-top`` ran first in a scratch
folder on the build folder's ``stitch-top`` database, whose inputs the
commit leaves unchanged; the clean checkout's ``repeat-top`` database of the
same commit (record ``make_signoff``) came out byte-identical to it. The
stage's own lines:

.. code-block:: text

   repeaters: repeated trunks for 12 inputs: scan_en test_mode {scan_in[0]} ... {scan_in[9]}
   repeaters: 205 repeaters and branch buffers on the long nets
   repeaters: 94 placement buffers removed from the nets of 362 bus drivers, which are held

At global route (flow SDC, slow corner, global-route parasitics) setup read
-15.1 ps (TNS -35.1 ps) on the reset into ``u_die_port3`` through
``route_plan27``, as in ``top-route-13`` and ``-14``, and hold +5.0 ps.
The estimate read 80 slew misses: ``route_plan27/A`` at 440 ps and 79 bus
repeater inputs up to 378 ps, against 69 misses in ``top-route-14``. The
global-route estimate of a bus repeater's input was 25 to 165 ps above
the slew that sign-off read on the same pin in ``top-route-14`` (67 pins
compared, 83 ps on average), so these nets were taken on to detailed
routing. Overflow 0; the western spine 80% full, as before.

Detailed routing of the scratch database fell to 143 violations in 12
iterations (46 minutes) and stayed there, and was stopped. A second run of
four iterations wrote each iteration's report: after the first, the
violations on M5 to M7 were M6 shorts (96), spacing (45), V6 cut spacing
(28) and end-of-line keep-out (27), 159 of 205 of them between x = 20 and
60 um, y = 60 and 100 um in the west column, on logic nets and the supply
straps over the register files. None was on the trunk, and no rect-only
violation was reported. ``top-route-14`` went through the same M6 plateau
(60 shorts at its tenth iteration) before it fell to 68 at its twelfth.

Clean checkout of commit d8c67d2, ``top-route-16``
--------------------------------------------------

``make signoff`` ran from a fresh clone of d8c67d2 (record ``make_signoff``)
and was stopped in the top's ECO. The partition was built to its three
views in 26 minutes, and its LEF and Liberty views came out byte-identical
to those of ``die-signoff-9``. The top's ``repeat-top`` and ``groute-top``
databases were byte-identical to the scratch folder's (``top-route-15``),
so its global-route figures are those above.

Detailed routing took 169 minutes (10,122 s, 64 iterations, 8 threads, the
first 50 minutes beside the scratch run): 4,327 violations after the first
pass, a plateau of 140 to 143 from the 11th to the 14th iteration, 11 by
the 22nd, and 2 M6 shorts at the end. Its layer table never showed a
rect-only violation or one on the trunk.

The ECO's extraction then read -5.6 ps of setup, -0.6 ps of hold and 31
slew misses. 28 of them were bus repeater inputs on the held nets, each
driven by its BUFx12f bus driver alone, up to 399.7 ps
(``bus_repeater318/A``; ``bus_repeater306/A`` 399.5 ps, ``bus_repeater325/A``
396.8 ps). The ECO cannot mend a held net whose driver is already a
BUFx12f with no row toward its loads, so it listed all 28 as left
unmended; it swapped three placement buffers elsewhere. Against
``top-route-14``, the 362 bus drivers' nets ran 23,306 um on M2 after
detailed routing, against 18,825 um, and 69,325 um in all, against 63,512
um (lengths from the routed wires of both ``droute`` databases; in
``top-route-14`` the nets behind the placement buffers are counted too). This
measurement does not say which of the commit's changes moved the bus onto
M2.

The ECO's detailed route then stood at the 2 M6 shorts for 16 iterations,
about 20 minutes. The run was stopped there, since it could no longer end
within the session, and the held bus nets would have left the slew check
failing in any case. Commit 1160825 withdraws the hold on the bus nets and
keeps the trunk rule and the scan-input trunks. That combination has not
been routed.

HEAD's flow to global route, ``top-route-17``
---------------------------------------------

``make groute-top`` in the build folder, on the flow of commit 1160825,
rebuilt the partition from its clock tree stage (cts.tcl changed) and the
top from ``repeat-top``, in 18 minutes. The partition's final database,
LEF and slow and fast Liberty views came out byte-identical to those that
``die-signoff-9`` signed (final.odb sha256 1be23d2e...). The top's
``repeat-top`` lines match ``top-route-15``'s for the twelve repeated
trunks (205 repeaters and branch buffers); the bus drivers' nets keep
placement's buffers. Balance read the partitions' registers 32.2 ps ahead
of the top's at the slow corner (0 buffers added). At global route (flow
SDC, slow corner):

.. code-block:: text

   worst slack max -13.1
   tns max -13.1
   worst slack min 5.0
   spine u_die_port0-u_die_port2: 9.96 um high, 372 nets cross x = 143.7 um, 621 tracks on M2 M4 M6, 465 after the reserve, 80% full, overflow 0 in 0 gcells

The estimate read 78 slew misses: ``route_plan27/A`` at 438 ps, 75 bus
repeater inputs up to 374 ps and two placement buffers, against 69 misses
and -20.1 ps in ``top-route-14`` and 80 and -15.1 ps in ``top-route-15``.
The congestion picture ``runs/images/dbc_top_groute_congestion.png`` is
this run's. Detailed routing was not started, since it takes longer than
the session had left.

Probe: the worst bus nets routed again off M2
---------------------------------------------

On ``top-route-14``'s ECO database, the nets into ``bus_repeater372/A``,
``bus_repeater221/A`` and ``bus_repeater312/A`` (40, 149 and 132 um on
M2) were unrouted and routed again by incremental global and detailed
routing, as the ECO does, in a scratch session:

* with the global router's signal layers set to M4-M7, the detailed router
  stopped with DRT-0255 (no path to the driver's and the partitions' pins
  in the guides);
* with M2 and M3 kept to 5% of their capacity by layer adjustment in place
  of that, detailed routing ended with 0 violations, and each net came back
  on the same layers as before, within 1 um on each.

The flow's own extraction of that database read 321.1, 315.6 and 293.4 ps
at the three pins, where sign-off had read 321.1, 319.8 and 317.1 ps on routes
within 1 um of these on each layer, so the flow's extraction can read up to 24 ps under
sign-off's on these nets. Neither setting moves a bus net off M2 in an ECO.

HEAD's flow routed, ``top-route-18``
------------------------------------

``make final-top`` in the build folder, on the flow of commit 1160825,
continued from ``top-route-17``'s global route. Every stage up to global
route was up to date by content. Detailed routing (``droute.tcl``, 8 threads)
took 4 h 18 min (cpu 16 h 25 min). It fell to 10 violations by its 25th
iteration, after about 1 h 30 min, then moved between 7 and 41 until its
64th and last, and ended with 7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0267] cpu time = 16:24:53, elapsed time = 04:18:04, memory = 10808.50 (MB), peak = 14036.68 (MB)

All seven are on M6 over the west column (x 25 to 54 um, y 71 to 96 um):
six shorts and one spacing fault, between logic nets or against VDD. None
involves the partition clock trunk, where ``top-route-14`` had 15 spacing
faults at sign-off. The ECO's first extraction read setup +21.0 ps and hold
-2.1 ps (flow SDC, slow and fast corners), and 24 slew misses. Its first
round swapped 23 drivers to BUFx12f, added one repeater 12 um toward the
loads of ``spine_delta[18]``, and added 29 cells with 104 nets routed
again. The run was stopped in that round's detailed route, at 2
violations, because the
session had too little time left to finish the ECO, the final stage and
sign-off. The detailed-route database and its key are kept in the build
folder, so ``make final-top`` resumes at the ECO.

Probe: the bus drivers made stronger and moved toward the spine's mouth in the ECO
---------------------------------------------------------------------------------

On ``top-route-14``'s sign-off parasitics at SS, swapping the drivers of
the four worst spine halves in the timing engine alone, with the
parasitics unchanged, moved the bus repeater inputs as follows (ps):

.. code-block:: text

   pin                  as routed  BUFx16f  BUFx24  BUFx24 (SLVT)
   bus_repeater372/A    321.1      314.9    309.7   307.6
   bus_repeater221/A    319.8      304.1    300.6   298.2
   bus_repeater312/A    317.1      312.5    309.1   306.7
   bus_repeater247/A    311.8      278.2    272.9   270.6

The drivers of those halves are placement's buffers (``wire*``, BUFx6f to
BUFx12f), 6 to 17 um west of the mouth. A scratch branch of the ECO then
treated every bus repeater input over 290 ps on the flow's extraction as a
miss. It swapped the driver of such a half for a BUFx24 and moved it, in
rows within 15 um of its own, to the free spot nearest to the half's bus
repeater. The scratch branch ran both ECO rounds on ``top-route-14``'s
detailed-route database. The first round moved 42 drivers by 2 to 25 um
of way; the second moved 14 more. The rounds routed 148 and 60 nets
again. On the flow's extraction of the result, the
spine halves were worse, not better:

.. code-block:: text

   bus repeater inputs over 320 / 310 / 300 / 290 ps: 9 / 11 / 14 / 17
   worst: bus_repeater311/A 376.1, bus_repeater285/A 368.9, bus_repeater294/A 363.9
   slew misses 10, setup +13.4 ps, hold +5.1 ps (flow SDC)

``top-route-14``'s own ECO had left one pin over 320 ps. The spine halves
that an ECO routes again come back longer or on higher-resistance tracks,
since the rest of the bus already holds the spine's tracks. That outweighs
the stronger driver and the shorter way. The change was not taken into the
flow. Mending the spine halves needs the right drivers and places before
detailed routing, not after.

The scratch ECO ran with 8 threads, since the flow's setup pins that count,
beside the detailed route of ``top-route-18``: 16 threads on 15 cores for
about 90 minutes.

Timing views one corner a session
---------------------------------

The partition's Liberty views are written in sessions of one corner each:
``abstract-die-port`` runs ``abstract.tcl`` three times, with one corner
given each time, and the hand-off runs ``timing_model.tcl`` once for each
corner. Both read an SDC without driving cells. So the fast view cannot take
the slow corner's clock-to-output from a shared session.

The spine halves' drivers in ``top-route-18``, and stage ``spine-top``, ``top-route-19``
---------------------------------------------------------------------------------------

A probe read every bus repeater input of ``top-route-18``'s detailed-route
database on the ECO's own extraction (``eco_rc.spef``, flow SDC, slow
corner), with each half's driver and its routed length by layer (from the
routed wires). By the half's main layer (over 100 um on it) and its
driver (ps):

.. code-block:: text

   layer  driver    halves  mean  worst  over 320
   M2     BUFx12f        8   234    289         0
   M2     BUFx8         72   275    384        11
   M2     BUFx6f        14   278    410         4
   M4     BUFx12f       92   245    336         1
   M4     BUFx8          9   282    328         2
   M4     BUFx6f         5   286    375         1
   M6     BUFx12f       42   191    251         0
   M6     BUFx8         30   215    304         0
   M6     BUFx6f        15   244    290         0
   M6     BUFx3          1   371    371         1
   mixed  BUFx12f       38   219    280         0
   mixed  BUFx8         30   231    330         2
   mixed  BUFx6f         6   274    354         1

Of the 24 halves over 320 ps, 23 were driven by a BUFx6f, BUFx8 or BUFx3;
the 180 halves that their BUFx12f bus driver drove alone read at most
289 ps, but one (``bus_repeater152/A``, 336.5 ps, 211 um with a detour on
M3 and M5, its driver's input at 73 ps). The driver census of the stage
databases shows where the weak drivers came from: after the clock tree's
balance, 301 halves were driven by a BUFx12f, 23 by a BUFx6f, 36 by a
BUFx8 and 2 by a BUFx3. After global-route repair only 180 were driven by
a BUFx12f. That repair reads the halves' slew on its estimate (25 to
165 ps above sign-off on these pins in ``top-route-14``) and, with no row
along the spine, can only hang its buffer west of the mouth, ahead of the
same 160 um of wire. The ECO then swaps the weak drivers and routes their
halves again, and the new routes come back longer (probe above).

Stage ``spine-top`` (``spine_drivers.tcl``, between ``balance-top`` and
``groute-top``) makes every driver of a western half a BUFx16f of its
own threshold flavour, moves a driver that stands more than 12 um west of
the spine's mouth toward it, and holds drivers and halves against later
repair. Its lines in ``top-route-19``:

.. code-block:: text

   spine_drivers: 362 drivers of western halves: BUFx12f_ASAP7_75t_L 301 BUFx6f_ASAP7_75t_L 23 BUFx8_ASAP7_75t_L 36 BUFx3_ASAP7_75t_L 2
   spine_drivers: 362 drivers made BUFx16f, 18 moved to within 12 um of the mouth at x = 72.0 um
   spine_drivers: 362 western halves held against repair
   spine_drivers: after: BUFx16f_ASAP7_75t_L 362; farthest driver 12.7 um west of the mouth

At global route (flow SDC, slow corner, global-route parasitics) setup read
-15.6 ps on the reset into ``u_die_port3`` through ``route_plan27``, as in
``top-route-17`` (-13.1 ps), hold +5.0 ps, overflow 0, the western spine
80% full. The estimate listed 76 slew misses (78 in ``top-route-17``); as
above, the estimate does not judge these nets. All 362 halves were still
driven by their BUFx16f after global-route repair. Commit 6ca9599; the
detailed route started from that global route.

This is the same kind of change as commit d8c67d2's hold on the bus
drivers' nets, which ``top-route-16`` routed with 28 bus repeater inputs
over 320 ps (up to 399.7 ps) on halves driven by their BUFx12f alone. That
result disagrees with ``top-route-18``'s 180 such halves and is not
explained here: ``top-route-16``'s databases are gone, and its record
holds only the bus's length by layer.

Probe: every spine half on a BUFx16f or BUFx24, at sign-off's parasitics
-------------------------------------------------------------------------

On ``top-signoff-10``'s database and SS parasitics (``top-route-14``, func
SDC), with the sign-off's Liberty set, every driver of a western half was
swapped in the timing engine alone, with the parasitics unchanged. The
drivers there were 206 BUFx12f, 130 BUFx8 and 26 BUFx6f. Bus repeater
inputs (ps):

.. code-block:: text

   drivers        worst  next                         over 320  over 300
   as routed      321.1  319.8, 317.1, 311.8, 310.5          1        13
   all BUFx16f    314.9  312.5, 304.1, 302.8, 301.1          0         5
   all BUFx24     309.7  309.1, 300.6, 299.8, 295.5          0         3

So on those routes BUFx16f drivers would have kept every input under the
limit by 5.1 ps, and BUFx24 drivers by 10.3 ps. The margin is small
against the spread between routes, which ``top-route-19`` reads after its
detailed route.

``top-route-18`` through its ECO, ``top-route-18b``
---------------------------------------------------

``make final-top`` resumed from ``top-route-18``'s detailed-route database
(the flow of commit 1160825, unchanged at e18f313). The ECO's lines:

.. code-block:: text

   round 1: worst slack max 21.0, min -2.1; 24 slew and capacitance misses
            23 drivers swapped to BUFx12f; spine_delta[18]: repeater 12.0 um toward its loads
            28 hold buffers; 29 cells added, 104 nets routed again (detailed route 73 min)
   round 2: worst slack max 21.0, min 4.9; 6 misses on 6 nets
            net4754, net4846: driver already BUFx12f, no row toward the loads, left unmended
            1 hold buffer; 2 cells added, 10 nets routed again
   final, extracted: worst slack max 21.0, min 5.1; router violations 0

The ECO's own extraction left ``bus_repeater318/A`` at 351.6 ps on
``net4754``, a half that the first round had swapped to a BUFx12f and
routed again (372.6 ps on its BUFx8 before). Sign-off of this database is
``top-signoff-11`` (record ``top_signoff``).

``top-route-19``: detailed route and the ECO's extraction
---------------------------------------------------------

Detailed routing of ``top-route-19`` (commit 6ca9599, 8 threads, the
first 70 minutes beside ``top-route-18b``'s ECO and ``top-signoff-11``)
took 3 h 5 min (11,112 s) and ended with 0 violations after 64 iterations.

The ECO's extraction of that database (``eco_rc.spef``, flow SDC, slow
corner) read setup +10.2 ps (``top-route-18``: +21.0 ps), hold -1.9 ps and
28 slew misses. Read by the probe of ``top-route-18`` above, every
western half now has a BUFx16f driver, and the bus repeater inputs by the
half's main layer were (ps):

.. code-block:: text

   layer  halves  mean  worst  over 320
   M2        130   282    386        24
   M4        114   231    301         0
   M6         71   186    264         0
   mixed      47   227    334         3

   all: 27 over 320 ps, 47 over 300 ps (top-route-18 before its ECO: 24 and 33)
   routed length of the halves: M2 23,444 um, M4 21,414 um, M6 12,277 um
   (top-route-18: 19,688, 21,201 and 15,621 um)

So with the driver settled, the layer decides: no half whose run lies on
M4 or M6 passes 301 ps, while the halves on M2 spread up to 386 ps. The
stronger drivers did what the probes promised on M4 (worst 301 ps, against
336 ps on BUFx12f in ``top-route-18``), but the global route put 142
halves on M2 where ``top-route-18``'s had 118 (the guides' layer at the
middle of the western spine; on ``top-route-19`` it matches the routed
main layer of 313 of the 362 halves, differs on 2, and the other 47 run
on mixed layers).
As in ``top-route-16``, holding the halves came with more of the bus on
M2. The held halves cannot be mended by the ECO, whose first round left
all 28 misses unmended ("a kept net driven by ... BUFx16f, left
unmended"), added 28 hold buffers and routed 58 nets again.

Stage ``spine-top`` makes the top worse at sign-off than the flow before
it, whose ECO can at least swap and route the halves again, so it is
withdrawn from the flow (the commit after this record). The run's
detailed-route database is kept outside the repository for probes.

Probe: the spine's M2 held back at global route
-----------------------------------------------

The layer of a half is settled at global route, so keeping the bus off M2
in the western spine was tried there, in a scratch folder, on the build
folder's ``balance-top`` database (the flow before ``spine-top``), with
``set_global_routing_region_adjustment`` on M2 over the western spine
(x = 72.0 to 215.4 um, y = 94.8 to 104.7 um) and the flow's reserve
elsewhere. The halves by the guide's layer at the middle of the western
spine ("none": the half goes round the partitions):

.. code-block:: text

   M2 held back      M2   M4   M6  none   worst setup after repair
   0 (top-route-17) 118  138  105     0   -13.1 ps
   40%               36  114   74   137   -19.9 ps
   80%                4  105   54   197   -20.4 ps

Held back on M2, the router sent the halves round the partitions rather
than onto M4 and M6, whose share of the bus fell as well. The knob does
not move the bus onto the low-resistance layers, and neither setting was
routed further. What the spine's M4 and M6 can hold at the router's own
capacity, and a way to give the halves those layers first, are open.

top-route-20: the repeater island
---------------------------------

Flow of the commit that adds the island (stage ``floorplan-top`` onward, the
partition unchanged), run in the build folder with ``make groute-top`` and
then ``make droute-top``.

The cause, from ``top-route-14`` to ``top-route-19``: each bus bit's western
half runs about 160 um from its driver at the spine's mouth to its repeater
in the middle channel, with no row on the way, and its slew at the repeater
input follows the layer that global routing gives it (M6 up to 264 ps, M4 up
to 301 ps, M2 up to 386 ps with BUFx16f drivers). The spine's M4 and M6 have
362 tracks for 362 halves, so some halves always land on M2. Stronger drivers
and holding the halves did not change that; holding M2 back sent the bus
round the partitions.

The fix cuts the run. ``floorplan-top`` keeps rows in a 16.2 um island halfway
along the western spine (x 135.6 to 151.8 um, 19 rows, 2.16 um clear of each
partition edge) and fixes there one BUFx4f for each of the 360 bits that go
east of it; the island repeater takes the bit's middle-channel repeater and
the partition pins east of the island's centre. ``pdn-top`` lets the core
grid's M5 and M6 straps into the island. The floorplan check allows rows and
buffers in the island only, and its self-test puts a row and a buffer in the
eastern spine, which the check fails.

Global route (the flow's estimate, ``groute.log`` and a probe on
``groute.odb``):

.. code-block:: text

                                   top-route-17   top-route-20
   setup after repair (func)       -13.1 ps       +6.4 ps
   hold after repair               +5.0 ps        +5.0 ps
   slew misses at the estimate     78             1 (wire3966/A, 323.6 ps)
   slowest bus repeater input      -              237.4 ps
   slowest island repeater input   -              146.0 ps
   slowest western partition pin   -              145.8 ps
   western spine fill at x 143.7   -              373 nets, 80%, overflow 0

The first global route of the island left one hold miss that the shared
repair did not move: ``u_fanout.spine_delta[286]/SI`` at -34.9 ps. The
capturing register's clock leaf buffer was fed through a net
(``clknet_5_27__leaf_clk_regs``) whose guides ran round the east stack of
ingest FIFO macros, 32.9 um outside its pins' box and 43 ps of wire at the
fast corner, while the launching register's QN had 264 ps of setup slack.
A probe of ``repair_timing -hold -allow_setup_violations`` mended it on a
fresh read of the database but made no move in the stage's own session, so
the top's global route (``groute_top.tcl``) and ECO (``eco_top.tcl``) put a
hold buffer (HB4xp67) in front of each scan input still under the margin; a
scan input has the shift cycle's margin of over 1 ns. One buffer mended it.
No other clock net of the top runs more than 8.6 um outside its pins' box
on this route, as on ``top-route-18``'s, apart from ``pclk`` (121.9 um on
both).

The top's detailed route now runs on 14 threads (``droute_top.tcl``), since
it runs alone and takes two to four hours on eight.

Detailed route and ECO:

* Detailed route (``droute_top.tcl``, 14 threads): 145 minutes, ending with
  8 violations, all on M6 over the west stack of ingest FIFO macros (x 25
  to 33 um, y 92 to 98 um): 6 shorts between signal nets and 2 spacing
  faults against the register files' supply straps. The register files'
  M6 straps (0.288 um on 1.35 um) leave the only horizontal tracks over the
  macros. A probe on the global route counted 131 nets with M6 guides
  across the middle macro's column (x 29.5 um, y 85 to 113 um), against
  227 of its 438 M6 tracks clear of the straps, so plain track count does
  not explain the violations; their cause is not found. The earlier routes
  met the same place (``top-route-14``, ``-16``, ``-18``).
* ECO, first round, on the flow's extraction of the routed top: setup
  +14.0 ps, hold -1.8 ps, 2 slew misses, neither on the bus
  (``spine_err_uncorrected[6]``'s return buffer and a placement buffer),
  where ``top-route-18`` read 24. No scan input was under the margin. The
  round added 32 hold buffers and 2 driver swaps (36 cells) and routed 76
  nets again, no bus half among them. Its detailed route did not converge
  over the FIFO stack: from 7 violations it rose to 91 and ended at 51
  after the router's 64 iterations (108 minutes on 14 threads).
* A probe on the first round's database with its extraction
  (``eco1_rc.spef``): the slowest bus repeater input 267.6 ps
  (``bus_repeater414/A``), the slowest island repeater input 126.8 ps, no
  bus repeater input over 280 ps; against 351.5 ps at sign-off and 24 flow
  misses on the flow before the island. The eastern partitions' spine
  pins, driven by the middle-channel repeaters as before, read up to
  392.2 ps (``u_die_port3/spine_delta[342]``); the partition's timing view
  sets no slew limit on them, and sign-off has not flagged them on any run.
* ECO, second round: setup +13.7 ps, hold +4.8 ps (margin 5 ps), no slew
  miss; it added 2 hold buffers, and its detailed route read 113
  violations after its first iteration. It was stopped there, since it
  was not converging and could not end within the session, so
  ``final-top`` and sign-off did not run on this route. The detailed
  route, the ECO's first round and their extractions are kept outside the
  repository for probes.

Open from this run: the detailed router's convergence over the FIFO stack,
whose cause is not found, and a sign-off of the island.

top-route-21: M6 reserve over the register files
------------------------------------------------

Flow of commit 0acb1b3 (``groute-top`` onward, the floorplan and the
partition unchanged), run in the build folder with ``make groute-top`` and
``make final-top``.

The cause of ``top-route-20``'s last violations. A probe compared, gcell by
gcell along x 29.5 um over the west stack's middle macro, the M6 guides
that cross it with the M6 tracks clear of the register files' straps (a
track within 64 nm of a strap counts as blocked). Between y 87 and 101 um
the global router had used every clear track (for example 7 guides on 7
clear tracks, 9 on 9), while between y 102 and 113 um it used one or two
of four to eight. The detailed router cannot put a wire on every track
beside the 0.288 um straps, and its violations lay in that band. Flow
change: ``macro_grid_reserve.tcl``, sourced by ``groute_top.tcl`` and
``eco_top.tcl``, applies ``set_global_routing_region_adjustment`` of 0.5
on M6 over each register file and the 2 um that its grid reaches beyond
it, at the first global route of the session.

Results:

* Global route: overflow 0; setup +3.7 ps and hold +5.0 ps after three
  scan-input hold buffers (top-route-20: +6.4 ps, +5.0 ps); no slew or
  capacitance miss at the estimate. Over the west middle macro the guides
  now use at most about half the clear tracks of each gcell.
* Detailed route: 820 s on 14 threads, 0 violations (top-route-20: 145
  minutes, 8 violations). Its first iteration read 4,403.
* ECO, first round: setup +6.7 ps, hold +2.7 ps, 2 slew misses (driver
  swaps), 9 hold buffers; 22 nets routed again; its detailed route ended at
  0 (662 s in all). Second round: setup +6.8 ps, hold +5.3 ps, 1 slew miss
  (a repeater); 2 nets routed again; 0 violations (627 s).
* ``final-top`` 50 s; then ``top-signoff-14`` (record ``top_signoff``).

What the reserve cost. A probe of the guides across the east stack of
ingest FIFO macros (x 51.8 um, y 57.6 to 142 um, 629 clear M6 tracks)
counted 328 on ``top-route-20`` and 165 on this route: about 160 nets,
most of them the FIFO's read data on their way to the port registers in
the strip east of the stack, now go round the stack's ends. One of them is
the clock net ``clknet_5_27__leaf_clk_regs``, driven from the channel
between the stacks (``clkbuf_5_27__f_clk_regs`` at x 44.6 um) to twelve
leaf buffers east of the stack (x 58.9 to 67.5 um): its guides reach down
to y 46.2 um (53.0 um on ``top-route-20``), and at the slow corner on the
sign-off parasitics its 110 fan-out port registers are clocked about 65 ps
after the other 249 (mean arrival 538.8 ps against 465 to 475 ps). That
is the port-skew failure of ``top-signoff-14``. The earlier clock net
``clknet_5_27`` also ran round the stack on ``top-route-20``, where it
gave the scan-input hold miss.

The databases are kept outside the repository for probes.
