Partition route and sign-off
============================

Runs ``die-signoff-1`` to ``die-signoff-4`` in the run table. The partition
was rebuilt to GDS for each and then run through ``signoff run
signoff/dbc_die_port.toml``. ``die-signoff-3`` (commit e861aa6) gave the
first SIGNOFF PASS. ``die-signoff-4`` is the partition rebuilt from global
route after the router was given its clock nets again (record ``top_route``),
on the commit that adds this record, and also passes. Its excerpt, generated
from the run's report, is ``runs/signoff/dbc_die_port.txt``.

Starting point
--------------

The routed partition of the earlier pass failed three items: hold by
-2.98 ps on a scan path between elastic-buffer entries at the fast corner,
static drop on VSS of 0.574% against the partition's 0.5% share, worst at an
SRAM clock buffer by the macro row, and the missing record.

Grid and hold margin
--------------------

The M5 straps went from a 5.4 um to a 2.7 um pitch, which halves the run of
the thin M2 rails between feed points. Pins on M5 keep clear of the straps as
before, and the router still finished clean. Hold repair now works to a
20 ps margin at the tree and at global route, in place of 10 ps. After this
(``die-signoff-1``) the drop and hold passed::

    drop/VDD  0.30057 % (at most 0.5), 2.1 mV at sram_clock_buffer_2 (67.041, 83.97)
    drop/VSS  0.304 % (at most 0.5), 2.13 mV at sram_clock_buffer_4 (114.453, 84.24)

The flow's own extraction
-------------------------

The flow's final report read +84.2 ps of setup and -27.5 ps of hold (148
endpoints) on the same database for which sign-off gave +5.2 and +11.3 ps.
Two causes were found. OpenRCX takes via resistance from the database, where
the LEF leaves it at zero. And the SDC was read before the parasitics, so
``at_mean_arrival`` chose its reference register on unloaded clock nets. The
flow now gives the cut layers the kit's via resistances, extracts one process
corner, reads the SPEF into both corners, and reads the SDC after that
(``flow/scripts/extract_rc.tcl``). The flow's report then read +5.0 and
+11.0 ps. The ECO stage uses the same extraction in a session of its own,
since extraction drops the router's patches.

Electrical
----------

``die-signoff-1`` failed ``electrical`` on two items::

    fail slew/func/SS: 9 pins over; worst place1710/A 0.3595 ns (at most 0.32)
    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan outputs were driven by the new ``scan_en`` gate straight from the
last chain register (the gate holds them low in functional mode, see the
four-state record). A port buffer now follows the gate. The slew misses came
from routed nets longer than their global-route estimate, so repair at global
route keeps a 15 ps slew margin, and the ECO stage repairs slew if any miss is
left on the extracted database.

Budgets from the top
--------------------

The top's first clock tree on this pass showed two partition budgets that
did not hold at the top (record ``top_route``). The die outputs drove 9 to
11 fF there against the 4 fF of the partition's SDC, and missed setup by up
to 105 ps at the top's global route. At the fast corner the partitions'
registers are clocked about 50 ps after the top's, and the die inputs, wired
straight to the die pins, missed hold at the partition pins. The partition's
SDC now loads the die outputs with 12 fF and keeps 50 ps of extra hold on the
die inputs.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - earlier pass
     - ``die-signoff-3``
     - ``die-signoff-4``
   * - verdict
     - FAIL (slack, ir, record)
     - PASS, 27 checks
     - PASS, 27 checks
   * - setup, func, SS / TT / FF (ps)
     - +20.3 (SS)
     - +33.9 / +128.6 / +162.1
     - +31.8 / +128.1 / +163.3
   * - hold, func, SS / TT / FF (ps)
     - -2.98 (FF)
     - +36.7 / +23.4 / +11.0
     - +36.8 / +23.1 / +10.4
   * - setup, shift, SS (ns)
     - not recorded
     - +7.71
     - +7.71
   * - hold, shift, FF (ps)
     - -2.98
     - +11.0
     - +10.4
   * - static drop, worst rail
     - 0.574%
     - 0.304% (2.13 mV)
     - 0.304%
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - utilization, sign-off's figure
     - 55.3%
     - 56.2%
     - 56.2%
   * - power
     - 35.5 mW
     - 35.7 mW
     - 35.7 mW
   * - wire length
     - 100,200 um
     - 102,783 um
     - 102,764 um

TNS is 0 in both modes at every corner. Die and core are 12,159 and
11,914 um2. The kit has no antenna rules, so ``antenna`` is not applicable.
Paths through the replay SRAMs rest on their typical-only views and are
estimates.

Not covered here: flat timing of the partition inside the top, the scan shift
simulation and the four-state simulation on this netlist (their own records).
The equivalence check compares only with ``scan_en`` at 0, and 663 of 9,595
compare points rest on 20,000 random cycles rather than a proof, as the
sign-off note says.

die-signoff-8
-------------

On a new machine the partition was built again from commit 3cf8760 (``make
abstract-die-port``, about 23 minutes). Its final database, LEF and three
Liberty views came out byte-identical to those of ``die-signoff-7``. The
configuration now runs the partition bench (``tb/dbc_die_port_tb.sv``, runs
``send_errors`` and ``link``) as an ``[[extra_bench]]``. ``signoff run
signoff/dbc_die_port.toml -j 6 --record``: SIGNOFF PASS, 28 checks, and
``runs/signoff.csv`` came out unchanged (setup +31.8 ps at SS, hold +10.4 ps
at FF, power 23.7 mW, die 12,159 um2). Commit c152732 changed the ECO
script that the partition's flow shares with the top; the partition's
``eco`` stage ran again and its database and views were byte-identical
once more.

die-signoff-9
-------------

The partition's ``final`` stage had written its GDS again when the shared
ECO script changed (the GDS differs from build to build), and the top's
sign-off then failed ``levels`` ("no run of its own has judged this GDS").
``signoff run signoff/dbc_die_port.toml -j 6 --record`` on that build:
SIGNOFF PASS, 28 checks, figures as ``die-signoff-8``.

die-signoff-11
--------------

The partition of commit 8d79f7e, whose constraints give the die inputs the
top's hold budget of 0 in place of an extra 50 ps (left from the abutted
floorplan), built in the build folder from synthesis (``make final-top``).
``signoff run signoff/dbc_die_port.toml -j 4 --record``: SIGNOFF PASS, 28
checks (excerpt ``runs/signoff/dbc_die_port.txt``).

- func setup SS / TT / FF: +28.2 / +129.8 / +164.3 ps; hold +36.9 / +23.2
  / +11.0 ps; shift setup +7.71 ns at SS; TNS 0.
- drop 0.300% VDD / 0.304% VSS (estimate); power 23.7 mW (estimate).
- 9,629 logic cells, 14,551 placed; cell area 2,430.5 um2; die 12,159 um2.
- router 0 violations after the ECO, whose second pass found no miss; DRC 0.
