Partition floorplan and power grid
==================================

Runs ``die-grid-fail`` and ``die-grid`` in the run table. The floorplan script
sizes the core from the synthesized cell area, counted as it will be after the
scan swap, plus the six replay macros, at 52% and 1.6:1. The macro row then
sets the width: 100.32 um of macros and three channels of at least 14 um need
142.32 um, more than the 1.6:1 outline gives at this size, so the core is
142.344 um wide (one site more) and the height follows from the utilization.

The first run of the floorplan and grid scripts, made while the partition RTL
was still being written on a netlist with the partition's ports and replay
macros, failed the grid check twice::

    [WARNING PSM-0039] Unconnected instance g_ram\[0\].u_ram_13/VDD at location (16.789um, 75.162um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (142.344um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The first was tie cells. ``repair_tie_fanout`` places each tie cell on its
load, and for the macros' ``ce_in`` that is inside the macro halo, where there
are no rows and no rails. We moved tie repair to the start of global
placement, which places the tie cells with everything else.

The second was the bottom rail. With the die equal to the core, the VSS rail
of the first row lies half outside the die, and pdngen puts no via on it, so
the taps of that row float. The die now has a margin of two rows (0.54 um) on
every side. The core height steps by 2.16 um less the margin, which is where
the 0.27 um rows and the 0.048 um M4 tracks meet, so that the macros, flush
with the core's top, have their M4 pins on tracks.

With the margin and the late tie repair the grid check passes on both nets,
and every macro supply pin reaches the M5 straps. pdngen reports
``PDN-0110`` (no via between M4 and M5) where a strap meets only the end of a
macro's M4 supply bar at the macro edge; the other straps over each bar carry
it, and the connectivity check confirms it.

Outline at ``ELASTIC_DEPTH = 5`` (latest RTL):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells after scan swap
     - 1,969 um2
   * - replay macros
     - 4,213 um2
   * - core
     - 142.344 x 83.700 um (1.70:1, width set by the macro row)
   * - die
     - 143.424 x 84.780 um
   * - utilization at the floorplan
     - 51.9%
   * - channels between macro pairs
     - 14.008 um, three of them
   * - pins
     - 389 on the south (spine) edge, 340 on the north (die) edge, 22 on the east edge

The macro row is ``MY R0 MY R0 MY R0`` from west to east, so that each pair's
pins face its channel, and neighbouring pairs abut back to back. North and
south pins sit on M5 tracks clear of the M5 straps. The power grid check in
the grid stage also fails on any signal pin that touches a strap.

Not checked here: the grid's IR drop (that is sign-off's ``ir`` check), and
the ``PDN-0110`` vias at the macro edges against the DRC deck.
