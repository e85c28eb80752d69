Flat timing
===========

``make flat-timing`` (``scripts/flat_timing.sh`` and
``scripts/flat_timing.tcl``) reads both levels' netlists from their sign-off
runs, links ``dbc_top`` flat with its four partitions, reads the top's SPEF
and the partition's SPEF once for each of ``u_die_port0`` to ``u_die_port3``,
and times each mode (``func``, ``shift``) at each corner (slow, fast) in its
own ``sta`` session, so that no session holds two corners. It fails on any
negative slack, a missing file, a cell without a timing view, or a driver with
a load that the SPEF does not annotate. The same netlist of the partition is
also timed alone with its own SDC, so that hold inside the partition can be
compared, flat against alone.

Partition alone, routed
-----------------------

Run on ``build/signoff/dbc_die_port/layout/final.v`` with the sign-off
SPEF. The figures equal sign-off's to 0.1 ps. The fast-corner hold miss is
the partition's own (``g_entry[4]`` to ``g_entry[0]`` of the elastic buffer).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, slow
     - 20.4
     - 17.2
     - 0
   * - shift, slow
     - 7,796.1
     - 30.2
     - 0
   * - func, fast
     - 161.6
     - -3.0
     - -3.2
   * - shift, fast
     - 7,875.6
     - 3.9
     - 0

Flat
----

Not run on routed files: ``build/signoff/dbc_top/layout/final.v`` did not
exist, and the flat sessions fail on that missing file, as they should.
``make flat-timing-placed`` runs the same script on netlists written from
both placed databases with parasitics estimated from placement and ideal
clocks. That run fails by design, since the estimate leaves 46 clock nets
unannotated, and is read for its slack only.

.. list-table::
   :header-rows: 1

   * - scope, mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold inside a partition (ps)
   * - flat, func, slow
     - 116.2
     - 10.9
     - 39.9
   * - partition, func, slow
     - 72.8
     - 9.0
     - 39.9
   * - flat, func, fast
     - 271.1
     - -14.5
     - -3.3
   * - partition, func, fast
     - 165.9
     - -3.3
     - -3.3

With ideal clocks, hold inside a partition is the same flat and alone. The
flat fast-corner miss is the ingest FIFO's 50 ps write hold before any hold
repair. Flat hold against the partition alone is still to be read on the
routed files.

Self-test
---------

``make flat-timing-selftest`` passes on the placed files. Three bad inputs
each fail one ``func`` session at slow: a missing partition SPEF (missing
file), a partition SPEF cut after its first net (43,378 unannotated drivers
with loads), and a 300 ps clock (setup -526.8 ps).

Abutted die ports
-----------------

On the routed files (``top-signoff-2`` and ``die-signoff-5``) every flat
session read positive slack but failed on 680 partly annotated drivers: the
north partitions' die ports, whose top nets join the port to the partition
pin by abutment and have no wire, so the top's SPEF has nothing for them
while the partition's SPEF annotates the rest of each net. ``make
flat-timing`` now runs ``scripts/check_die_port_pins.tcl`` on the two levels'
final databases first; it must pass, and it lists the ports that it found
joined by abutment without wire. A partly annotated driver then passes only
if its net holds one of those ports; any other partly annotated or
unannotated driver with a load still fails the session.

Run on ``top-signoff-3``'s and ``die-signoff-5``'s files (flow of commit
1509be7), all sixteen sessions passed, each reading "680 partially
annotated, 680 of them on abutted die ports" (``build/flat/abut_test``)::

    scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
    flat      func   slow          1.7          0.0       22.8          0.0  36.8 36.8 36.8 36.8
    partition func   slow         34.1          0.0       36.8          0.0  36.8
    flat      shift  slow       1143.9          0.0       22.8          0.0  44.7 44.7 44.7 44.7
    partition shift  slow       7703.4          0.0       44.7          0.0  44.7
    flat      func   fast        212.4          0.0        5.1          0.0  10.4 10.4 10.4 10.4
    partition func   fast        162.9          0.0       10.4          0.0  10.4
    flat      shift  fast       1481.6          0.0        5.1          0.0  10.4 10.4 10.4 10.4
    partition shift  fast       7831.5          0.0       10.4          0.0  10.4

The self-test has a fourth bad input, an empty list of abutted
ports, which fails the session with "680 partially annotated ... off the
abutted die ports"; the three earlier cases still fail as they should.

On ``top-signoff-4``'s files (the same databases) ``make flat-timing``
passed again with the same figures, and its self-test with its four cases.

``top-signoff-11`` with ``die-signoff-10``
------------------------------------------

``make flat-timing`` on ``top-route-18b``'s files (sign-off netlists and
parasitics of ``top-signoff-11`` and ``die-signoff-10``): PASS in all eight
sessions. The miss of ``top-signoff-10`` (func setup at the slow corner,
-29.3 ps on ``scan_in[6]``) is gone, since ``repeat-top`` gives the ten
partition scan inputs repeated trunks (commit d8c67d2):

.. code-block:: text

    scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
    flat      func   slow          6.4          0.0       18.0          0.0  36.8 36.8 36.8 36.8
    partition func   slow         34.1          0.0       36.8          0.0  36.8
    flat      shift  slow       1173.6          0.0       22.7          0.0  44.7 44.7 44.7 44.7
    partition shift  slow       7703.4          0.0       44.7          0.0  44.7
    flat      func   fast        208.4          0.0        5.1          0.0  10.4 10.4 10.4 10.4
    partition func   fast        162.9          0.0       10.4          0.0  10.4
    flat      shift  fast       1487.0          0.0        5.1          0.0  10.4 10.4 10.4 10.4
    partition shift  fast       7831.5          0.0       10.4          0.0  10.4

The self-test was not run again on these files.

Slew check, on ``top-signoff-13`` with ``die-signoff-10``
---------------------------------------------------------

``flat_timing.tcl`` now counts the pins over their slew limit in each
session (``sta::max_slew_violation_count``, listed by
``report_check_types -max_slew -violators``) and fails on any. A
partition's timing view sets no slew limit on its pins, so the top's
sign-off does not see the slew that its wires bring to the partitions'
input cells, and the partition's own sign-off sees only its SDC's input
transition. One session was run by hand on ``top-signoff-13``'s sign-off
netlist and parasitics with ``die-signoff-10``'s (flat, func, slow corner,
``sta -threads 1``): setup +6.4 ps and hold +18.0 ps as before, and 21 pins
over the limit, so the session fails. The worst:

.. code-block:: text

    Pin                                   Limit   Slew  Slack
    u_die_port3/hold2996/A                320.0  393.1  -73.1 (VIOLATED)
    u_die_port1/hold2996/A                320.0  392.8  -72.8 (VIOLATED)
    u_die_port3/hold2860/A                320.0  392.8  -72.8 (VIOLATED)
    u_die_port1/hold2860/A                320.0  392.7  -72.7 (VIOLATED)
    u_die_port1/hold2893/A                320.0  389.4  -69.4 (VIOLATED)
    u_die_port3/hold2893/A                320.0  389.4  -69.4 (VIOLATED)
    u_die_port1/hold2873/A                320.0  360.4  -40.4 (VIOLATED)
    u_die_port3/hold2873/A                320.0  360.4  -40.4 (VIOLATED)
    bus_repeater318/A                     320.0  351.5  -31.5 (VIOLATED)
    u_die_port2/hold2893/A                320.0  347.7  -27.7 (VIOLATED)

These are the hold buffers that the partition puts behind its bus input
pins, at the far end of the bus's eastern halves (driven by the
middle-channel repeaters) and, on this flow before the repeater island, of
its western halves. ``bus_repeater318/A`` is the pin that the top's
sign-off also reports. The other seven sessions were not run with the
check. The self-test's new case (a limit of 100 ps on every pin) has not
been run yet.

``top-signoff-17`` with ``die-signoff-10``
------------------------------------------

``make flat-timing`` on ``top-route-23``'s sign-off netlists and
parasitics (``top-signoff-17``) and ``die-signoff-10``'s: FAIL, 15 of 16
sessions pass. No session finds a pin over its slew limit: the eastern
island removed the 21 pins of ``top-signoff-13``.

.. code-block:: text

    scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
    flat      func   slow         -0.2         -0.2       -4.5         -4.5  36.8 36.8 36.8 36.8
    partition func   slow         34.1          0.0       36.8          0.0  36.8
    flat      shift  slow       1099.6          0.0        7.9          0.0  44.7 44.7 44.7 44.7
    partition shift  slow       7703.4          0.0       44.7          0.0  44.7
    flat      func   fast        206.8          0.0        5.0          0.0  10.4 10.4 10.4 10.4
    partition func   fast        162.9          0.0       10.4          0.0  10.4
    flat      shift  fast       1444.2          0.0        5.0          0.0  10.4 10.4 10.4 10.4
    partition shift  fast       7831.5          0.0       10.4          0.0  10.4

The miss, flat func at the slow corner, read from its reports:

* hold -4.5 ps from ``cp_wr_addr[0]`` to ``u_ingest.input_addr[0]``: the
  input's external delay counts from a clock network delay of 401.7 ps,
  and the capturing register is clocked at 476.1 ps. The top's own
  sign-off reads this path's hold as passing (worst hold at SS +13.2 ps,
  on another path).
* setup -0.2 ps from ``die2_rx_version[12]`` to
  ``u_die_port2/u_die_rx.return_version[12]``, a die input into the
  partition; the top's sign-off reads +9.1 ps on the same path through
  the partition's timing view.

Both are port paths, whose budgets the SDC counts from the mean clock
arrival; in the flat netlist that mean is taken over the partitions'
registers as well. The cause was not traced further.

``make flat-timing-selftest``: FAIL, 4 of 5 cases as expected. The new
case (a 100 ps slew limit on every pin) failed the session as it should.
The case "no abutted die ports listed" failed for another reason: on the
revised floorplan no die port is joined by abutment, so an empty list is
no longer a bad input, and the session failed on the func slow miss above
instead. The case stays in as a listed miss.

``top-signoff-18`` with ``die-signoff-11``
------------------------------------------

``make flat-timing`` on ``top-route-24``'s sign-off netlists and
parasitics (``top-signoff-18``) and ``die-signoff-11``'s, now at the
typical corner too (12 sessions): PASS in every session, with no pin over
its slew limit. The partition's die inputs take the top's hold budget of
0, and the top's flow repairs command-processor and die-input hold with a
25 ps guard (record ``top_route``, ``top-route-24``).

.. code-block:: text

    scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
    flat      func   slow         34.9          0.0       23.3          0.0  36.9 36.9 36.9 36.9
    partition func   slow         28.2          0.0       36.9          0.0  36.9
    flat      shift  slow       1128.2          0.0       23.3          0.0  45.1 45.1 45.1 45.1
    partition shift  slow       7703.8          0.0       45.1          0.0  45.1
    flat      func   typical      153.9          0.0       11.7          0.0  23.2 23.2 23.2 23.2
    partition func   typical      129.1          0.0       23.2          0.0  23.2
    flat      shift  typical     1337.2          0.0       11.7          0.0  27.0 27.0 27.0 27.0
    partition shift  typical     7786.8          0.0       27.0          0.0  27.0
    flat      func   fast        225.8          0.0        5.1          0.0  11.0 11.0 11.0 11.0
    partition func   fast        163.7          0.0       11.0          0.0  11.0
    flat      shift  fast       1452.4          0.0        5.1          0.0  11.0 11.0 11.0 11.0
    partition shift  fast       7831.8          0.0       11.0          0.0  11.0

Read from the slow and fast func sessions with extra reports (a copy of
the script's session with ``report_checks`` from the port groups, run by
hand, not a project check): the die inputs' worst setup is +77.0 ps at SS
(``u_die_port3/u_die_rx.return_version[1]``; ``die2_rx_version[12]``
read -0.2 ps on ``top-signoff-17``), and the command-processor inputs'
worst hold is +55.1 ps at SS and +34.4 ps at FF. The worst flat setup at
SS is now a die output, ``die1_tx_data[201]`` at +34.9 ps (+41.0 ps at the
top's sign-off, whose reference register arrives later). Hold inside the
partition is 11.0 ps at FF, above the 4 to 6 ps that flat timing has taken
from it before; flat hold at FF is +5.1 ps, on a top path.

The figures file's mean clock arrivals (``clock_arrival_*``) are printed
with one decimal in ns, so they show 0.1 or 0.2 and say little; this is a
weakness of the script, not mended here (mended in 5445369, next section).

``make flat-timing-selftest`` (on ``top-signoff-17``'s files): FAIL, 5 of
6 cases as expected. The new case, a top SPEF without the net from one die
input's port buffer to its partition pin (``die_port_net_u_die_port0_0``)
and an empty abutted list, failed the session on that partly annotated
driver, as it should. The case "no abutted die ports listed" stays in as a
listed miss: on the revised floorplan it is no bad input.

Shift sessions with the clock gates open (commit 5445369)
---------------------------------------------------------

Reading the figures file's clock arrivals after release 1.0 showed two
faults in ``scripts/flat_timing.tcl``, both of them in what the release's
flat timing left out, not in its slack figures:

* The mean clock arrival added only the first register of each group (a
  Tcl ``expr`` whose ternary swallowed the sum), so it printed about
  0.2 ps. Summed over every register, the mean moved the slow-corner
  value from 0.2 to 447.9 ps at the top.
* In the ``shift`` sessions, 8,640 of the 14,007 registers of ``clk``
  (every register behind a clock gate, in the partitions and at the top)
  had no clock arrival: OpenSTA passes no rising edge through an ICG cell
  whose SE pin the mode holds at 1 (``test_mode`` at 1), so their paths
  were not timed there. Each level's own sign-off times them in shift mode
  and passed; flat timing did not. The shift sessions now hold SE at 0 on
  every clock gate (44 in the flat sessions, 11 in the partition's) and
  leave ENA free: the gate's clock arc is the same, and its enable checks
  come on top. Every session also fails now on a register of ``clk``
  without a clock arrival, and the self-test has a seventh case, shift
  mode with SE left at 1, which fails with "8640 registers of clk without
  a clock arrival".

``make flat-timing`` with the mended script on the files of the clean
rebuild of 2ba112e (``runs/make_signoff.rst``; its sign-off netlists and
parasitics equal ``top-signoff-18``'s and ``die-signoff-11``'s figure for
figure): PASS in all 12 sessions, 578 s. The ``func`` rows are unchanged;
in ``shift``, the flat slack is unchanged and hold inside the partition
now equals ``func``'s (36.9, 23.2 and 11.0 ps, against 45.1, 27.0 and
11.0 ps with the gated registers untimed):

.. code-block:: text

    scope     mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  hold inside each partition (ps)
    flat      func   slow         34.9          0.0       23.3          0.0  36.9 36.9 36.9 36.9
    partition func   slow         28.2          0.0       36.9          0.0  36.9
    flat      shift  slow       1128.2          0.0       23.3          0.0  36.9 36.9 36.9 36.9
    partition shift  slow       7703.8          0.0       36.9          0.0  36.9
    flat      func   typical      153.9          0.0       11.7          0.0  23.2 23.2 23.2 23.2
    partition func   typical      129.1          0.0       23.2          0.0  23.2
    flat      shift  typical     1337.2          0.0       11.7          0.0  23.2 23.2 23.2 23.2
    partition shift  typical     7786.8          0.0       23.2          0.0  23.2
    flat      func   fast        225.8          0.0        5.1          0.0  11.0 11.0 11.0 11.0
    partition func   fast        163.7          0.0       11.0          0.0  11.0
    flat      shift  fast       1452.4          0.0        5.1          0.0  11.0 11.0 11.0 11.0
    partition shift  fast       7831.8          0.0       11.0          0.0  11.0

Mean clock arrival at the registers (ps), from the ``func`` sessions:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - corner
     - top
     - ``u_die_port0``
     - ``u_die_port1``
     - ``u_die_port2``
     - ``u_die_port3``
     - partition alone
   * - slow
     - 447.9
     - 420.3
     - 449.0
     - 420.2
     - 446.3
     - 255.1
   * - typical
     - 330.4
     - 314.7
     - 346.6
     - 314.6
     - 344.0
     - 189.3
   * - fast
     - 264.8
     - 255.3
     - 287.4
     - 255.3
     - 284.9
     - 152.1

The eastern partitions' registers arrive about 29 ps (slow) after the
western ones on average; these are means over every register, not the
port registers that the die budget reads.

``make flat-timing-selftest`` with the mended script, on the same files:
six of seven cases fail the check as they should, the new one among them;
"no abutted die ports listed" stays the listed miss.

Both were run again with the script as committed in 5445369 (whose last
edit changed only the line that reports the gates): the same 12 rows in
648 s, ``44 clock gates, SE held at 0`` in the flat shift sessions and
``11`` in the partition's, and the same self-test result.
