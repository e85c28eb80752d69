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
cycle. Full rate therefore needs ``ELASTIC_DEPTH`` 3. At depth 2 the fan-out
sends two deltas in three cycles, so back-to-back writes queue in the FIFO. A
register stage added to the spine in either direction adds one cycle to the loop
and one to the depth that full rate needs.

The fan-out sends to every partition in a delta's die mask in the same cycle. A
partition that runs short of die credits or replay space stops the broadcast
for every die. That is the intended reading of one delta per cycle to all four
dies while credits last.

Protocol rules
--------------

Versions compare modulo 2^16 by the sign of the 16-bit difference. The number
of versions in flight for one die is bounded by the replay buffer (256), the
FIFO (64), the elastic buffer (at most 5) and the pipeline registers (about
12), under 340. In the partition and at the top's returns, two versions that
are compared therefore lie closer than 340.

Die enables are applied at the stamp, and every delta carries the mask in force
then. A disable takes effect for later deltas. Deltas already stamped still
reach the die, and ``spine_enable`` falls once the die has acknowledged the last
version stamped for it (``L[N]``) exactly.

A draw can wait in the epoch table while any number of versions is stamped, and
a disabled die can hold back its acknowledgments for as long, so the gate never
compares a draw's version with an acknowledgment that may lie far from it. The
stamp records with each draw, per die, whether the draw's version was stamped
for the die. If it was not, the die was disabled before the draw, ``L[N]`` is
frozen and lies below the draw's version, and the die is satisfied exactly when
it has acknowledged ``L[N]``. This also covers a die never enabled, whose
``L[N]`` and acknowledgment stay 0. If it was, the die is satisfied once it has
acknowledged the draw's version. Since enables are never set after the first
stamp, the draws whose version was stamped for a die are the oldest waiting
draws for that die. The gate counts them, and counts the oldest of them that
the die has acknowledged, taking all of them whenever the acknowledgment
reaches the newest one's version.
A draw that the counts have not cleared is followed by at most 31 draws, each
stamped before the acknowledgment reached the version of the one before it and
so within 340 versions of it. Its version therefore lies less than 31 x 340
(10,540) versions behind the acknowledgment, and the comparison by sign that
the gate makes for it is exact.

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
western partitions' pins and, 150 um along the spine, ``part_clk_east`` in the
middle channel beside the eastern ones. (The tree builder's own macro tree
had its centre in the spine, which has no rows, and left the east pins 150 ps
after the west ones.) The trunk's three nets are routed with triple-width
wires, a non-default rule, because on minimum-width M4 the run along the
spine made the eastern side 40 ps late once routed. The rule stands on M4,
M6 and M7 only, with the technology LEF's spacing for wide metal there
(0.072 um). On M2, M3 and M5 the trunk takes the layers' own width and
spacing: every signal layer takes rectangles only, and a triple-width wire
that met the partitions' narrow M5 clock pins or a jog on M2 and M3 left
violations that detailed routing did not clear. At double spacing in place
of the wide-metal spacing, nets that the ECO routed again beside the trunk
broke the LEF's rule.

Each partition clocks its registers a tree's depth after its pin: 211 to
270 ps at the slow corner and 129 to 169 ps at the fast one, as its timing
views give. The tree stage, and again the balance stage after a global
route, put delay buffers ahead of the trunk's early side, and then buffers
ahead of the top's register tree or of the trunk until the partitions' mean
register latency lies 40 ps ahead of the top's register mean at the slow
corner, within 13 ps (``DBC_BLOCK_ADVANCE``).

Before that, the balance stage moves each clock buffer of the top's tree
whose sinks all lie across a stack of register files from it to its
sinks' centroid. The tree builder's branch points fall on the FIFO stacks,
and legalisation puts their buffers in the channel between them, so a
leaf-level net crossed the east stack to its leaf buffers; global routing
sent one such net round the stack's end, and its port registers were
clocked 65 ps late (record ``top_route``, ``top-route-21``). With the move
only the buffer's input crosses the stack. Global routing reports every
clock net whose guides run more than 10 um outside its pins' box.

The advance pays for the die port buffers described under Floorplan. Take a
die output: it leaves a ``dbc_die_tx`` register in the partition and now
passes a BUFx4f in the channel before it reaches the top port, and a buffer of
that size costs 22 to 26 ps at SS with the late derate. The output budget of
470 ps counts from the mean clock arrival at the top's registers, so a
partition register clocked 40 ps earlier gives the path those 40 ps back. The
paths into the partitions give the same time up. The die inputs, through their
buffers, and the spine paths from the top's registers are captured 40 ps
earlier, and their setup slack was +71 ps or more at SS before the advance.
The die inputs gain 40 ps of hold in exchange, while the paths out of the
partitions (die outputs and spine returns) lose as much, which the hold check
at the fast corner covers.

The partition's own constraints give the die inputs the top's hold budget of
0 and no more, and give each die output a load of 12 fF. An extra 50 ps of
hold (``set_input_delay -min -50``), kept from the abutted floorplan, put up
to 300 ps of hold buffers on die-input paths at SS, and flat timing of
top-signoff-17 read -0.2 ps of setup on one of them, since a partition's
timing view carries no derate on its inner arcs. It was dropped: the top
repairs die-input hold on its own port buffers. The die outputs see less
than 12 fF through their port buffers, which is on the safe side.

The top's flow constraints repair the hold of the command-processor and die
inputs as if they arrived 25 ps early, while sign-off keeps the budget of 0.
The port budgets count from the register nearest the mean clock arrival;
in flat timing that mean takes in the partitions' registers, clocked ahead
of the top's, and the register chosen there arrived 17.8 ps earlier at SS
than the top's sign-off reference (top-signoff-17).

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

The first estimates sized both levels, and the outlines were recomputed from
the first synthesis. This section gives the sizes that the outlines rest on
and derives the outlines. The figures of each run are kept in the run
records.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the partition at ``ELASTIC_DEPTH`` = 4 counted 10,486
cells, 2,571 of them flip-flops, against the plan's 21,000 and 3,800. Each
depth step adds one 360-bit entry, about 360 cells, so no accepted depth comes
near the old plan. We set the depth to 5, the largest accepted setting and
above the three-cycle credit loop. Nothing is missing from the function, and
nothing was added to reach a size.

A level's cell count grows at every stage, so we give it by stage. The top's
figures count its own cells only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - partition
     - top
     - in all
   * - synthesized
     - about 10,400 (10,366, 2,934 flip-flops)
     - about 10,000 (9,978)
     - 51,400
   * - synthesized, as the size check counts
     - 9,629
     - 9,526
     - 48,000
   * - after the tree, hold buffers, taps and repair
     - 13,500 to 14,600
     - about 14,000
     - about 70,000

The top's placed figure is that of the top before its die port buffers, bus
drivers and long-net repeaters (see Top), which add about 2,000 cells.

The planned synthesized size of the partition is 10,000 cells, and the top
keeps its 14,000. The size limit of each level is set at twice its planned
size (20,000 and 28,000 cells) on purpose. Synthesis settings alone move the
count by about half, and the size check allows 1.5 times the limit in the
synthesized netlist, so it fails only a netlist about three times its plan.
The ceiling is there to catch a runaway netlist, not to hold the size.

Partition
~~~~~~~~~

At depth 5 the partition's cells take 1,969 um2 once the scan flip-flops are
counted, and its six replay macros (``fakeram_256x64``, 16.72 x 42.0 um)
take 4,213 um2. At 52% utilization that is a core of about 11,900 um2.

The six macros stand in one row along the die edge, flush with the core's
top, west and east edges, as three pairs. Within a pair the macros are
mirrored about the y axis so that their pins, all on one side, face a channel
between them, and the backs of neighbouring pairs abut. The channel width is
(core width - 100.32 um) / 3, and it must be at least 14 um so that its rows
get taps. The core at 1.6:1 would be only 138 um wide, so the row sets the
width: 100.32 um of macros and three 14 um channels give a core of 142.344 x
83.700 um (51.9%, 1.70:1). With a margin of two rows the partition measures
143.424 x 84.780 um (12,159 um2).

The die port registers and the replay read registers sit in the channels and
just below the row. The elastic buffer and the send path fill the band along
the spine edge, with the 360 bus pins, ``spine_valid`` and ``spine_credit``
spread along that edge in bit order and the other spine pins at its west end.
Scan pins sit on the east edge. The partition routes on M1 to M6, and its
power pins are M6 straps.

Top
~~~

The top is built around the four partitions. From south to north it holds a
south channel, the southern partitions (dies 2 and 3, mirrored about the x
axis so that their spine edges face the spine), the spine, the northern
partitions (dies 0 and 1) and a north channel. A middle channel separates the
western and eastern partitions. The west column holds the top logic and its
seven macros, with the command-processor pins on its west edge and the
fan-out and acknowledgment capture at the mouth of the spine. The east strip
holds the APB and scan pins at the foot of the east edge, their buffers, and
the keep-out in its north-east corner.

Each partition's origin is moved down onto the 0.048 um grid of the M4 and M5
tracks that its pins use, so the channels come out a little under their
nominal 10 um:

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - west to east
     - width (um)
     - south to north
     - height (um)
   * - west column
     - 72.000
     - south channel
     - 9.996
   * - western partitions
     - 143.424
     - southern partitions
     - 84.780
   * - middle channel
     - 9.984
     - spine
     - 9.960
   * - eastern partitions
     - 143.424
     - northern partitions
     - 84.780
   * - east strip
     - 34.000
     - north channel
     - 7.000
   * - outline
     - 402.832
     - outline
     - 196.516

The outline is 402.832 x 196.516 um, 79,163 um2 and about 2.05:1. The north
channel holds the port buffers of dies 0 and 1, and the south channel those
of dies 2 and 3. The keep-out is a 30 x 30 um hard placement blockage, with
routing blockages on M1 to M7, in the north-east corner. It starts 4 um east
of die 1's partition, so die 1's pins stay west of it. Outside the west column
the rows take buffers only, so no net of the top's own logic has to cross a
partition. The top routes signals on M1 to M7 and power on M8 and M9.

Every die port, 1,360 in all (340 a die), has a buffer of its own, fixed in
the channel beside its partition pin. The die outputs take a
``BUFx4f_ASAP7_75t_SL``, because their budget is the tightest at the top, and
the die inputs a ``BUFx2_ASAP7_75t_L``, which also keeps their hold margin.
The top port keeps the net that bears its name and stands in line with its
partition pin on the top's M5 tracks, so the wire crosses the channel straight
through the buffer. Every top port then meets the usual boundary rule, a
buffer between the port and the logic, and every top net has a wire to
extract. A northern partition's 340 buffers take about 144 um of row, about
the partition's width, so they fill a few of the north channel's rows within
3 um of their pins.

The spine carries only the 360-bit bus and the eastern partitions' valids and
credits, 364 nets. It has no rows, except in the two repeater islands described
below. Its 9.96 um hold 621 tracks on M2, M4 and
M6, or 465 after the platform's 25% global-route reserve, so the bus fills it
to 78%. The top keeps that reserve on M2, for pin access, and holds back only
10% on M3 to M7, because with a quarter held back the router sent part of the
bus round the partitions.

Each bus bit reaches all four partitions, about 300 um end to end, which no
single driver serves. A ``BUFx12f_ASAP7_75t_L`` for each bit
(``bus_driver*``) is fixed at the spine's mouth, in the strip between the FIFO
stacks and the spine, and drives the western partitions' pins and about
160 um of wire along the spine to a repeater. The repeater (``bus_repeater*``),
fixed in the middle channel beside the spine, drives the eastern partitions'
pins. With the valids there are 362 of each. The driver is a BUFx12f
because a BUFx6f at the mouth left the repeater's input at 343 ps of slew,
against Liberty's 320 ps.

Each half of each bit is cut once more, halfway, in a repeater island.
Without the western island, the 160 um western half ran with no row on the
way, and its slew at the repeater input followed the layer that global
routing gave it: with a BUFx16f driver, up to 264 ps on M6, 301 ps on M4 and
386 ps on M2, where 24 of 130 halves passed 320 ps (record ``top_route``,
``top-route-19``). The spine's M4 and M6 have 362 tracks for 362 halves, so
the router cannot keep them all off M2, and holding M2 back sent the bus round
the partitions. The eastern half, from the middle-channel repeater along the
eastern partitions' pins, is as long: flat timing of ``top-signoff-13`` read
up to 393 ps at the input cells behind the eastern partitions' far pins
(record ``flat_timing``). Neither level's sign-off sees that slew, because the
partition's timing view sets no slew limit on its pins.

Each island is 16.2 um long, centred on its pair of partitions (the western
one at x 135.6 to 151.8 um, the eastern one at x 289.0 to 305.2 um), with 19
rows in the middle of the spine's height; 2.16 um stay clear along each
partition edge, where the partitions' spine pins are reached. An island holds
one ``BUFx4f_ASAP7_75t_L`` for each bit that has a pin east of the island's
centre: it takes those pins, and the next repeater east, while the net's
driver keeps the pins west of it. The western island (``bus_island*``) holds
360, one for each bit that goes on to the middle channel; the western
partitions' own valids end at the west end of their edge and need none. The
eastern island (``bus_island_east*``) holds 191, fed by the middle-channel
repeaters. Every run is then about 80 um. The islands' rows take buffers
only, and the core grid's rails and M5 and M6 straps; elsewhere the spine
keeps no rows and no straps below M7. At global route of the western island
alone (``top-route-20``) the slowest repeater input read 237 ps and the
slowest island input 146 ps, on the estimate.

The eastern partitions' returns, enables, error injection and reset (52 nets)
leave at the west end of their spine edge, run down the middle channel and
west along the south channel, which also carries the APB and scan nets. A
buffer on each, fixed at the foot of the middle channel, settles that route.
Left alone, the router would take these nets along the spine, which the bus
fills, and the placer's wire estimate ignores the partitions. The clock
reaches those partitions on its trunk (see Clocks, resets and modes).

Long nets with no row toward their loads get buffers and repeaters from the
flow after scan stitching and before repair (stage ``repeat-top``), at a
spacing of 80 um along the channels. That is half the bus run at which a
BUFx6f left 343 ps of slew. The nets are:

* the 82 output ports at the east edge: the partitions' 40 scan outputs, the
  top's own 8 scan outputs, ``apb_prdata``, ``apb_pready`` and
  ``apb_pslverr``. Each gets a buffer beside its port. The partitions' scan
  outputs get a new BUFx4f, and the other ports keep the buffer that they
  have, moved beside the port. BUFx4f repeaters follow every 80 um on the
  way down the driver's channel and east along the south channel. A top
  chain's output passes a gate beside its port, so the long run is the one
  from the chain's last register to that gate: it gets the same repeaters,
  placed but not held against repair, since that register also drives its
  functional loads. Left to repair, one such run took the spine on M2 and
  read 336 ps (record ``top_route``, ``top-route-22``).
* ``scan_en``, ``test_mode`` and the partitions' ten scan inputs
  (``scan_in[0]`` to ``scan_in[9]``, each broadcast to the same chain of all
  four partitions): each one's port buffer, a trunk west along the south
  channel, a branch up the middle channel to the western partitions' pins,
  one up the east strip to the eastern partitions' pins, and a buffer at the
  foot of the west column for the top's own loads where there are any, with
  repeaters every 80 um on each. Placement buffers on these nets are removed
  first; left to timing-driven placement, ``test_mode`` ran 153 um along the
  eastern spine, where no row lies, and read 379 ps at a buffer's input, and
  a scan input reached the western partitions from a BUFx3 by the east edge
  through 412 ps of wire.

The die port buffers, the bus drivers and these buffers are fixed and held
against repair (dont-touch), so that repair neither moves, resizes nor
removes them.

Power and scan
--------------

The partition grid has M1 and M2 rails, M5 straps on a 2.7 um pitch that cross
the replay macros' M4 supply pins, and M6 straps on 5.4 um, which are its
power pins. The top's grid has these parts, from the bottom up:

* M1 and M2 rails, and M5 (0.12 um on 5.4 um) and M6 straps (0.288 um on
  5.4 um) where the top has rows. The spine is left to the bus, except that
  the M5 straps cross it where it meets the middle channel and both cross the
  repeater islands. Over the channels
  the M5 and M7 straps keep this pitch, because the channels' tracks carry the
  bus and the returns.
* M7 straps, 0.544 um on 10.8 um, over the whole top and tied to the
  partitions' M6 pins.
* a grid of its own over each of the seven register files, across their M4
  supply bars: M5 0.12 um on 0.54 um, M6 0.288 um on 1.35 um and M7 0.544 um
  on 2.7 um. With a single M5 strap over each bar the drop concentrated at the
  register files.
* an M8 and M9 mesh of 2.0 um straps, the kit's widest, on a 7.2 um pitch for
  each rail. The VSS straps stand half a pitch from the VDD straps, which
  leaves 1.6 um between neighbours where M8.S.8 and M9.S.8 ask 1.0 um between
  wide edges. The mesh carries no signal.

Global routing holds back a quarter of M6's clear capacity over each
register file and the 2 um that its grid reaches beyond it. M6 is the only
layer on which a net crosses a register file from west to east, and the
grid's straps leave about half its tracks clear. With no reserve the router
filled every clear track over part of the west ingest FIFO stack and the
detailed router could not finish there (``top-route-20``); with half held
back, about 160 nets went round the east stack, a clock net among them
(``top-route-21``).

The mesh is fed from supply bumps. Each bump is a 16 um pad, and each rail's
pads stand on a square lattice of 43.2 um, six straps of the rail. The VSS
lattice is offset from the VDD lattice by half a pitch both ways, so the pads
form a checkerboard in which each VSS pad sits in the middle of four VDD pads,
30.5 um from each. The VDD lattice starts at the south-west corner, next to the
epoch table's register file, where the drop is highest. A pad is centred
between a strap of its rail and the nearest strap of the other rail, so it
covers two M9 straps of its own rail. It feeds each of them at one point per
strap width along the strap, eight points a strap and 16 a pad. Every pad lies
wholly inside the die.

.. list-table:: Supply bumps
   :header-rows: 1

   * - rail
     - first pad centre (um)
     - pitch (um)
     - columns x rows
     - pads
     - feed points
   * - VDD
     - 13.54, 13.54
     - 43.2
     - 9 x 5
     - 45
     - 720
   * - VSS
     - 35.14, 35.14
     - 43.2
     - 9 x 4
     - 36
     - 576

``flow/scripts/bump_sources.tcl`` computes the pads and their feed points from
the pad size, the pitch and the built grid (``make bump-sources``), and its
output is pasted into the top's sign-off configuration as the power sources.

The static drop limit of 2% is shared as 0.5% in the partition and 1.5% in the
top, because a drop inside a partition adds to the top's drop at its pins. A
project script (``make check-drop-sum``) adds the two levels' worst drops on
each rail and fails above 2%. The drop is analysed with the power that the
SRAM views state at the workload, about 3.0 mW per 256x64 and 5.8 mW per
register file, with no estimate added. That is above every estimate of the
requirements (2.0 mW per 256x64, 1.2 mW per 64x64 and 0.6 mW for the 32x46).
A resistive grid's drop only grows when every current grows, so the analysed
drop bounds the estimated case from above. Every figure that rests on the SRAM
views, power and drop included, is an estimate.

Scan uses ``SDFHx*`` flip-flops, swapped in and stitched by our own scripts,
with at most 500 flip-flops a chain, one clock domain a chain, and no chain
ending on a synchronizer's first stage. Each partition has ten chains on
``scan_in[9:0]``, shared by broadcast among the four partitions, and its own
ten scan outputs.

Chains are stitched after global placement. A domain's flip-flops are cut by
height into bands of equal count, one band a chain, and each chain runs west
along the upper half of its band and back east along the lower half, so that
it starts and ends near the scan pins on the east edge. A buffer stands at
each scan pin. The top's own chains follow the partitions' forty scan outputs,
which the top buffers at its east-edge ports, with repeaters along the way
(see Top).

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
