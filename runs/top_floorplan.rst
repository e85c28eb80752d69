Top synthesis and floorplan
===========================

Runs ``top-synth-fail`` and ``top-synth`` in the run table. The top is
synthesized with the partition as a hardened block, known from the placed
partition's abstract (``write_abstract_lef -bloat_occupied_layers``) and its
timing model, written by ``write_timing_model`` in one session for each
corner and from the SDC without the clock port's driving cell.

The first top synthesis failed in elaboration::

    rtl/dbc_ram_256x64.sv:11:3: error: unknown module 'fakeram_256x64'

The top read every RTL file of the design, so slang elaborated the
partition's own modules, whose SRAM has no view at the top. With the
partition's timing view loaded, slang takes ``dbc_die_port`` from the Liberty
cell, so the top now reads only ``dbc_pkg.sv`` of the partition's files. The
black-box netlist that CI gives the early constraint check reads all the RTL
and names ``dbc_die_port`` in ``SYNTH_BLACKBOXES`` instead.

The first top synthesis counted 10,095 cells, of which 4 are the partitions
and 7 the register-file macros, so 10,084 standard cells against the plan's
14,000. At the latest RTL the top has 10,129.

The outline follows from the partition's (143.424 x 84.780 um at depth 5).
Every partition origin is moved down onto the 0.048 um grid of its M4 and M5
pin tracks, a mirrored one from its far edge, so that each channel stays at or
under 10 um:

.. list-table::
   :header-rows: 1

   * - item
     - um
   * - die
     - 402.832 x 189.516 (2.13:1)
   * - west column
     - 72.000
   * - south channel
     - 9.996
   * - spine
     - 9.960
   * - middle channel
     - 9.984
   * - east strip
     - 34.000
   * - keep-out
     - 30 x 30, north-east corner

``u_die_port0`` and ``u_die_port1`` (dies 0 and 1) sit flush with the north
edge; ``u_die_port2`` and ``u_die_port3`` are mirrored about the x axis. The
six ingest FIFO macros stand in two stacks of three, mirrored so that their
pins face a 14 um channel, east of the ingest logic and level with the spine;
the epoch table sits low in the column beside the draw and grant pins. Each
die pin sits straight across from its partition's pin on the next M5 track
free of the top's straps, die 1's all west of the keep-out. APB and scan pins
keep to the foot of the east edge.

The keep-out is a hard placement blockage with obstructions on M1 to M7,
and no row crosses it. The spine, its crossing with the middle channel
included, has no rows, and the grid leaves M5 and M6 straps out of it. The
top grid has M1 and M2 rails, M5 and M6 straps where the top has rows, M7
straps over everything (tied to the partitions' M6 pins), and M8 and M9 at
21.6 um. Outside the west column the rows take buffers only (soft
blockages); why is in the global-route record.

``check_setup`` on the top SDC reports two kinds of finding, which the flow
records and lets pass at this level: ``rst_n`` and ``presetn`` have no input
delay (they are bounded by ``set_max_delay`` only), and 42 endpoints are
unconstrained, the 40 partition scan outputs (tied low until the chains are
stitched) and the first stages of the two reset synchronizers.
