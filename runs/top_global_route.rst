Top placement and the first global route
========================================

Runs ``top-place-*`` and ``top-groute-*`` in the run table. Placement is the
partition's script (timing-driven global placement, ``repair_design``,
``repair_timing``, detailed placement) with the partition's timing model, and
the global route is FastRoute on M2 to M7 with the platform's 25% reserve.
Review item R11 asks whether the 10 um spine carries the 360-bit bus; the
first routes showed that most of the trouble came from nets that had no
business crossing the partitions, and we removed those causes one at a time.

First route: not converging
---------------------------

The first global route (``top-groute-1``) was still in its extra iterations
after twenty minutes, and we stopped it at 20 of 50. A route with three
iterations gave the picture::

    Total          3738814        596684           15.96%            27 / 15 / 154225

Almost all of the overflow was in gcells of capacity 0 over the partitions,
on nets such as ``die1_tx_data[13]``. ``buffer_ports`` had put a buffer on
every top port, including the 1,400 die ports that are wired straight to a
partition pin. The northern partitions are flush with the north edge and
have no rows near their die pins, so those buffers stood far away, and each
such net crossed a partition twice. A port wired straight to a partition pin
now keeps no buffer of its own (the partition's port buffer drives or
receives it), and its net is ``dont_touch``.

Second route: top logic outside the west column
-----------------------------------------------

With that fixed, the overflow fell to 37,967. Of 10,909 overflowing gcells,
10,315 were still over the partitions, now on the top's own nets: the placer
had spread top logic into the middle channel and the east strip, and put the
APB slave beside the APB pins, so 40 APB nets and 40 other nets had to cross
the partitions. An exclusive fence on the west column (``top-place-fence``)
kept the logic in, but global placement diverged (``GPL-0323``), setup fell
to -186 ps, and detailed placement failed on 1,460 cells that repair had
added inside the fence::

    [INFO DPL-0034] Detailed placement failed on the following 1460 instances:

We dropped the fence and made every row outside the west column take
buffers only (soft placement blockages). All 7,669 logic cells then stayed in
the west column, with only pin buffers and repeaters outside it.

Third route: the spine
----------------------

The overflow fell to 6,411, and now the spine was full: 408 nets crossed the
western half of the spine, 88% of its 465 tracks after the reserve, with
1,679 of overflow. Besides 357 bus nets they were the eastern partitions'
returns, enables and reset (51 nets), which leave at the west end of their
spine edge and took the short way west along the spine, where the plan sends
them down the middle channel and along the south channel. The placer's wire
estimate ignores the partitions, so nothing in placement steers such a net.
A buffer on each of these 52 nets, fixed at the foot of the middle channel,
now takes them that way (``top-groute-plan``). Repair had sized some of these
buffers up against their neighbours (``DPL-0033``, overlap), so each now has
a slot with room to grow. That route finished with 283 of overflow and none
in the spine. The spine's crossing with the middle channel then lost its rows
and its M6 straps (``top-groute-crossing``), which had narrowed the passage
that the whole bus must take.

Fourth route: a driver at the spine mouth, withdrawn
-----------------------------------------------------

Some bus nets still ran along the south channel, and timing at the global
route showed it (below). We tried one fixed driver for each bus bit at the
mouth of the spine (``top-groute-mouth``), so that every bus net would start
level with the spine. The spine then took the whole bus and overflowed: 424
nets across its western half, 91% of its tracks, 1,663 of overflow in 737
gcells, and the route was stopped at 28 of 50 extra iterations. The extra
nets were repeaters that timing repair had put on the bus in the middle
channel, which make a bus net cross the western half twice. We withdrew the
mouth drivers.

Result
------

The kept run (``top-groute-final``, the route plan and the clear crossing on
the latest RTL) routes in 9 min 52 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              673606         97019           14.40%             1 /  0 / 251
    M6              440989         63363           14.37%             2 /  0 / 26
    Total          3815745        496594           13.01%             3 /  0 / 277
    spine u_die_port0-u_die_port2: 9.96 um high, 315 nets cross x = 143.7 um, 621 tracks on M2 M4 M6, 465 after the reserve, 68% full, overflow 0 in 0 gcells
    spine u_die_port1-u_die_port3: 9.96 um high, 165 nets cross x = 297.1 um, 621 tracks on M2 M4 M6, 465 after the reserve, 35% full, overflow 0 in 0 gcells

.. list-table::
   :header-rows: 1

   * - route
     - total overflow
     - western spine, nets (fill)
     - western spine overflow
   * - ``top-groute-1``, three iterations
     - 154,225
     - not measured
     - not measured
   * - ``top-groute-ports``, three iterations
     - 37,967
     - 392 (84%)
     - 1,105
   * - ``top-groute-soft``, three iterations
     - 6,411
     - 408 (88%)
     - 1,679
   * - ``top-groute-plan``, complete
     - 283
     - 278 (60%)
     - 0
   * - ``top-groute-mouth``, three iterations
     - 45,823
     - 424 (91%)
     - 1,663
   * - ``top-groute-final``, complete
     - 277
     - 315 (68%)
     - 0

The spine has no overflow. The remaining overflow sits in the 25 gcells
along the north edge where a top die pin meets its partition's pin inside
the partition's abstract, whose obstruction covers its own pins
(``write_abstract_lef -bloat_occupied_layers``). Whether the detailed router
reaches those pins cleanly is not known yet.

The congestion map is ``runs/images/dbc_top_groute_congestion.png``: the
western half of the spine runs at 80 to 100% on its busiest layers, the
eastern half falls off towards the east strip, and the south and middle
channels carry the returns and 73 of the bus nets.

Timing
------

After placement the top meets its functional timing with room to spare (WNS
+0.190 ns in ``func``, worst path from the epoch table's read through the
SEC-DED syndrome to the dispatch gate, 13 cells, 686.6 ps). With the flow's
SDC, which leaves ``scan_en`` and ``test_mode`` free, 1,811 endpoints from
``scan_en`` and 6 from ``test_mode`` fail by up to 0.232 ns, 8 of them the
partitions' ``scan_en`` and ``test_mode`` pins: the partition's SDC keeps
20% of the period outside for them, which is also all that the top's own
port delay leaves, so the top has no time for the 300 um from the east edge.
Those paths exist only at the functional period, since ``func`` holds both
pins and ``shift`` runs at 10 ns, but the budget between the levels does not
add up and belongs to the constraints.

At the global route the placement-stage repair is not enough: with the
routed lengths the worst ``func`` path is ``u_fanout.spine_delta[350]`` to
``u_die_port1/spine_delta[350]``, a BUFx3 driving 137 fF of bus wire with
1,363 ps of wire delay, WNS -0.734 ns. The partition's spine inputs allow the
top 500 ps. The bus nets to the eastern partitions are about 300 um through
the spine and longer where they take the south channel, and placement sized
their drivers against an estimate that runs straight across the partitions.
The next step is repair with global-route parasitics, which ORFS also runs
after its global route, and where that is not enough, repeaters for the
eastern half that do not send a bus net back across the western half.

Not done here: clock tree, hold repair, scan stitching, repair after the
global route, detailed routing. Hold before the tree (-0.014 ns at the fast
corner) is shown for reference only.
