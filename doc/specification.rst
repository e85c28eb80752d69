Dampel-DBC specification
========================

Dampel-DBC is the cross-die descriptor and constant broadcaster of a GPU with
four compute dies. It sits on the command die and snoops the command
processor's writes to constant and descriptor memory. Each write that falls in
one of four address windows is stamped with a 16-bit version and broadcast as a
delta to every enabled die. Each die acknowledges the deltas cumulatively and
can ask for a replay with a NAK. A draw is held until every die that it names
has acknowledged the version that was current when the draw arrived, and is
then granted to the dispatcher. Ports, registers and the outcome of every
collision are in the interface document; this document explains how the block
works and why it is built this way.

The block runs at 1.06 GHz (0.943 ns) at the slow corner (SS, 0.63 V, 100 C) on
ASAP7. It is built as a top, ``dbc_top``, holding the shared logic and four
hardened copies of one partition, ``dbc_die_port``, one per die.

Units
-----

.. list-table:: Top units, in data-flow order
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``dbc_ingest``
     - write and draw input registers, then the window filter
   * - ``dbc_stamp``
     - version counter, SEC-DED encoder, die mask in force, draw version
   * - ``dbc_ingest_fifo``
     - 64 deltas on six ``fakeregfile_64x64``, with a skid register
   * - ``dbc_fanout``
     - one credit counter per partition and the shared 360-bit spine bus
   * - ``dbc_epoch_table``
     - 32 draws on one ``fakeregfile_32x46``, in arrival order
   * - ``dbc_dispatch_gate``
     - the two oldest draws, the per-die comparison and the grant
   * - ``dbc_config``
     - configuration and status registers and error counters, on ``clk``
   * - ``dbc_apb_slave``
     - APB slave on ``pclk`` and the ``pclk`` side of the crossing

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``dbc_elastic_buffer``
     - ``ELASTIC_DEPTH`` entries of 360 bits, loaded straight from the spine pins
   * - ``dbc_secded_dec``
     - syndrome and single-bit correction of five granules, one on each path
   * - ``dbc_replay_buffer``
     - 256 entries of 384 bits on six ``fakeram_256x64``
   * - ``dbc_replay_ctrl``
     - die credits, acknowledgment, NAKs, replay pointer, send and replay sequence
   * - ``dbc_die_tx``
     - die port output registers
   * - ``dbc_die_rx``
     - credit and return input registers

Every SRAM, clock gate and synchronizer sits behind a wrapper module:
``dbc_ram_256x64``, ``dbc_regfile_64x64`` and ``dbc_regfile_32x46`` for the
macros, ``dbc_clock_gate`` around ``ICGx1_ASAP7_75t_L`` (with its test enable
tied to ``test_mode``) and ``dbc_sync`` for the two-flip-flop synchronizers.

Data flow and pipeline
----------------------

A delta is 320 bits: data (256), byte mask (32), line address (16) and version
(16). It is encoded once in the stamp stage into five (72,64) SEC-DED granules,
360 bits in all, and travels encoded through the FIFO, the spine, the elastic
buffer and the replay buffer. Granules 0 to 3 hold the data. Granule 4 holds the
version, the address and the byte mask, so an error in the version field is
caught like any other. The FIFO entry adds three copies of the 4-bit die mask,
voted at the FIFO output, so that one upset bit can't drop a delta from a die's
stream.

Ingest latency
~~~~~~~~~~~~~~

Edges are counted from the edge that accepts the write (edge 0) to the first
edge at which the delta is valid at a die port. The budget is 12.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - input register accepts the write
   * - 1
     - window filter result
   * - 2
     - version stamp and encode
   * - 3
     - FIFO write
   * - 4
     - FIFO read
   * - 5
     - fan-out register drives the spine
   * - 6
     - elastic-buffer entry in the partition
   * - 7
     - send-path correction register
   * - 8
     - die port register, delta valid at the pin

The ingest stages (edges 0 to 2) never stall. Back-pressure is applied at the
port. ``cp_wr_ready`` is registered and stays high only while every accepted
write is sure of a FIFO entry, counting writes from acceptance until they are
read out of the FIFO. The fan-out waits on credits, and the FIFO's skid
register holds a read entry while it waits, so the FIFO still delivers one
entry per cycle once the fan-out moves again.

Draws
~~~~~

A draw passes through the same three ingest stages as a write. In the stamp
stage it records the version counter's value after that stage's write, so a
write and a draw accepted at the same edge are ordered write first, and a draw
can never be granted before a write accepted with it reaches the dies. Because
the stages never stall, the draw and the writes accepted at or before it are
always stamped in acceptance order.

After the stamp a draw goes to a free gate register, past the table, when the
table is empty, and into the epoch table otherwise. The gate holds the two
oldest draws and refills from the table as it grants. Each draw in the table is
stored with seven SEC-DED check bits (36 data bits in 43 of the 46).

.. list-table:: Grant latency
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - return register at the die edge of the partition
   * - 1
     - cumulative version register at the spine edge (``spine_ack_version``)
   * - 2
     - capture register in the top beside the gate
   * - 3
     - per-die comparison
   * - 4
     - grant register, ``disp_grant_valid`` at the pin

A draw that needs no further acknowledgment is granted at edge 5 after its
acceptance (filter, stamp, gate register, comparison, grant). Both figures are
within the budget of 7 edges. The latency counts from the latest of the last
needed acknowledgment, the acceptance, and the edge after the previous grant,
so a draw queued behind others is not charged for their wait.

Partition send and replay pipeline
----------------------------------

The partition keeps these state registers in ``dbc_replay_ctrl``:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - name
     - reset
     - meaning
   * - *N*
     - 1
     - next new version; addresses the replay-buffer write and drives
       ``die_tx_version`` for new deltas
   * - *K*
     - 0
     - cumulative acknowledged version, driven on ``spine_ack_version``
   * - *C*
     - 0
     - die credits held, 0 to 63
   * - *R*
     - 0
     - replay in progress
   * - *P*
     - \-
     - next version to replay
   * - *E*
     - \-
     - last version to replay, the newest sent when the replay started

The newest version sent is *S* = *N* - 1, and the replay buffer holds the
*S* - *K* unacknowledged deltas in slots addressed by the low eight version
bits.

In each cycle the issue logic starts at most one of two operations, which take
one die credit each:

* A new send pops the elastic buffer's head into the send-path correction
  register at edge *t* and increments *N*. The die port register takes it at
  *t* + 1, and the replay buffer writes its re-encoded word, taken from the die
  port register, at *t* + 2. The pop also sets ``spine_credit`` for one cycle.
  A new send needs: a loaded head entry, *C* > 0, no replay in progress,
  *S* - *K* < 256, no NAK in the return register, and no replay read issued at
  *t* - 1.
* A replay read presents *P* to the replay buffer at edge *r* and increments *P*.
  The read register takes the six macros' outputs at *r* + 1, and the die port
  register takes the corrected word at *r* + 2. A replay read needs: a replay
  in progress, *C* > 0, and no replay-buffer write at *r*. Issuing *E* ends the
  replay.

The first rule for each resource avoids a collision. The replay buffer is
single-ported, so a write (two edges after its send) wins over a replay read.
The die port register is fed two edges after a replay read and one edge after a
send, so a send never follows a replay read directly. A replay therefore costs
one bubble when it ends, and its first read waits for the writes of the sends
that were in flight when it began.

A return sampled by ``dbc_die_rx`` at edge *n* is used at edge *n* + 1, under
the rules of the interface document. A used acknowledgment sets *K* and pulses
``spine_ack_valid``. A used NAK with *A* < *S* also sets *R*, *P* = *A* + 1 and
*E* = *S*, whether or not a replay is in progress. At an edge that also issues
a replay read, the NAK wins over that read's increment of *P* and over the end
of the replay at *E*. The read still goes out and takes its credit, and the die
discards it. Without this rule a NAK that met the read of *E* was lost, and the
die waited for a version that was never sent again. Since the send issue is
blocked while a NAK sits in the return register, *S* at the NAK already
includes every delta that can reach the die port ahead of the replay. Credits
are counted at *n* + 1 whatever the state of ``spine_enable``.

Each path has its own decoder. The send path checks the corrected version field
against *N* and the replay path against the replayed version, and a mismatch
counts as uncorrectable. The replay buffer is written with the corrected delta
and the partition's own version, re-encoded, so an error corrected on the send
path is not stored.

Credit loop
~~~~~~~~~~~

The fan-out holds one credit per free elastic-buffer entry, initialized to
``ELASTIC_DEPTH``. An entry popped at edge *t* raises ``spine_credit`` during
the next cycle. The fan-out adds that credit in the same cycle and can load its
register for the partition at *t* + 1, and the buffer loads the entry at
*t* + 2. An entry loaded at edge *L* can be popped at *L* + 1 at the earliest, so
an entry is reused every three cycles, and three entries sustain one delta per
cycle. ``ELASTIC_DEPTH`` is therefore at least 3. A register stage added to the
spine in either direction adds one cycle to the loop and one to that minimum.

The fan-out sends to every partition in a delta's die mask in the same cycle. A
partition that runs short of die credits or replay space stops the broadcast
for every die. That is the intended reading of one delta per cycle to all four
dies while credits last.

Protocol rules
--------------

Versions compare modulo 2^16 by the sign of the 16-bit difference. The number
of versions in flight for one die is bounded by the replay buffer (256), the
FIFO (64), the elastic buffer (at most 5) and the pipeline registers (about
12), under 340, so two versions that are ever compared lie far closer than
32,768.

Die enables are applied at the stamp, and every delta carries the mask in force
then. A disable takes effect for later deltas. Deltas already stamped still
reach the die, the gate waits for the die up to the last version stamped for it
(``L[N]``), and ``spine_enable`` falls once the die has acknowledged ``L[N]``
exactly. From then on, and for a die never enabled since the core reset, the
gate treats the die as satisfied without comparing versions. This is what keeps
a draw from hanging 32,768 versions after a disable, when the frozen ``L[N]``
and the new draw version would otherwise compare across the wrap.

An enable can only be set while no version has been stamped since the core
reset. A set written later has no effect and is not kept, so every enabled die
sees its stream from version 1 and a partition's own version counter always
matches the versions that it receives. Software enables the dies after a core
reset and before enabling any window.

The die link is credit based, with cumulative acknowledgments and NAKs. Its
rules, and the order in which deltas reach the die around a NAK, are in the
interface document.

Protocol models
---------------

The ordering and replay rules of the die link are model-checked with rumur in
two Murphi models under ``model/``, which ``model/run.sh`` builds and runs
(``make model``, outside CI). Each run must end without error within five
minutes on four threads.

``dbc_link.m`` follows the link message by message: deltas with their versions
and data, credits, cumulative acknowledgments, NAKs and replays, and the die
enable with ``spine_enable``. Both directions are queues, so any interleaving of
deltas, credits and returns is explored. The die accepts a delta only when its
version is the next one it expects. It may reject that delta with a NAK, and
may also NAK when any delta arrives damaged, and then discards everything until
A + 1 arrives again. It acknowledges in order whenever it likes. The top stamps
deltas for the die, and DIE_ENABLE can be set before the first stamp and
cleared at any time. A further rule feeds the partition returns of every
version outside [*K*, *S*], with and without NAK.

``dbc_send_pipeline.m`` follows the partition edge by edge, with the elastic
buffer head, the send-path correction register, the die port register, the
replay buffer with its single port and its write two edges after the send, the
macro read and the replay read register, the credit and return registers, and
*N*, *K*, *C*, *R*, *P* and *E*. It has the issue rules of the partition send
and replay pipeline and no other stall or bypass. The elastic buffer and the
die are free to act at every edge within the die rules.

Both models check that the die accepts every delta once and in order, that each
carries its own data, that credits are conserved and never overfill the die
buffer, that *K* never passes the die, and that from every reachable state the
stream can still complete. The pipeline model also checks that the die port
register and the replay buffer port are never used twice at one edge, that every
replay read finds version *P* in its slot, and that no write lands on an
unacknowledged delta. Covers confirm that the colliding cases are reached, for
example a NAK during a replay, a credit and a NAK in one cycle, a NAK with
*A* = *S*, a replay read held for a write and a send held by a full buffer.

Sizes
~~~~~

The models use the smallest sizes at which these cases meet. The stream starts
at version 6 so that it wraps at 8. With at most 4 versions unacknowledged, the
compare modulo 8 behaves as the 16-bit compare does with 256.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - parameter
     - design
     - link model
     - pipeline model
   * - version width
     - 16 bits
     - modulo 8
     - modulo 8
   * - deltas in one run
     - unbounded
     - 5
     - 5
   * - replay buffer
     - 256
     - 4
     - 4
   * - die buffer (credits)
     - die's own
     - 2
     - 2
   * - returns in flight
     - one per cycle
     - 2
     - return register
   * - NAKs in one run
     - unbounded
     - 3
     - 3

Three NAKs are needed because a NAK with *A* = *S* only comes from a die that
NAKs a delta it already holds, such as a damaged duplicate from a restarted
replay. A die that NAKs only the delta it expects always NAKs with *A* < *S*.

.. list-table:: Results
   :header-rows: 1
   :widths: 30 20 15 35

   * - model
     - states
     - time
     - result
   * - ``dbc_link.m``
     - 84,662
     - 5 s
     - no error
   * - ``dbc_send_pipeline.m``
     - 35,741
     - 3 s
     - no error, with the NAK rule below

Larger runs with 6 deltas, a die buffer of 3 and 4 NAKs also pass (878,835 and
276,059 states). The models leave out stored-word errors, the fan-out side of
the credit loop (the elastic buffer head may refill at any edge) and, in the
pipeline model, ``spine_enable``, which is held high. The link model covers
the disable.

Findings
~~~~~~~~

The pipeline rules as first written lost a NAK. Issuing *E* ended the replay,
and a NAK used during a replay only moved *P* back. When both happen at one
edge, the replay ends with *P* moved back and *R* cleared. The die waits for
*A* + 1, discards the new deltas that follow, and never NAKs again, because it
only NAKs the delta it expects. The model reaches this in 25 edges with two NAKs.
The die rejects the first delta, then rejects the replayed third delta while
the partition, short of credits, is about to read the fourth and last. We
therefore let a used NAK with *A* < *S* set *R*, *P* = *A* + 1 and *E* = *S* in
every case, and at an edge that also issues a replay read, the NAK wins over
that read's increment of *P* and over its end of the replay. The read still goes
out and takes its credit, and the die discards it.

The link model also reached a replay that is still running when
``spine_enable`` falls. A second NAK for a damaged duplicate can restart the
replay after the die has caught up and acknowledged its last version. That
replay completes only because credits are counted while ``spine_enable`` is low.
A die that follows the rules never sends a return outside [*K*, *S*], so the
rule that ignores such returns protects against a faulty die or wire only.

Each counterexample, including those from deliberately broken copies of the
models, is a testbench run. Every broken rule was seen to fail: a send right
after a replay read, a replay read at the edge of a write, a send while a NAK
waits, the send limit one too high, credits counted only while ``spine_enable``
is high, a NAK ignored during a replay, and a return window without its upper
bound.

Decisions
~~~~~~~~~

The models settle these points, and the RTL and the testbench die model follow
them:

* A rejected or damaged delta returns its credit, like any discarded one.
* Returns reach the partition in the order in which the die sends them.
  Credits and returns are separate, with no order between them.
* Any NAK in the return register blocks a new send, even one that will be
  ignored or one with *A* = *S*, so the issue logic needs no window compare.
* An acknowledgment that passes *P* during a replay does not shorten it. The
  rest of the replay is sent and the die discards it.
* The send limit is tested against *K* before the edge, so a return used at an
  edge frees space from the next edge on.
* The elastic buffer head can be refilled at the edge at which it is popped.
* DIE_ENABLE can be set, cleared and set again before the first stamp. A die
  cleared then has *L* = 0, and its ``spine_enable`` falls at once.
* A die that receives a version ahead of the one it expects, while it has no
  NAK outstanding, has lost a delta. The models treat this as an error, and the
  testbench die model flags it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 40

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - domain
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - 10 ns
     - the core, both levels
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and the ``pclk`` side of its crossing

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes.

The core reset reaches the partitions through four registers: two synchronizer
stages, a distribution register beside each partition and the partition's own
reset register. The top's core logic has a matching fourth stage, so the top
and all partitions leave reset at the same edge, edge 5 after ``rst_n`` rises
(edge 6 when the synchronizer takes one edge longer). Dies return their first
credits at edge 6 or later. In ``test_mode`` each synchronizer and reset stage
is bypassed, so scan controls the reset.

The top's clock tree drives its own registers from a register tree, and
the partitions' clock pins from a trunk of its own: ``part_clk_root`` in the
west column, fed from the clock port, drives ``part_clk_west`` beside the
west partitions' pins and, across the spine, ``part_clk_east`` in the middle
channel beside the east ones. (The tree builder's own macro tree had its
centre in the spine, which has no rows, and left the east pins 150 ps after
the west ones.) Each partition clocks its registers a tree's depth after its
pin: 211 to 270 ps at the slow corner and 129 to 169 ps at the fast one, as
its timing views give. The tree stage, and again the balance stage after a
global route, put delay buffers ahead of the trunk's early side, and then
buffers ahead of the top's register tree or of the trunk until the
partitions' mean register latency is within 15 ps of the top's at the slow
corner. On the routed top the east pins come about 40 ps after the west ones
at the slow corner. The die inputs are wired straight from the die pins to the partition
pins with no room for a cell, so the partition keeps 50 ps of extra hold on
them (``set_input_delay -min -50``). Each die output sees the top's wire and
the die pin, about 12 fF, which the partition's SDC gives as its load.

The APB crossing uses a four-phase request and acknowledge handshake. The
``pclk`` side holds the address, write data and direction stable while its
request is high. The ``clk`` side acts once on each request, captures the read
data into a holding register, which has no reset, and raises its
acknowledge. A core reset that starts while the acknowledge is crossing to
``pclk`` therefore leaves the value that the ``pclk`` side takes unchanged. The read data is
taken on the ``pclk`` side only after the acknowledge has been synchronized, so
it is stable when sampled. After a core reset the ``clk`` side acts on a request
only after it has seen the request low once, so an access that met the reset is
never performed late. The ``pclk`` side learns of a core reset from the top's
last core reset stage, synchronized to ``pclk``, and ends the waiting access
with ``apb_pslverr``. Taking the last stage rather than the pin means that the
``pclk`` side never sends a request before the ``clk`` side can see it, even in
``shift`` mode where both clocks are equal.

Floorplan
---------

The figures below are the plan's. They are recomputed from the first
synthesis, and the results are kept in the run records.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition at ``ELASTIC_DEPTH`` = 4 counted 10,486
cells, 2,571 of them flip-flops, against the plan's 21,000 and 3,800. Each
depth step adds one 360-bit entry, about 360 cells, so no accepted depth comes
near the plan. We set the depth to 5, the setting nearest 21,000 and above the
three-cycle credit loop, and the partition then synthesizes to 10,372 cells
(2,934 flip-flops). The top's own logic synthesizes to 10,118 standard cells
against the plan's 14,000. The whole block is therefore about 52,000 placed
cells, not 98,000. Nothing was added to reach a size.

At depth 5 the partition's cells take 1,969 um2 once scan flip-flops are
counted, and the macros 4,213 um2. At 52% that asks for a 1.6:1 core narrower
than the macro row needs, so the row sets the width: 100.32 um of macros and
three 14 um channels give a core of 142.344 x 83.700 um (51.9%, 1.70:1) and a
die of 143.424 x 84.780 um with a margin of two rows. The top then measures
402.832 x 189.516 um (2.13:1), with a west column of 72 um, an east strip of
34 um, a south channel of 9.996 um, a spine of 9.960 um and a middle channel
of 9.984 um. The spine's 9.96 um hold 621 tracks on M2, M4 and M6, or 465
after the 25% reserve.

Partition
~~~~~~~~~

The partition was planned at 21,000 cells: about 2,900 um2 of cells (3,800
scan flip-flops at 0.36 um2 and the rest at about 0.09 um2) and 4,213 um2 of
macros (six 16.72 x 42.0 um ``fakeram_256x64``). At 52% utilization that is a
core of about 13,750 um2, or 148.3 x 92.7 um at 1.6:1.

The six replay macros stand in one row along the die edge, flush with the
core's top, west and east edges, as three pairs. Within a pair the macros are
mirrored about the y axis so that their pins, all on one side, face a channel
between them, and the backs of neighbouring pairs abut. The channel width is
(core width - 100.32 um) / 3, which is 16.0 um at depth 4 and 14.7 um at depth 2.
A channel must be at least 14 um wide so that its rows get taps, so below a
core width of 142.3 um the row sets the width and the height follows from the
utilization. The die port registers and the replay read registers sit in the
channels and just below the row. The elastic buffer and the send path fill the
band along the spine edge, with the 360 bus pins, ``spine_valid`` and
``spine_credit`` spread along that edge in bit order and the other spine pins
at its west end. Scan pins sit on the east edge. The partition routes on M1 to
M6, and its power pins are M6 straps.

Top
~~~

The top is about 412 x 206 um (2:1) and is recomputed from the partition's
outline. From south to north it holds a 10 um channel along the south edge,
the southern partitions (mirrored about the x axis), a 10 um spine channel and
the northern partitions, flush with the north edge. A 10 um channel separates
the western and eastern partitions. The west column, 72 um wide, holds the top
logic, with the command-processor pins on its west edge and the fan-out and
acknowledgment capture at the mouth of the spine. The east strip, 34 um wide,
holds the 30 x 30 um keep-out in its north-east corner (a hard placement
blockage with routing blockages on M1 to M7), the APB and scan pins and their
buffers below the keep-out. Die 1's pins stay west of the keep-out.

The spine carries only the 360-bit bus and the eastern partitions' valids and
credits, 364 nets. It has no rows. Its 10 um offer 641 tracks on M2, M4 and M6,
or 481 after the 25% global-route reserve, so it is 76% full. Each bus bit
reaches all four partitions, about 300 um end to end, so a repeater for each
bit (``bus_repeater*``, 362 with the eastern valids) is fixed in the middle
channel beside the spine and drives the eastern partitions' pins. Each bus run
is then under 150 um and needs no repeater in the spine. The eastern partitions'
returns, enables, clock and reset leave at the west end of their spine edge,
run down the middle channel and west along the south channel, which also
carries scan. The top routes signals on M1 to M7 and power on M8 and M9.

Power and scan
--------------

The partition grid has M1 and M2 rails with M5 and M6 straps over the macros.
The top adds M7 straps tied to the partition M6 pins, and an M8 and M9 mesh.
The IR-drop limit of 2% is shared as 0.5% in the partition and 1.5% in the top.
SRAM power is estimated at 2.0 mW per 256x64, 1.2 mW per 64x64 and 0.6 mW for
the 32x46, and every figure that rests on the SRAM views is an estimate.

The top's mesh is fed from a staggered array of supply bumps. Each rail has a
bump at every second crossing of its own M8 and M9 straps, so a rail's bumps
stand 43.2 um apart in both directions, and each VSS bump sits in the middle of
four VDD bumps (30.5 um to its nearest neighbour). Bumps keep 8 um from the die
edge. A bump is taken as a 16 um pad that feeds the M9 strap under it at three
points, 7.2 um apart. On the 402.8 x 189.5 um die this gives 36 VDD and 36 VSS
bumps. Sign-off reads the same points as the top's power sources, which
``flow/scripts/bump_sources.tcl`` writes from the routed grid.

.. list-table:: Supply bumps
   :header-rows: 1

   * - rail
     - M9 straps (x)
     - M8 straps (y)
     - bumps
   * - VDD
     - every second VDD strap from x = 29.34 um
     - every second VDD strap from the first 8 um inside the die
     - 36
   * - VSS
     - every second VSS strap, between the VDD columns
     - every second VSS strap, between the VDD rows
     - 36

Scan uses ``SDFHx*`` flip-flops, swapped in and stitched by our own scripts,
with at most 500 flip-flops a chain, one clock domain a chain, and no chain
ending on a synchronizer's first stage. Each partition has ten chains on
``scan_in[9:0]``, shared by broadcast among the four partitions, and its own
ten scan outputs.

Chains are stitched after global placement. A domain's flip-flops are cut by
height into bands of equal count, one band a chain, and each chain runs west
along the upper half of its band and back east along the lower half, so that
it starts and ends near the scan pins on the east edge. A buffer stands at each
scan pin. The top's own chains follow the partitions' thirty scan outputs.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chains
     - scan_in
     - scan_out
     - clock
   * - ``dbc_die_port``
     - 10
     - ``scan_in[9:0]``
     - ``scan_out[9:0]``
     - ``clk``
   * - ``dbc_top``, partition N
     - 10
     - ``scan_in[9:0]`` (shared)
     - ``scan_out[10N+9:10N]``
     - ``clk``
   * - ``dbc_top``, own logic
     - 7
     - ``scan_in[16:10]``
     - ``scan_out[46:40]``
     - ``clk``
   * - ``dbc_top``, APB
     - 1
     - ``scan_in[17]``
     - ``scan_out[47]``
     - ``pclk``

SDFH has only an inverting output, so the shifted data inverts at every
flip-flop of a chain.
