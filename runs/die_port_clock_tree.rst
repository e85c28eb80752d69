Partition scan stitching and clock tree
=======================================

Runs ``die-stitch``, ``die-cts-1`` to ``die-cts-3`` and ``die-groute`` in the
run table, on the flow of the commit that adds this record. The chains are
stitched after global placement (``flow/scripts/scan_stitch.tcl``), and the
tree is OpenROAD's ``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12 (LVT),
clock wires estimated on M5, then the SDC is read again with the tree built and
setup and hold are repaired against the propagated clocks.

Chains
------

The partition's 2,934 scan flip-flops form ten chains of 293 or 294, all on
``clk``. Placement after stitching was unchanged at +72.8 ps, so the scan
nets cost nothing at this stage::

    scan: chain 0 scan_in[0] -> scan_out[0], clk, 293 registers
    ...
    scan: chain 9 scan_in[9] -> scan_out[9], clk, 294 registers

SRAM clock pins
---------------

As the flow notes for this kit warn, the tree builder puts SRAMs on a macro
tree of their own. We take the six replay SRAMs' clock pins off before the
tree is built and join them afterwards.

In the first run (``die-cts-1``) each SRAM pin joined the nearest leaf net.
Hold repair found 3,869 failing endpoints and stopped at its buffer limit::

    [INFO RSZ-0046] Found 3869 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2629 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In the second (``die-cts-2``) each pin joined the net that drives the nearest
leaf buffer, one level up, with the hold buffers (HB*xp67, which the platform
bars with the other fractional cells) freed for repair. Hold before repair got
worse, -101.9 ps. The worst path was a scan input into ``u_die_tx``::

    124.0  360.8 ^ clkbuf_3_7__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     44.7  405.4 ^ clkbuf_leaf_52_clk_regs/Y (BUFx8_ASAP7_75t_L)
      0.3  405.7 ^ u_die_tx.die_tx_addr[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The SRAM pins and their 20 to 30 um of wire sat on that branch, and made its
registers about 100 ps later than the rest, while the input delays count
from the mean arrival. Without the SRAMs the registers' mean latencies at
the slow corner lay between 269 and 307 ps in every group.

Each SRAM now has its own BUFx4 beside its clock pin, fed from the tree two
levels above the nearest leaf (``die-cts-3``). The SRAM is clocked a little
ahead of the registers, which gives its inputs part of the 50 ps hold that
the fake SRAM view asks at every corner, and its read path more time.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - setup before repair (ps)
     - hold before repair (ps)
     - hold misses (scan, SRAM, data)
     - after repair, setup / hold (ps)
     - cells
   * - die-cts-1
     - leaf net
     - 
     - -46.0
     - 3,869 endpoints
     - stopped (RSZ-0060)
     - 
   * - die-cts-2
     - net above the leaf
     - -53.9
     - -101.9
     - 698, 316, 524
     - +1.9 / -1.6
     - 14,104
   * - die-cts-3
     - own buffer, two levels up
     - -42.9
     - -27.6
     - 692, 30, 140
     - -1.4 / +8.9
     - 13,412

Figures are for the flow's SDC (``scan_en`` and ``test_mode`` free). The
``setup skew`` line of ``report_clock_skew`` (211 ps) is the clock gates'
enable check, from a register at 313 ps to a gate's clock pin at 132 ps, and
not the spread among registers.

Global route
------------

FastRoute on M2 to M6 finished with no overflow (15% of the resources), and
repair on its parasitics added 21 hold buffers::

    Total          1123594        171352           15.25%             0 /  0 /  0
    worst slack max 1.0
    worst slack min 10.0

In ``func`` mode the slack was -1.8 ps at global route, against +1.0 ps with
the flow's SDC.

Not done here
-------------

The scan chains are checked by the project's shift simulation and the
targets check, not by this stage. The 2,628 cells that the tree and its
repairs added (10,784 placed, 13,412 after the tree) were not broken down
by kind.
