Targets check
=============

``make check-targets`` holds each level's database to the targets that
sign-off does not measure. It runs three scripts on each level:
``scripts/check_floorplan.tcl`` (utilization, channels, keep-out, pin sides,
macro row, layers, now also on routed wires), ``scripts/check_targets.tcl``
(SLVT share and the scan chains, traced through the SI pins of the database)
and ``scripts/check_port_clocks.tcl`` (insertion delay and skew at the port
registers after the tree, one session a corner). The inputs default to
``build/<level>/final.odb`` and the sign-off SPEF of each level.

Partition, routed
-----------------

Run on ``build/dbc_die_port/final.odb`` with the sign-off parasitics
(``build/signoff/dbc_die_port/parasitics/SS.spef`` and ``FF.spef``), in
``func`` mode. Every check passes.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - result
   * - utilization near 52%
     - 55.3% (placement 52.6%, clock tree 55.9%)
     - pass
   * - SLVT at most 32% of cells
     - 1,504 of 13,458 cells, 11.2%
     - pass
   * - chains at most 500 flip-flops, ten chains, one clock each
     - 10 chains, longest 294, 2,934 flip-flops each on exactly one chain
     - pass, and the traced order matches ``chains.txt``
   * - port registers, insertion at slow
     - 2,189 registers, mean 253.6 ps, 237.5 to 283.8 ps
     - reported
   * - port registers, skew at slow and fast
     - 46.3 ps and 31.6 ps, largest offset from the mean 30.2 ps and 19.3 ps
     - reported

The documents give no target for insertion or skew at the port registers,
so the script reports them and fails only where the tree can't be measured
(a register on the clock port's own net, or a port register that no clock
reaches). Sign-off reads a port skew of 29.6 ps on the same layout. At the
clock tree stage, on placement estimates, the skew was 113 ps at slow.

Top
---

Not run on a routed top: ``build/dbc_top/final.odb`` did not exist, and
``cts.odb`` was being rebuilt when the run reached it. On the placed top,
before stitching, the floorplan checks pass, the SLVT share is 9.2%
(1,070 of 11,628), the partitions' broadcast of ``scan_in[9:0]`` and their 40
scan outputs trace correctly, and the chain checks fail because the top's
own eight chains are still tied low. That is the expected result.

Self-test
---------

``make check-targets-selftest`` passes. Each bad input fails its check with
the line that names it:

.. list-table::
   :header-rows: 1

   * - bad input
     - made by
     - failing lines
   * - chains 0 and 1 joined (586), every cell SLVT, a chain register
       clocked from ``scan_en``, a chain ending on a synchronizer's first stage
     - ``scripts/break_targets.tcl`` on ``stitch.odb``
     - SLVT, chains at most 500, one clock domain, synchronizer
   * - unstitched chains
     - ``scan.odb`` as it is
     - every flip-flop on one chain, chains at most 500
   * - an M4 wire into the north-east keep-out
     - ``scripts/break_keepout.tcl`` on the top's ``place.odb``
     - no strap or route in the keep-out
   * - no clock tree
     - ``place.odb`` as it is
     - clock tree built
   * - one port register unclocked, one behind ten buffers
     - ``scripts/break_port_clocks.tcl`` on ``cts.odb``
     - reached by exactly one clock; the delayed register is reported as the
       latest (465.5 ps)

Routed partition
----------------

On the signed-off partition (``die-signoff-4``, ``final.odb`` with sign-off's
SPEFs) every partition target passes: SLVT 10.2% (1,489 of 14,575 cells), ten
chains of at most 294 with none ending on a synchronizer, and port registers
at 60.1 ps of skew and 252.5 ps mean insertion at the slow corner, 34.0 and
150.7 ps at the fast one. The first try failed every chain item, because the
tracer stopped at the new ``scan_out_gate_N`` that holds each scan output low
in functional mode. The tracer now passes that gate when its enable comes
from ``scan_en`` through repeaters only. The top was not checked, since it
has no routed database.
