Dampel-DBC interface
====================

This document gives everything that can be seen at the ports of ``dbc_top`` and
``dbc_die_port`` and through the APB registers. A testbench written from it alone
must be able to check every output cycle by cycle where the timing is fixed, and
by content and order where it is not. Cycle numbers count rising edges of ``clk``.

Top ports
---------

All ports are on ``clk`` except the APB group, which is on ``pclk``, and the scan
group, which is static in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (0.943 ns) in functional mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``cp_wr_valid``
     - in
     - 1
     - snooped write offered
   * - ``cp_wr_ready``
     - out
     - 1
     - write accepted at an edge where both valid and ready are high
   * - ``cp_wr_data``
     - in
     - 256
     - write data
   * - ``cp_wr_mask``
     - in
     - 32
     - byte mask of the write, bit *i* for ``cp_wr_data[8i+7:8i]``
   * - ``cp_wr_addr``
     - in
     - 16
     - line address; bit 15 is 1 for constants and 0 for descriptors
   * - ``cp_draw_valid``
     - in
     - 1
     - draw offered
   * - ``cp_draw_ready``
     - out
     - 1
     - draw accepted at an edge where both valid and ready are high
   * - ``cp_draw_id``
     - in
     - 16
     - draw ID, returned with the grant
   * - ``cp_draw_dies``
     - in
     - 4
     - target-die mask of the draw, bit *N* for die *N*
   * - ``disp_grant_valid``
     - out
     - 1
     - one grant, high for one cycle
   * - ``disp_grant_id``
     - out
     - 16
     - ID of the granted draw, valid with ``disp_grant_valid``
   * - ``dieN_tx_valid``
     - out
     - 1
     - one delta for die *N*, high for one cycle (N = 0 to 3)
   * - ``dieN_tx_data``
     - out
     - 256
     - delta data
   * - ``dieN_tx_mask``
     - out
     - 32
     - delta byte mask
   * - ``dieN_tx_addr``
     - out
     - 16
     - delta line address
   * - ``dieN_tx_version``
     - out
     - 16
     - delta version
   * - ``dieN_tx_credit``
     - in
     - 1
     - one credit returned by die *N* in each cycle that it is high
   * - ``dieN_rx_valid``
     - in
     - 1
     - return from die *N* valid
   * - ``dieN_rx_version``
     - in
     - 16
     - cumulative acknowledged version, valid with ``dieN_rx_valid``
   * - ``dieN_rx_nak``
     - in
     - 1
     - with ``dieN_rx_valid``: the delta after ``dieN_rx_version`` was rejected
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk`` at any frequency ratio; it may stop between APB accesses but must run while ``rst_n`` is low
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB controls (AMBA APB3)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready`` in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional mode; bypasses the reset synchronizers, so every flip-flop leaves reset at the first edge of its clock after its reset pin rises
   * - ``scan_in``
     - in
     - 18
     - bits 9:0 feed the ten chains of every partition (broadcast); bits 17:10 feed the top's own chains
   * - ``scan_out``
     - out
     - 48
     - bits 10N+9:10N are partition *N*'s chains; bits 47:40 are the top's own chains

Scan outputs are driven low until the scan stage of the flow stitches the chains.

Partition ports
---------------

``dbc_die_port`` has ``clk``, the ``die_`` group with the same names, widths and
meaning as ``dieN_`` at the top, the scan group (``scan_en``, ``test_mode``,
``scan_in[9:0]``, ``scan_out[9:0]``) and the spine group below. Spine ports
connect to the top only.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low
   * - ``spine_valid``
     - in
     - 1
     - a delta on ``spine_delta``, loaded into the elastic buffer at this edge
   * - ``spine_delta``
     - in
     - 360
     - protected delta word (layout below)
   * - ``spine_credit``
     - out
     - 1
     - one elastic-buffer entry freed, high for one cycle
   * - ``spine_enable``
     - in
     - 1
     - returns from the die are accepted while high
   * - ``spine_err_inject``
     - in
     - 3
     - error injection into replay-buffer writes (see ERR_INJECT)
   * - ``spine_ack_valid``
     - out
     - 1
     - ``spine_ack_version`` has advanced, high for one cycle
   * - ``spine_ack_version``
     - out
     - 16
     - cumulative version acknowledged by the die
   * - ``spine_err_corrected``
     - out
     - 2
     - single-bit error corrected; bit 0 send path, bit 1 replay path; one pulse per delta
   * - ``spine_err_uncorrected``
     - out
     - 2
     - uncorrectable error or version mismatch; bit 0 send path, bit 1 replay path

Protected word
~~~~~~~~~~~~~~

The 360-bit word holds five granules of 72 bits. Granule *g* is
``word[72g+71:72g]``, with its 64 data bits in ``[72g+63:72g]`` and its eight check
bits above them. Granules 0 to 3 carry ``data[64g+63:64g]``. Granule 4 carries
``mask`` in bits 31:0, ``addr`` in bits 47:32 and ``version`` in bits 63:48. Each
granule is an extended Hamming code: data bit *i* sits at codeword position
*p(i)*, the *i*-th integer from 3 upwards that is not a power of two; check bit
*j* (0 to 6) is the parity of the data bits whose position has bit *j* set; check
bit 7 is the parity of the 64 data bits and the seven check bits. ``dbc_pkg``
holds the encoder.

Reset and clocking
------------------

Both resets are active low and asynchronous at the pins. Each is synchronized
by two flip-flops in its own clock domain, and every flip-flop uses a
synchronous reset.

Core reset
~~~~~~~~~~

Edge 1 is the first ``clk`` edge after ``rst_n`` rises. The synchronizer's
first stage captures the high level at edge 1, the second at edge 2, the
distribution registers in the top (one for the top's core logic, one beside each
partition) at edge 3, and the partition's own reset register and the top's
matching stage at edge 4. Edge 5 is the first edge at which any core flip-flop,
in the top or a partition, loads a value other than its reset value. If
``rst_n`` rises inside the first stage's setup window, every one of these edges
can come one edge later, so the core leaves reset at edge 5 or edge 6.

After a core reset:

* ``cp_wr_ready`` and ``cp_draw_ready`` are low through edge 5 (6) and can be
  high from then on, so the first write or draw can be accepted at edge 6 (7).
* A credit or return that is high at edge 4 or earlier is ignored. Those high
  at edge 5 (6) and later are counted.
* A die resets its link state with ``rst_n`` and must not return its first
  credit before edge 6. It may return its whole buffer depth from then on.
Entry into reset runs through the same stages. Let F be the edge at which the
synchronizer's first stage captures ``rst_n`` low, the first edge after it falls
or the next one if it falls inside the setup window. Every core flip-flop takes
its reset value at edge F + 4. ``dieN_tx_valid``, ``disp_grant_valid`` and
``spine_credit`` can be high up to that edge and are low after it until the core
leaves reset. ``cp_wr_ready`` and ``cp_draw_ready`` are low at edge F + 4 and
after it, so nothing is accepted into registers that are being reset. Writes,
draws and deltas taken before are discarded.

``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``pclk`` cycles with
both clocks running. A core reset alone clears the top's core logic, the
configuration registers (windows, die enables, error counters, error injection)
and all four partitions. Deltas, draws and APB handshakes in flight are discarded, and the
version counter restarts, so the first delta after the reset is version 1.

APB reset
~~~~~~~~~

``presetn`` resets only the APB slave and the ``pclk`` side of its crossing. The
configuration registers keep their values, and deltas, draws and grants go on
unchanged. The slave leaves reset at the third ``pclk`` edge after ``presetn``
rises. ``presetn`` must stay low for at least two ``pclk`` cycles with ``pclk``
running, since a shorter pulse may reach no ``pclk`` edge while the master that it
resets drops its access. The slave enters reset at the second ``pclk`` edge after
the first edge that samples ``presetn`` low, so a response that it holds stays
up until then, and with a two-cycle pulse into the first cycle after
``presetn`` rises. While the slave is in reset ``apb_pready`` is low and no
transfer is accepted. An access that is already in its setup or access phase
when the slave leaves reset is handled as if its setup phase came at that edge.
It therefore ends with ``apb_pslverr`` if the core is then still in reset, and it
may be performed a second time if the ``clk`` side had performed it before the
APB reset.

Command-processor interface
---------------------------

Writes
~~~~~~

A write is accepted at an edge where ``cp_wr_valid`` and ``cp_wr_ready`` are
both high (edge 0 of the ingest latency). It is compared with the four address
windows. A window hits when it is enabled and ``base <= cp_wr_addr <= limit``,
unsigned. A write that hits no enabled window is dropped and gets no version.
Every other write becomes a delta: it gets the next version (the first after a
core reset is 1, and versions wrap from 65,535 to 0) and the die mask in force,
which is the effective value of DIE_ENABLE at its stamp. A delta is sent to
every die in its mask, in version order, with ``dieN_tx_data``, ``_mask`` and
``_addr`` equal to the write's fields and ``dieN_tx_version`` equal to its
version. A delta whose mask is empty goes to no die.

The ingest stages never stall. ``cp_wr_ready`` is a register that is high while
fewer than 64 writes are accepted and not yet read out of the ingest FIFO,
counting the write accepted at the same edge, so every accepted write finds a
FIFO entry. It does not depend on ``cp_wr_valid``, and a write offered may be
withdrawn before it is accepted. A write that the filter drops leaves the count
at the filter stage. Entries read out of the FIFO still wait in the macros'
output register, the skid register and the partitions' elastic buffers, so while
the dies return no credits, 66 + ``ELASTIC_DEPTH`` writes that hit a window are
accepted before ``cp_wr_ready`` falls.

With die credits never short, no NAK and ``ELASTIC_DEPTH`` 3 or more, the first
edge at which a delta is valid at a die port is 8 edges after its acceptance.
The bound is 12. At depth 2 the fan-out sends two deltas in three cycles, so
back-to-back writes queue in the FIFO.

Draws
~~~~~

A draw is accepted at an edge where ``cp_draw_valid`` and ``cp_draw_ready`` are
both high. It records the version of every write accepted at or before that
edge, so a write and a draw accepted at the same edge are ordered write first.
The draw is granted once every die *N* in ``cp_draw_dies`` is satisfied:

* die *N* has acknowledged ``min(V, L[N])``, where *V* is the draw's recorded
  version and ``L[N]`` is the last version stamped with die *N* in its mask
  (0 when there is none), taken in the order in which they were stamped,
  however many versions lie between them; or
* die *N* is disabled and has acknowledged ``L[N]`` exactly (its stream is
  complete), or was never enabled since the core reset.

A draw accepted before the first delta since the core reset records version
0 and is satisfied by every die at once. After a wrap, 0 is an ordinary
version. Draws are granted in acceptance order, at most
one per cycle, each with one cycle of ``disp_grant_valid`` and its
``cp_draw_id``. ``cp_draw_ready`` is a register that is high while fewer than 32
draws are accepted and not granted, counting the draw accepted at the same edge.
It does not depend on ``cp_draw_valid``, and a draw offered may be withdrawn
before it is accepted.

Grant latency is counted to the edge that sets ``disp_grant_valid``, from the
latest of these edges: the one at which the partition's return register takes
the last acknowledgment that the draw needs (the edge at which
``dieN_rx_valid`` is sampled high), the draw's acceptance, and the edge after
the previous grant. It is 4 edges after an acknowledgment, 5 edges after
acceptance for a draw that needs no further acknowledgment, and at most 7.

Die interface
-------------

Deltas and credits
~~~~~~~~~~~~~~~~~~

The partition sends a delta by raising ``die_tx_valid`` for one cycle. The
other ``die_tx_`` outputs are valid only in that cycle and carry no meaning
otherwise. It holds
no die credits after a core reset, and each delta sent, new or replayed, takes
one. The die returns one credit in each cycle in which ``die_tx_credit`` is high,
starting with its buffer depth after reset (see Reset). The partition counts at
most 63 credits; more saturate the count. Credits are counted whenever the core
is out of reset, whatever the state of the die's enable, so a die may return its
initial credits before software enables it.

Returns
~~~~~~~

In a cycle with ``die_rx_valid`` high the die reports its cumulative
acknowledged version *A* on ``die_rx_version``: every version up to *A* has been
received in order. The die acknowledges versions in order only, so *A* never
goes back. With ``die_rx_nak`` also high, the die has rejected version *A* + 1
and will discard every delta until *A* + 1 arrives again. Each discarded delta
returns its credit. Let *K* be the partition's acknowledged version and *S*
its newest version sent. A return is used when *A* lies in ``[K, S]``, modulo
2^16; it then sets *K* to *A*. Any other return is ignored.

On a used NAK with *A* < *S* the partition resends versions *A* + 1 to *S* in
order and then continues with new deltas. A NAK with *A* = *S* is an
acknowledgment only, since nothing after *A* was sent. A NAK that arrives during
a replay restarts the replay from its own *A* + 1. Deltas that were already on
their way to the die port when the NAK arrived still appear there before the
replay. The last of them is valid at the die port no later than edge *n* + 3,
where *n* is the edge at which the partition samples the NAK. The die discards
them, because their version is not the one that it expects. Every die must
therefore accept a delta only when its version is the next one that it expects.

The partition stops sending new deltas while 256 sent deltas are not
acknowledged (its replay buffer is full), and while a replay is in progress.

Returns are used only while ``spine_enable`` is high. The top holds
``spine_enable`` high while the die is enabled, and after a disable until the
die has acknowledged the last version stamped for it.

Errors
~~~~~~

A single-bit error in a granule is corrected on the send path and on the
replay path and counted. A double error is counted as uncorrectable, and the
delta goes out with the data as read. The partition keeps its own next version
for the replay-buffer address and ``die_tx_version``. A granule 4 whose version
field, after correction, differs from that version counts as uncorrectable, and
the delta goes out with the partition's version. The stream to the die therefore
stays complete and in order after any error in the version field.

A draw whose epoch-table entry has an uncorrectable error is counted and granted
with the entry as read.

APB interface
-------------

The slave follows AMBA APB3 with wait states. Each access crosses to the
``clk`` domain by a request and acknowledge handshake, so an access takes about
five ``pclk`` cycles. A read returns the value of the register in the ``clk``
domain at the moment the access is performed there. ``apb_pslverr`` is set for
an address that is not in the map and for any access that meets a core reset:
one whose setup phase comes while the core is in reset, as the top's last core
reset stage synchronized to ``pclk`` shows it, or that is waiting for the
``clk`` domain when a core reset starts. Such an
access has no effect. Writes to read-only registers are ignored without an
error. Bits shown as reserved read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - DIE_ENABLE
     - RW
     - [3:0] die enables, reset 0. A bit can be set only while no version has
       been stamped since the core reset; a set written later has no effect and
       is not kept. A bit can be cleared at any time. Reads return the value in
       force.
   * - 0x004
     - STATUS
     - RO
     - [3:0] ``spine_enable`` of each partition; [4] a version has been
       stamped since the core reset (enables are locked)
   * - 0x008
     - VERSION
     - RO
     - [15:0] last version stamped (0 before the first)
   * - 0x00C
     - WINDOW_ENABLE
     - RW
     - [3:0] window enables, reset 0
   * - 0x010 + 8w
     - WINDOWw_BASE
     - RW
     - [15:0] base line address of window *w* (0 to 3), reset 0
   * - 0x014 + 8w
     - WINDOWw_LIMIT
     - RW
     - [15:0] limit line address of window *w*, inclusive, reset 0
   * - 0x040 + 8N
     - ERR_CORR_SEND_N
     - RW
     - [15:0] single-bit errors corrected on partition *N*'s send path
   * - 0x044 + 8N
     - ERR_CORR_REPLAY_N
     - RW
     - [15:0] single-bit errors corrected on partition *N*'s replay path
   * - 0x060 + 8N
     - ERR_UNCORR_SEND_N
     - RW
     - [15:0] uncorrectable errors and version mismatches, send path
   * - 0x064 + 8N
     - ERR_UNCORR_REPLAY_N
     - RW
     - [15:0] uncorrectable errors and version mismatches, replay path
   * - 0x080
     - ERR_CORR_EPOCH
     - RW
     - [15:0] single-bit errors corrected in epoch-table reads
   * - 0x084
     - ERR_UNCORR_EPOCH
     - RW
     - [15:0] uncorrectable errors in epoch-table reads
   * - 0x090
     - ERR_INJECT
     - RW
     - error injection, reset 0 (below)

Error counters count one per delta (or per epoch-table read) with an event,
saturate at 0xFFFF and reset to 0. A write of any value clears a counter. An
event at the same edge as the clear is counted after it, so the counter then
reads 1.

ERR_INJECT flips stored bits on their way into a memory, so that the decoders
can be tested in a system:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - [1:0]
     - TARGET
     - 0 off; 1 ingest FIFO writes; 2 epoch-table writes; 3 replay-buffer
       writes of the partitions in PARTS
   * - [2]
     - DOUBLE
     - flip two bits instead of one
   * - [3]
     - VERSION
     - flip bits of the version field (granule 4, data bits 48 and 49)
       instead of data bits 0 and 1 of the selected granule
   * - [6:4]
     - GRANULE
     - for TARGET 1: granule 0 to 4 of the protected word, or 5 to 7 for the
       first stored copy of the die mask (bit 0, and bit 1 with DOUBLE; the
       other two copies outvote it); not used for other targets
   * - [7]
     - CONTINUOUS
     - 1: every write while set; 0: the next write only, after which TARGET
       returns to 0 (TARGET 1 and 2 only)
   * - [11:8]
     - PARTS
     - partitions whose replay-buffer writes are flipped, for TARGET 3

For the epoch table, the flipped bits are data bits 0 and 1 of the entry (the
draw ID). For the replay buffer, TARGET 3 acts on every replay-buffer write of
the selected partitions while it is set, with VERSION choosing the version field
or granule 0. ``spine_err_inject`` is ``{VERSION, DOUBLE, 1}`` for a selected
partition and 0 for the others.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a write and a draw accepted at the same edge
     - the draw records the write's version (write first), whether or not the
       FIFO is nearly full
   * - overlapping windows
     - a write hits if any enabled window contains its address; it is stamped
       once
   * - an APB write to a window or WINDOW_ENABLE during traffic
     - writes accepted before the APB access starts use the old setting, and
       writes accepted after ``apb_pready`` ends it use the new one; the order
       is free for writes accepted while the access is in progress
   * - a DIE_ENABLE clear during traffic
     - deltas stamped before the update keep their mask and still reach the
       die; later ones leave the die out. Which of the writes accepted during
       the APB access is first without the die is free. Draws that name the die
       wait for it up to ``min(V, L[N])``, so draws waiting for it are granted
       once it acknowledges its last version
   * - a DIE_ENABLE set written after the first stamp
     - no effect and not kept; the bit reads 0. Software must set it again
       after the next core reset, before enabling a window
   * - an enable set and the first stamp at the same edge
     - the set is refused, as if written after the stamp
   * - a NAK during a replay
     - the replay restarts from the NAK's *A* + 1
   * - a NAK or acknowledgment of a version already acknowledged (older than
       *K*) or not yet sent (newer than *S*)
     - ignored
   * - a NAK with *A* = *S*
     - an acknowledgment of *A*; nothing is resent
   * - a credit and a NAK in the same cycle
     - both are used: the credit is counted and the NAK starts a replay
   * - a return while ``spine_enable`` is low
     - ignored; credits are still counted
   * - an APB access during a core reset
     - ends with ``apb_pslverr`` and has no effect
   * - a counter clear and a counted event at the same edge
     - the counter reads 1
   * - a disable with draws waiting
     - see the DIE_ENABLE clear above; no draw is granted before every die in
       its mask has the versions that it needs
