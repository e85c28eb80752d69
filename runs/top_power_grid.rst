Top power grid and static drop
==============================

Why the top's grid changed after ``top-signoff-3``, and what the change was
judged on. The flow of commit 1e94423 holds the grid described here; the
runs on it are listed at the end.

Starting point
--------------

``top-signoff-3`` (flow of commit 1509be7) read, in sign-off's IR step::

    Net              : VDD
    Total power      : 2.02e-01 W
    Worstcase IR drop: 3.79e-02 V
    Percentage drop  : 5.42 %

and 7.64% on VSS, against the top's share of 1.5%. The worst points were the
epoch table's register file (5.42%), the ingest FIFO's register files (3.5 to
4.3%), one point in each partition (3.4 to 4.0%) and the west column's cells
(up to 3.9%; 4 to 5% on VSS).

What draws the current
----------------------

Sign-off's power step (``power/instances.tsv`` of ``top-signoff-3``) gives each
register file 5.70 mW of internal power from its view, 0.13 mW of leakage,
and the 1.2 mW (64x64) or 0.6 mW (32x46) of the limits' ``[power.macro_mw]``,
which sign-off adds to the view's own figure: 7.04 mW for each 64x64 and
6.43 mW for the 32x46, against the requirements' estimates of 1.2 and 0.6 mW.
Each partition counts with its own run's 35.7 mW, of which 29.9 mW are its six
256x64 RAMs (2.99 mW from the view and 2.0 mW added to each). The seven
register files draw 48.6 mW, all in the west column.

Diagnosis
---------

Read from the routed database (``final.odb`` of ``top-route-8``) and from
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``:

* The register files' supply pins are M4 bars (0.096 um wide, 1.536 um
  apart) across each macro. With the core's M5 straps 5.4 um apart, a single
  0.12 um VDD strap (about 3.9 ohm/um) crosses the 6.08 um wide epoch table,
  and its 9.2 mA climb that strap to the M6 straps, 5.4 um apart.
* The M8 and M9 mesh (1.6 um straps on a 21.6 um pitch) carried up to 8.1 mA
  a segment next to the bumps; the west column's VSS read 4 to 5% all along,
  away from the macros too.
* A partition's current enters the top's grid at one point on each of its M6
  supply pins, the pin's centre: ``ir/VDD.current.csv`` shows 5 mA segments on
  M6 at x = 297.12 um, the east partitions' centre line. With the partitions'
  power set to zero, the partitions' points went to 0.01% and no other point
  changed by more than 0.02%. Their drop rests on the M7, M8 and M9 straps
  near those centre lines and on the bumps' distance from them.

Probes
------

Each probe rebuilt the grid of the routed top in a scratch copy of its
database (``pdngen`` with the settings below, signal wiring kept), wrote its
bump points with ``flow/scripts/bump_sources.tcl``, and ran the IR scripts that
sign-off had written for ``top-signoff-3`` again, with that database and
those points. The first probe, with the old settings, gave sign-off's figures
again (5.42% and 7.64%). The probes and their scripts are not kept.

.. list-table:: Drop, VDD / VSS (%), sign-off's current
   :header-rows: 1
   :widths: 60 20 20

   * - grid
     - VDD
     - VSS
   * - old grid
     - 5.42
     - 7.64
   * - M5 at 2.7 um; register files' own M5 straps at 1.08 um
     - 4.03
     - 6.20
   * - and M7 at 5.4 um
     - 3.68
     - 5.40
   * - M5 changes, M7 at 5.4 um, M8 and M9 2.0 um on a 10.8 um pitch
     - 2.48
     - 2.70
   * - the same with M8 and M9 on an 8.64 um pitch
     - 2.04
     - 1.85
   * - and M7 at 2.7 um over the partitions
     - 1.70
     - 1.85
   * - and M6 at 2.7 um everywhere
     - 1.70
     - 1.59
   * - or M6 at 2.7 um over the register files only (first grid, ``top-route-9``)
     - 1.70
     - 1.59
   * - the first grid with M5 at 5.4 um over the core
     - 1.70
     - 1.59
   * - the first grid with M5 at 5.4 and M7 at 10.8 um over the core, and
       the register files' own M7 straps at 2.7 um (chosen)
     - 1.70
     - 1.62

Shifting the bump array by two or three straps, along x or both ways, moved
the worst point between the partitions and the epoch table in the south-west
corner (1.44/2.28, 1.84/2.35, 2.16/1.67 and 1.70/1.85%) and was not taken.
Wider straps are outside the kit's rules: M8 and M9 at most 2.0 um (PDN-0107
at 4.8 um), M7 at most 0.64 um (M7.W.2 in the DRC deck), and M8 and M9 need
1.0 um between long edges (M8.S.8), which rules out a 5.4 um pitch at 2.0 um.
M6 at 2.7 um over the whole core would also have taken 30% of M6 in the south
channel, which carries the eastern partitions' returns.

With the SRAMs at the requirements' estimates (each register file at 1.2 or
0.6 mW, each partition at 17.8 mW, its RAMs at 2.0 mW), the same scripts read
2.00% and 1.99% on the old grid and 0.85% and 0.79% on the first grid.

The first grid and routing
--------------------------

``top-route-9`` (flow of commit e9d5dc0) built the top on the first grid: M5
at 2.7 um and M7 at 5.4 um over the whole core. Global route met setup
(+0.7 ps) and hold (+5.1 ps) with no overflow and detailed routing ended with
0 violations, but the extraction after it read 144 pins over 320 ps, against
28 on the old grid, up to 1,615 ps: bus nets into the western partitions, the
APB read data, ``scan_en`` and the western partitions' scan outputs, which the
flow keeps unbuffered. ``scan_out[0]``, for one, had 65.9 fF and 6.1 kOhm
against 60.3 fF and 4.2 kOhm on the old grid; one bus net's guide ran through
the south and middle channels. In the 10 um middle channel the denser straps
take about twice the M5 and M7 tracks (M7 from about 26 to 52 of some 156),
and M7 is the vertical layer with the least resistance. The run was stopped
in its ECO. Over the core, M5 at 2.7 um had not changed the drop (1.70% and
1.59% either way), and with M7 at 10.8 um the register files' grid needs M7
straps of its own to join the M8 straps (without them the grid check found
unconnected parts). The chosen grid keeps the old M5 and M7 over the core and
gives the register files M7 straps at 2.7 um.

Sign-off on the new grid
------------------------

See ``top_signoff.rst`` (``top-signoff-4``).
