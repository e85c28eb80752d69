Dampel-DBC integration notes
============================

Dampel-DBC broadcasts the command processor's writes to constant and
descriptor memory, as versioned and SEC-DED protected deltas, to the four
compute dies, and holds each draw until every die that it names has
acknowledged the version current at its arrival. It sits on the command die
and is delivered as one hard block, ``dbc_top``, on ASAP7 at 1.06 GHz (SS,
0.63 V, 100 C). The top holds the shared logic and four instances of one
hardened partition, ``dbc_die_port`` (``u_die_port0`` to ``u_die_port3``), one
for each die. Every port, its timing and the register map are specified in
the Dampel-DBC interface document (sections Top ports, Reset and clocking and
APB interface), and these notes refer to its tables rather than repeat them.

Outline and pins
----------------

The block is a rectangle of 402.832 x 196.516 um (79,163 um2). The table gives
each edge's ports. Each pin is a shape of 0.024 by 0.192 um at the boundary,
on M4 on the west and east edges and on M5 on the north and south edges. The
abstract LEF gives the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - place
   * - west
     - ``cp_wr_*``, ``clk``, ``rst_n``, ``cp_draw_*``, ``disp_grant_*``
     - spread evenly over the whole edge, in that order from north to
       south, with ``clk`` at y = 24.5 um
   * - north
     - ``die0_*`` and ``die1_*``
     - above their partitions, x = 73.2 to 214.3 um and 226.7 to 367.7 um
   * - south
     - ``die2_*`` and ``die3_*``
     - below their partitions, at the same x as dies 0 and 1
   * - east
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``test_mode``,
       ``scan_in[17:0]``, ``scan_out[47:0]``
     - from y = 2 to 40 um, in that order from south to north, with
       ``pclk`` at y = 2.1 um

A 30 x 30 um keep-out in the north-east corner (x from 372.832 um, y from
166.516 um) is left free for the die's process monitor and thermal sensor. It
holds no cells and no routing on M1 to M7. The block's M8 and M9 power straps
pass over it, and the north-east VSS pad (centred at 380.74, 164.74 um, see
Power) reaches about 6 um into it, so both must be checked against the
sensor's rules.

The die-to-die adapters are expected at the die edge, next to the north and
south pins. Every die port has a buffer of its own inside the block, beside
its partition pin, so the ports see one cell each and a short wire.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 12 36

   * - clock
     - pin
     - ``func`` period
     - ``shift`` period
     - source and loads
   * - ``clk``
     - west edge, y = 24.5 um
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - the chip's core clock. Drives the top's register tree, a clock buffer
       for each of the seven register files, and the partitions' trunk.
   * - ``pclk``
     - east edge, y = 2.1 um
     - 10 ns (100 MHz)
     - 10 ns
     - the APB clock, asynchronous to ``clk``. Drives the APB slave and the
       ``pclk`` side of its crossing.

Both clocks enter at their pins as ideal clocks, and the block's own trees
start there. The partitions' clock pins hang on a trunk of three buffers in
the west column and the middle channel, whose mean register latency is held
40 ps ahead of the top's registers at the slow corner. The Dampel-DBC
specification explains why, in section Clocks, resets and modes. The insertion delay from each
clock pin appears in the timing models, and the sign-off figures of the
routed top (clock latency and skew) will be in ``runs/signoff/dbc_top.txt``.

The constraints give both clocks 30 ps of setup and 8 ps of hold uncertainty
in both modes, and 5% on-chip variation. The register files and the
partitions' replay macros have typical-only timing views. Their delays and
their own setup and hold checks take 10% more, and every timing figure through
them is an estimate. The crossing between
``clk`` and ``pclk`` is a request and acknowledge handshake inside the block,
bounded by its own constraints, and needs nothing at the chip level.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each is synchronized inside the block, so the chip can drive them from
any source, and the constraints bound their wires at 2 ns with no hold check.
``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``pclk`` cycles
with both clocks running, and ``presetn`` for at least two ``pclk`` cycles with
``pclk`` running.

Counting edge 1 as the first ``clk`` edge after ``rst_n`` rises, the top and
all four partitions leave reset together at edge 5, or at edge 6 when the rise
falls in the synchronizer's setup window. The first write or draw can be
accepted at edge 6 (7). The dies reset their link state with the same
``rst_n`` and must return their first credits no earlier than edge 6. A credit
or return at edge 4 or earlier is ignored. After a core reset, software sets
``DIE_ENABLE`` before it enables any window, since an enable written after the
first delta has been stamped has no effect until the next core reset.

``presetn`` resets only the APB slave and the ``pclk`` side of the crossing.
The slave enters reset at the second ``pclk`` edge after the first edge that
samples ``presetn`` low, leaves it at the third edge after ``presetn`` rises,
and holds ``apb_pready`` low in between. An APB access that meets a core reset ends
with ``apb_pslverr`` and has no effect. The Dampel-DBC interface document
gives the full rules in section Reset and clocking.

In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Port budgets and loads
----------------------

The block's views assume the budgets below, the same in ``func`` and
``shift`` except where the table says otherwise. Input and output delays are
counted from the mean arrival of the clock at the top's own registers, not
from the clock pin, so the block's insertion delay does not eat into them.
Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``cp_*``
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``disp_*``
     - ``clk``
     - \-
     - 380 ps
   * - ``die*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[46:0]``
     - ``clk``
     - 2 ns in ``shift``, 188 ps in ``func``
     - 2 ns in ``shift``, 188 ps in ``func``
   * - ``scan_in[17]``, ``scan_out[47]``
     - ``pclk``
     - 2 ns
     - 2 ns
   * - ``rst_n``, ``presetn``
     - none
     - wire at most 2 ns, no hold
     - \-

The minimum delay is 0 on every budgeted port. The flow repaired the hold of
the command-processor and die inputs against -25 ps, a guard that flat
timing of the top with its partitions needs (it counts the budgets from a
register about 18 ps earlier at SS), so these inputs hold at 0 with margin. The scan budgets are a fifth of
the clock period. In ``func`` the case analysis holds ``scan_en`` and
``test_mode`` at 0, so their budgets there matter only to the timing models.
A chip-level path must leave the block's share of the cycle: at 1.06 GHz a die
output, for example, has 470 ps outside the block from the clock edge at the
top's registers, and the block keeps the rest of the 943 ps less the 30 ps of
uncertainty.

Power
-----

The block has one supply pair, VDD and VSS, and its power pins are the
straps of its top metal, M9. The mesh on M8 and M9 is made of 2.0 um straps on
a 7.2 um pitch for each rail, with the VSS straps half a pitch from the VDD
straps, and it carries no signal. The block expects supply bumps directly
above it. Each bump is a 16 um pad, and each rail's pads stand on a square
lattice of 43.2 um. The VSS lattice is offset by half a pitch both ways, so
the pads form a checkerboard, and the VDD lattice starts at the south-west
corner.

.. list-table:: Supply bumps
   :header-rows: 1

   * - rail
     - first pad centre (um)
     - pitch (um)
     - columns x rows
     - pads
   * - VDD
     - 13.54, 13.54
     - 43.2
     - 9 x 5
     - 45
   * - VSS
     - 35.14, 35.14
     - 43.2
     - 9 x 4
     - 36

Each pad feeds the two M9 straps of its rail under it, at one point per strap
width along each strap. ``make bump-sources`` writes the pads' feed points
from the built grid, and the sign-off configuration uses them as the top's
power sources. A bump plan that differs from this one changes the drop and
must be analysed again.

The static drop limit of 2% on each rail is shared as 0.5% in the partition
and 1.5% in the top, and ``make check-drop-sum`` adds the two levels' worst
drops for each rail and fails above 2%. The drop is analysed with the power
that the SRAM views state at the testbench's sustained workload, about
3.0 mW per 256x64 and 5.8 mW per register file. That is above the
requirements' estimates (2.0 mW per 256x64, 1.2 mW per 64x64 and 0.6 mW for
the 32x46), so the analysed drop bounds the estimated case from above. The
SRAM views are abstract, typical-only models, so every power and drop figure
of the block is an estimate. The partition signs off at 0.304% on VDD and
0.304% on VSS with 23.7 mW, and the top at 1.131% on VDD and 1.279% on VSS
with 147.5 mW for the whole block, all estimates; the two levels add up to
1.435% and 1.583% (``runs/signoff/dbc_die_port.txt``,
``runs/signoff/dbc_top.txt``, the run table ``runs/table.rst``).

Scan
----

The block has 48 scan chains of ``SDFH`` flip-flops, all shifted at 10 ns on
both clocks with ``scan_en`` and ``test_mode`` at 1. The four partitions share
their ten scan inputs by broadcast, and every chain keeps its own scan output.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 10 26

   * - chains
     - scan in
     - scan out
     - clock
     - length (flip-flops)
   * - partition *N*, chains 0 to 9
     - ``scan_in[9:0]``, shared
     - ``scan_out[10N+9:10N]``
     - ``clk``
     - 293 (chains 0, 1, 3, 5, 6 and 8) or 294
   * - top, 7 chains
     - ``scan_in[16:10]``
     - ``scan_out[46:40]``
     - ``clk``
     - 337 (chains 0 to 5) or 338
   * - top, APB
     - ``scan_in[17]``
     - ``scan_out[47]``
     - ``pclk``
     - 55

The longest chain is 338, so a full load takes 338 shift cycles, 3.38 us at
10 ns. ``SDFH`` has only an inverting output, so a chain of odd length
delivers its data inverted at its scan output (the 293-long partition chains,
the 337-long top chains and the APB chain). ``test_mode`` opens the clock gates and bypasses the reset
synchronizers, so ``rst_n`` controls the resets directly during test. A capture
is one clock edge with ``scan_en`` at 0 and ``test_mode`` still at 1. Each
scan output is gated with ``scan_en`` and stays low in functional operation.
Because the partitions see the same scan inputs, their chains unload the same
stream unless the capture sees different die inputs, so a test that must tell
the partitions apart drives each die's return inputs differently. The run
record Scan shift simulation shows the chains shifting and the four
partitions unloading apart, and gives the lengths above.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``,
from the routed databases and from the parasitics of the last sign-off run.
It runs no part of the flow, so ``make signoff`` comes first. Each level's
folder holds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, the top's with the partition's inside
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL.v``
     - final netlist, the top's with ``dbc_die_port`` as an instance
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - sign-off's parasitics
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing models, one corner each
   * - ``LEVEL.sdc``, ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints by mode, with the file that both modes source
   * - ``LEVEL_timing_model.sdc``
     - constraints that the timing models were written from

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
ASAP7 has one set of extraction rules, so the three SPEF files of a level are
the same. Each timing model is written with one corner loaded, from the
functional constraints without their driving cells and without case analysis,
so the models keep their scan arcs. Figures in the models that rest on the
typical-only SRAM views are estimates.

Before it writes the record, ``make handoff`` checks that the databases and
constraints are those that sign-off read, that no file names the withdrawn
``fakeram_256x128``, that every timing model has its scan arcs, and that the
partition's views are those the top was built on. The constraints source the
sign-off command's ``sdc.tcl`` for the mean clock arrival, which is not part
of the set. The run record Hand-off set lists the files with their sizes and
checksums.

Both levels are signed off in this form (``top-signoff-18``,
``die-signoff-11``): at SS the die outputs keep +41.0 ps of setup inside
the 470 ps budget, and hold is +5.1 ps at FF. The README names the release
whose build made the hand-off set, and the run record Hand-off set lists
it.
