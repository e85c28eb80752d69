Top sign-off
============

The top's sign-off runs. The excerpt of the latest run is
``signoff/dbc_top.txt``, written by ``scripts/signoff_excerpt.py`` from the
run's ``report.json``; the figures go to ``signoff.csv`` with ``--record``.

top-signoff-1
-------------

``signoff run signoff/dbc_top.toml -j 8 --record`` on the database of
``top-route-8`` (flow of commit f91d6c0, one ECO round), with the partition
views that were in the build folder then. It took 21 minutes, most of it the
DRC deck (1,264 s). Verdict: SIGNOFF FAIL, 23 checks passed, 6 failed
(structure, crossings, ir, parasitics, electrical, levels).

Passed, with the figures read from the report:

* slack, both modes, SS / TT / FF: setup +58.2 / +186.3 / +259.0 ps; die
  output setup +1.3 / +115.8 / +184.1 ps (``die3_tx_data[201]``); hold
  +21.8 / +10.1 / +4.3 ps (the fast corner at ``u_die_port1``'s die input
  ``die_rx_version[2]``). The partitions are timed by their views, not flat.
* clocks: port-register skew 9.7 ps at SS (limit 47.2), clock slew 20.5 ps at
  TT (limit 60).
* drc (on 156 of the die's 779 windows, the deck's own draw), lvs (metal and
  vias traced to the cells' pins; the kit has no LVS deck), routing, grid,
  equiv, gatesim, bench, coverage, mutants, power (59.4 mW, an estimate on
  typical-only SRAM views and the partitions' Liberty), goals.

Failed:

* structure: 16 constant outputs (``apb_prdata[31:16]``) and 18 unread inputs
  (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``) were not listed. The registers
  are at most 16 bits wide and word-addressed (Dampel-DBC interface, section
  APB interface), so these are the design's; they are now listed under
  ``[[allow]]`` with that reason.
* crossings: the shift-mode ``other`` entry for the resets names ``presetn``,
  which "matches no crossing that an earlier entry has not taken", while
  ``rst_n`` in the same entry does. Shift mode is not searched. The cause was
  not found; pending row ``dbc_top:crossings:other/rst_n``.
* ir: 5.40% on VDD and 7.49% on VSS against 1.5%, worst at the epoch table
  macro (11.0, 22.5 um); the ingest FIFO macros read 3.5 to 4.3% and the
  west column's cells about 3.5%. The top's M5 straps stand at a 5.4 um pitch
  (the partition needed 2.7 um for 0.3%), and over the two FIFO stacks a
  probe counted 6 M5 and 3 M7 VDD strap segments. Not analysed further;
  pending row ``dbc_top:ir``.
* parasitics: 680 of 16,070 loaded nets have no parasitics. They are the
  north partitions' die ports: each top port's shape lies on its partition
  pin (the partitions stand flush with the die edge), so the net is joined
  by abutment and has no wire to extract. Pending row with reason 'tool:'.
* electrical: 8 slew misses at SS against Liberty's 320 ps (record
  ``top_route``), and ``port_buffers``: the 1,400 die ports meet the
  partitions' pins with no buffer between, since at the top no cell fits
  there; the first cell behind each pin is the partition's port buffer.
  Pending rows for both, the second with reason 'tool:'.
* levels: "no run of its own has judged this GDS" for ``dbc_die_port``: the
  partition's GDS in the build folder had been rebuilt after ``die-signoff-4``.

Own checks that stand in for the two 'tool:' rows: ``make
check-die-port-pins`` (``scripts/check_die_port_pins.tcl``) checks that every
top port net without wire joins one partition pin by overlapping shapes on a
shared layer, and that each partition die pin meets one buffer (BUF or HB
cell) and nothing else. On this run's databases it passed: 1,400 ports reach
a partition pin directly, 680 of them by abutment, and all 350 partition pins
meet a buffer alone (18 unread APB inputs left out). Its self-test cases in
``make check-targets-selftest`` move ``u_die_port0`` 1 um off the edge (340
misses) and give a partition die input a second load (1 miss); both fail the
check as they should.

top-signoff-2 and top-signoff-3
-------------------------------

On the database of ``top-route-8`` after the ECO's second round (flow of
commit 1509be7), with the partition rebuilt by that flow and signed off
again as ``die-signoff-5`` (SIGNOFF PASS, 27 checks, the figures of
``die-signoff-4``; its LEF, Liberty views and netlist were byte-identical to
the earlier build, its GDS was not). ``top-signoff-2`` ran beside the
partition's run and read ``levels`` before the partition's report existed,
so it failed there alone; ``--only levels`` passed once the partition's run
had ended, and ``top-signoff-3`` is the same full run again.

``top-signoff-2``: SIGNOFF FAIL, 24 passed, failed levels, open crossings,
ir, parasitics and electrical (pending rows). Against ``top-signoff-1``:
structure passes with the ``[[allow]]`` entries; electrical's slew is one
pin over, ``bus_repeater347/A`` at 343 / 329 / 323 ps (SS / TT / FF) against
320; setup +0.98 ps is the worst slack (die output ``die3_tx_data[201]``),
hold +4.3 ps (fast corner, die input); drop unchanged at 5.40% and 7.49%.

Own checks on the same databases: ``make check-die-port-pins`` passes (1,400
ports, 680 abutted, 350 partition pins each on one buffer); ``make
check-targets`` passes at both levels (the top's port-register skew 17.1 ps
at slow and 12.9 ps at fast; the partitions' clock pins at 170 to 191 ps in
the west and 210 to 237 ps in the east at slow, so the trunk's sides came
out about 40 ps apart after routing, against 11 ps at the balance stage);
the scan shift and four-state simulations and their self-tests pass on both
final netlists. Flat timing ran on ``top-signoff-2``'s and ``die-signoff-5``'s
parasitics: func setup +1.7 ps (slow) and hold +5.1 ps (fast), shift setup
+1,143.9 ps and hold +5.1 ps, hold inside each partition as alone (36.8 ps
slow, 10.4 ps fast); the check fails all four flat sessions on 680 partly
annotated drivers, the abutted die-port nets (pending row ``flat_timing``).

``top-signoff-3`` (started once the partition's run had ended): SIGNOFF OPEN,
25 checks passed, 4 open on the pending list (crossings, ir, parasitics,
electrical), none failed; ``levels`` passed. Its timing figures equal
``top-signoff-2``'s. With ``levels`` passing, power counts each partition
with the 35.7 mW of its own run, so the top reads 202.2 mW (59.4 mW before,
the partitions' Liberty alone), and the drop rose to 5.42% on VDD and 7.64%
on VSS. The other figures: die 76,343 um2, core 75,597 um2, utilization
69.3% with the macros and partitions, 14,001 placed cells, router and DRC
violations 0, no antenna rules in the kit, 8 top chains (longest 320), SLVT
6.4% of the top's cells.

top-signoff-4
-------------

On the same databases as ``top-signoff-3`` (``top-route-8``; the build
folder's ``final.odb``, ``final.gds`` and ``synth.v`` had the hashes that
``top-signoff-3`` recorded) with the configuration of commit 1f61061: the
shift-mode reset entry names ``rst_n`` alone. With ``presetn`` named too, a
``--only crossings`` run had failed as before ("presetn: matches no crossing
that an earlier entry has not taken"); with ``rst_n`` alone it passed, and
so did a run with no shift-mode entry at all. The check does not search
shift mode (its note: "mode shift only shifts scan chains, and was not
searched"), so the entry is taken on its reason and not verified. A first
full run (stopped) failed ``crossings`` only on the pending row that
nothing failed under any more; the row was removed.

``top-signoff-4``: SIGNOFF OPEN, 26 checks passed, 3 open on the pending list
(ir, parasitics, electrical), none failed; ``crossings``, ``drc`` (156 of 779
windows), ``lvs`` and ``levels`` passed. Every figure equals
``top-signoff-3``'s: setup +0.98 / +115.4 / +183.9 ps at SS / TT / FF in
``func`` (die outputs), hold +22.8 / +11.4 / +4.3 ps, ``shift`` setup
+1,419 / +1,571 / +1,654 ps, port-register skew 9.7 ps, one slew miss
(``bus_repeater347/A``, 343 ps at SS), drop 5.42% on VDD and 7.64% on VSS,
202.2 mW. The ``port_buffers`` and ``parasitics`` items, tried again with
signoff 1.6d, read as before (1,400 ports, 680 nets).

Own checks on ``top-signoff-4``'s files (netlists and parasitics from its
folder, ``final.odb`` of both levels): ``make flat-timing`` passes all
sixteen sessions (func setup +1.7 ps at slow, hold +5.1 ps at fast; shift
setup +1,143.9 ps, hold +5.1 ps; hold inside each partition 36.8 ps at slow
and 10.4 ps at fast, as alone), with the 680 abutted die ports that the
die-port pin check listed; ``make check-die-port-pins`` passes (1,400 ports,
680 abutted, 350 partition pins each on one buffer); the four-state and scan
shift simulations pass, and so do the self-tests of flat timing, the targets,
the four-state and the scan shift checks. ``make check-targets`` failed on
the top's chain list: the build folder's list had been written by
``top-route-10``'s stitch stage, not by ``top-route-8``'s (8 chains listed,
8 differ). With the list that the clean checkout of commit 1f61061 wrote
(its flow stitches as ``top-route-8`` did) it passes at both levels.

top-signoff-8 (revised top)
---------------------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on the database of
``top-route-13`` (the revised floorplan and grid, flow of commit 1b8d9d1),
about 25 minutes, most of it the DRC deck. Verdict: SIGNOFF FAIL, 27 checks
passed. ``ir`` failed only on its pending row, under which nothing failed
any more ("nothing fails under the pending row dbc_top:ir: remove the
row"), and the row was removed. ``electrical`` was open on slew. The
figures, from the run's report (excerpt ``signoff/dbc_top.txt`` as it stood
at commit c07da6f):

* slack, func, SS / TT / FF: setup +16.9 / +150.5 / +226.6 ps inside (from
  ``cp_wr_valid`` to ``u_ingest.write_count[3]``), die outputs +43.9 /
  +156.6 / +223.3 ps (``die1_tx_data[201]``); hold +16.8 / +11.0 / +5.05 ps.
  shift: setup +1,400 / +1,561 / +1,647 ps, hold as func. TNS 0.
* clocks: port-register skew 8.3 ps at SS (limit 47.2), clock slew 19.1 ps
  at TT.
* ir: 1.2561% on VDD (at ``sram_clock_buffer_1``) and 1.2821% on VSS (at the
  epoch table's register file), with the 45 VDD and 36 VSS pads of the bump
  pattern as 720 and 576 feed points. An estimate: it rests on the SRAM
  views' own power.
* parasitics and ``port_buffers`` passed ("0 ports meet logic with no
  buffer or pad between"), and their 'tool:' rows were removed.
* drc (164 of the die's 820 windows), lvs, routing: pass. Power 146.9 mW (an
  estimate). Die 79,163 um2 (402.832 x 196.516 um), core 78,417 um2.
* electrical, slew: ``place3336/A`` at 378.9 / 375.6 / 375.0 ps (SS / TT /
  FF) in both modes, and ``bus_repeater390/A`` at 320.5 ps at SS, against
  Liberty's 320 ps.

The two pins were traced in the next session, on the placed database of the
same flow rebuilt from the commit (names and places repeat at a fixed thread
count):

* ``place3336`` is a BUFx10 that timing-driven placement hung on
  ``test_mode``. The net ran from a BUFx24 by the east edge (x = 370 um)
  153 um west along the eastern spine, where no row lies, to ``place3336``
  in the middle channel. The nearly equal slew at the three corners marks a
  wire, not a weak driver. The flow's ECO may add a repeater only on a row
  toward the loads, and found none. The stage ``repeat-top`` now gives
  ``test_mode`` the repeated trunk that ``scan_en`` has (commit c152732).
* ``bus_repeater390``'s input was driven by a BUFx8 (``wire2703``) that
  timing-driven placement had put behind a second BUFx8 behind the bit's
  BUFx12f bus driver; 59 of the 362 bus repeaters were fed so. Holding the
  bus drivers' nets against repair, with those buffers removed, was tried
  at global route and withdrawn: 78 slew misses and -10.5 ps of setup at
  global route, against 69 misses and -20.1 ps without the hold, both on
  global-route parasitics (record ``top_route``, ``top-route-14``). The
  flow's ECO now mends slew to 310 ps, 10 ps under Liberty's limit, since
  its own extraction had passed a pin that sign-off read 0.5 ps over.

top-signoff-9 (ECO at 310 ps, withdrawn)
----------------------------------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on ``top-route-14``
with the flow of commit c152732: ``test_mode``'s repeated trunk, and the ECO
mending slew to 310 ps. Detailed routing took 137 minutes (61 iterations,
14 violations left: 12 rect-only on the trunk and 2 shorts), ``trunk-top``
ended at 0. The ECO's first round read 98 misses at 310 ps on 50 nets and
added 45 cells, routing 151 nets again; its second read 21 on 12 nets, left
4 unmended (a BUFx12f already drives them and no row lies toward their
loads) and added 2 cells.

Verdict: SIGNOFF FAIL, 26 checks passed; failed ``routing``, ``electrical``
and ``levels``:

* routing: 39 spacing violations on M4 and M6 between nets that the ECO
  routed again and the partition clock trunk (``eco_slew_net_1`` and
  ``part_clk_trunk`` at 220.082, 94.272 um, and 38 more); sign-off holds
  nets with a non-default rule to the LEF's spacing.
* electrical, slew: 3 pins at SS, ``bus_repeater312/A`` 349.9 ps and
  ``bus_repeater152/A`` 342.7 ps the worst; the ``test_mode`` pin of
  ``top-signoff-8`` is gone. The ECO at 310 ps touched three times as many
  nets as at 320 ps, and the rerouted spine nets came out slower and too
  close to the trunk.
* levels: the partition's GDS had been written again when the shared ECO
  script changed, and no partition run had judged the new file.
* slack passed all 36 items: setup +21.1 / +150.0 / +218.2 ps at SS / TT /
  FF, hold +16.6 / +11.1 / +5.1 ps; shift setup +1,434 ps at SS. Drop
  1.313% (9.19 mV), DRC and LVS passed. Power read 52.1 mW, because with
  ``levels`` failing the partitions count only with their Liberty power.

The ECO's margin was withdrawn (the flow goes back to mending at Liberty's
limit) and the ECO, final stage and sign-off were run again on the same
routed database (``top-signoff-10``). The ECO script keeps the margin as an
option (``DBC_ECO_MAX_SLEW``) that no stage sets; its comment still reads
as if the margin applied, and was left as it is because the partition's
flow shares the script and would be rebuilt.

top-signoff-10
--------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on ``top-route-14``
after the ECO without margin (flow of the commit that adds this record), 13
minutes. Verdict: SIGNOFF FAIL, 27 checks passed; ``routing`` and
``electrical`` failed, both listed in the pending file:

* electrical, slew: one pin, ``bus_repeater372/A`` at 321.1 ps at SS in both
  modes (312.6 at TT; at FF the worst is ``bus_repeater312/A``, 310.1 ps).
  Its net is driven by ``wire1721``, a buffer that timing-driven placement
  put behind the bit's bus driver; the ECO swapped it to a BUFx12f and then
  found no row toward the loads for a repeater. ``test_mode`` and the other
  bus bits of ``top-signoff-8`` pass.
* routing: 15 spacing faults, 9 on M4 and 6 on M6, each between a net that
  the ECO routed again (``net2686``, ``net4693``, ``net3742``, ``net4741``
  and others, all bus bits near the spine's mouth or the middle channel)
  and ``part_clk_trunk``. The router reported 0 violations after each ECO
  round; sign-off holds the trunk's wide wire to the LEF's spacing for its
  width. ``top-signoff-8``'s ECO, with fewer nets routed again, left none.
  Not analysed further.
* slack passed all 36 items: setup +21.1 / +153.3 / +221.9 ps at SS / TT /
  FF inside, +38.9 / +154.0 / +221.9 ps at the die outputs; hold +16.6 /
  +11.1 / +5.1 ps; shift setup +1,434 / +1,573 / +1,646 ps. TNS 0.
* ir: 1.2561% on VDD and 1.3059% on VSS (an estimate on the SRAM views' own
  power). ``make check-drop-sum`` adds the partition's 0.3006% / 0.3039%:
  1.557% / 1.610%, at most 2%: pass.
* drc (164 of 820 windows), lvs, levels, parasitics, port buffers, clocks,
  power (146.9 mW, an estimate), goals: pass.

The project's checks on this build (one at a time, not through ``make
signoff``):

* ``make check-targets`` and its self-test: pass. The self-test had failed
  first: its planted fault could not unhook a die port buffer's inner net,
  which the revised floorplan holds (dont-touch); the breaker script now
  frees it, and the check then failed on the planted fault as it must.
* ``make check-die-port-pins``: pass. Four-state and scan-shift
  simulations and their self-tests: pass. ``make check-drop-sum`` and its
  self-test: pass.
* ``make flat-timing``: FAIL. Func setup at the slow corner reads -29.3 ps
  (TNS -58.2 ps) on two endpoints: ``scan_in[6]`` through ``place3343`` (a
  BUFx3 from timing-driven placement that drives the two western
  partitions' scan inputs) to ``send_delta[288]``'s scan input in
  ``u_die_port0`` and ``u_die_port2``; 412 ps of it is the wire and the
  partition's hold buffer. In ``func`` ``scan_en`` is 0, but the flat
  analysis still times the scan-input arc, which the partition's view does
  not carry. Every other session passes: func hold +9.7 ps (slow) and +5.1
  ps (fast), shift setup +1,150.2 ps, hold +5.1 ps; hold inside each
  partition 36.8 ps at slow and 10.4 ps at fast, as alone. A listed miss.
* Not run this session: ``make signoff`` from a clean checkout (a run was
  started and stopped when it could not finish within the session),
  ``signoff run --release``.

With the two rows in ``signoff/pending``, ``signoff run --only
electrical,routing`` read both checks OPEN (no full run since).
``make handoff`` (run ``handoff-2``) built the hand-off set from these
databases and passed its checks (record ``handoff``).

``top-signoff-11`` and ``die-signoff-10``
-----------------------------------------

``signoff run signoff/dbc_top.toml -j 6 --record`` on ``top-route-18b``
(the flow of e18f313, run while ``top-route-19`` routed beside it): SIGNOFF
FAIL, 26 checks passing, on three:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst bus_repeater318/A 0.3515 ns (at most 0.32), bus_repeater383/A 0.3203 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst bus_repeater318/A 0.345 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst bus_repeater318/A 0.3435 ns (at most 0.32)
         (shift mode: the same pins)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 20 ... net4739 and part_clk_trunk at 69.917 97.656 um, net4742 and part_clk_trunk at 112.281 97.728 um ...
   FAIL  levels       0 of 1 items passed
         fail dbc_die_port: no run of its own has judged this GDS

* slew: all three pins are bus repeater inputs; ``bus_repeater318/A`` is
  the half that the ECO swapped and routed again.
* routing: the 20 M4 spacing faults lie along the partition clock trunk at
  y = 97.5 to 104.4 um. 18 of them are on halves that the ECO swapped and
  routed again (``net4739``, ``net4742``, ``net4790``, ``net4798``,
  ``net4802``), and two are on ``spine_ack_version[2]`` and
  ``spine_delta[282]``. The router read 0. The trunk rule kept the first
  detailed route clear of the trunk, and the ECO's routes again came out
  closer than sign-off's spacing for the trunk's width.
* levels: ``top-route-17`` had rebuilt the partition from its clock tree
  stage, and its GDS, which differs from build to build, had not been
  judged. ``die-signoff-10`` (``signoff run signoff/dbc_die_port.toml -j 6
  --record``) then read SIGNOFF PASS, 28 checks, with the figures of
  ``die-signoff-9`` (setup +31.8 ps, hold +10.4 ps, drop 0.301% / 0.304%,
  23.7 mW, 12,159 um2).
* With ``levels`` failing, sign-off counted the partitions with their
  Liberty view alone, so the power that this run wrote to
  ``runs/signoff.csv`` (52.1 mW) leaves them out. ``signoff run --only
  levels,power,ir`` after ``die-signoff-10`` (no sign-off) read ``levels``
  pass, 146.94 mW ("each dbc_die_port counts with the 23.7 mW of its own
  run"), and the drop at 1.26% on VDD and 1.37% on VSS, as the full run.
* Passing: slack (setup +21.0 / +153.6 / +228.6 ps at SS / TT / FF inside,
  +21.3 / +136.6 / +205.9 ps at the die outputs, hold +17.0 / +11.7 / +5.1
  ps, shift setup +1,457 ps, TNS 0), drop 1.2563% /
  1.3697% (estimate), DRC, LVS, parasitics, port buffers, clocks, goals
  (79,163 um2), bench, mutants (four survivors listed by the tool, as
  before).

The project's checks on this build:

* ``make flat-timing``: PASS in all eight sessions. Func setup at the slow
  corner +6.4 ps (was -29.3 ps on ``scan_in[6]`` in ``top-signoff-10``),
  func hold +18.0 ps slow and +5.1 ps fast, shift setup +1,173.6 ps, hold
  inside each partition 36.8 ps slow and 10.4 ps fast. The scan-input
  trunks of commit d8c67d2 mend the miss.
* ``make check-drop-sum``: PASS, VDD 1.5569% and VSS 1.6736% over the two
  levels (at most 2%), from ``die-signoff-10`` and this run.

``top-signoff-12``: ``top-route-19``
------------------------------------

``signoff run signoff/dbc_top.toml -j 14 --out
build/signoff-only/top-route-19`` (not recorded) on ``top-route-19``,
the route with stage ``spine-top``: SIGNOFF FAIL, 26 checks passing:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst bus_repeater371/A 0.3856 ns (at most 0.32), bus_repeater269/A 0.38 ns (at most 0.32)
         fail slew/func/TT: 23 pins over; worst bus_repeater371/A 0.3806 ns (at most 0.32), ...
         fail slew/func/FF: 23 pins over; worst bus_repeater371/A 0.3791 ns (at most 0.32), ...
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.538 % (at most 1.5), 10.8 mV at part_clk_root (69.444, 95.58)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 2 ... part_clk_trunk and spine_delta[46] at 84.635 95.376 um, ...
   FAIL  record       17 of 18 items passed
         fail power_mw: 146.96, recorded as 52.133 (within 1.04)

* slew: the held halves that the ECO left unmended, as its extraction had
  read (record ``top_route``).
* ir: the 362 BUFx16f drivers stand at the spine's mouth, beside the
  partition clock root, where the drop rose from 1.256% to 1.44% on VDD
  and from 1.370% to 1.538% on VSS.
* routing: with the halves held, the ECO routed 60 nets again (hold
  buffers, one channel repeater), against 114 in ``top-route-18b``, and
  the faults against the trunk fell from 20 to 2, both on a held half
  that the ECO did not route again.
* record: ``top-signoff-11`` had written the top's power without the
  partitions (its ``levels`` check failed), so this run's 146.96 mW
  differed from the recorded figure. ``top-signoff-13`` records the
  figure again on the flow's build.
* setup +10.2 ps (SS) and hold +5.1 ps (FF) pass, as do DRC and LVS.

Stage ``spine-top`` was withdrawn (record ``top_route``).

``top-signoff-13``: ``top-route-18b`` again, recorded
-----------------------------------------------------

The build folder was put back to the flow at HEAD (``top-route-18``'s
global and detailed route, ``top-route-18b``'s ECO and final databases,
kept outside the repository; ``make final-top`` then found every stage up
to date), and ``signoff run signoff/dbc_top.toml -j 14 --record`` ran on
it: SIGNOFF FAIL, 27 checks passing, failing on electrical (the same
three slew pins, worst ``bus_repeater318/A`` at 351.5 ps) and routing (the
same 20 M4 spacing faults against the trunk). ``levels`` passed with
``die-signoff-10``, and the run wrote 146.94 mW to ``runs/signoff.csv``
in place of ``top-signoff-11``'s 52.1 mW. Its other figures equal
``top-signoff-11``'s (setup +21.0 ps, hold +5.1 ps), but for the drop on
VSS, 1.3716% with the partitions' power counted (1.3697% in
``top-signoff-11``); VDD 1.2563%. ``make check-drop-sum`` on this run and ``die-signoff-10``:
PASS, VDD 1.5569% and VSS 1.6755% over the two levels (at most 2%).

``top-signoff-14``: ``top-route-21``, recorded
----------------------------------------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on ``top-route-21``
(flow of commit 0acb1b3, the partition of ``die-signoff-10``), 14 minutes:
SIGNOFF FAIL, 28 checks passing, failing on clocks alone.

* clocks: port skew at SS, TT and FF, one register of 365,
  ``u_fanout.spine_delta[229]``, 55.0 / 50.8 / 48.7 ps from the mean
  against at most 47.15 ps (5% of the period). Cause traced in record
  ``top_route`` (``top-route-21``): its leaf's feeding clock net runs round
  the east FIFO stack.
* electrical passes (13 of 13): no slew pin over, for the first time since
  ``top-signoff-8``. routing passes: no spacing fault against the trunk.
* Setup SS / TT / FF +6.7 / +143.0 / +220.5 ps; hold +18.6 / +11.1 / +5.3
  ps; TNS 0; shift setup +1,444.3 ps at SS.
* Drop 1.1761% VDD and 1.2803% VSS (at most 1.5%); power 147.24 mW
  (estimate); die 79,163 um2. DRC and LVS pass.

``make check-drop-sum`` and ``make flat-timing`` were not run on this run.

``top-signoff-15``: ``top-route-22``, recorded
----------------------------------------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on ``top-route-22``
(flow of commit 04685e7, with both repeater islands; the partition of
``die-signoff-10``), 15 minutes: SIGNOFF FAIL, 28 checks passing, failing
on electrical alone.

* electrical: slew, one pin in each mode and corner, ``wire4159/A`` at 336.0
  / 330.7 / 329.1 ps (SS / TT / FF) against 320 ps, on a top scan chain's
  output (traced in record ``top_route``, ``top-route-22``).
* clocks pass: port skew 13.8 ps at SS against at most 47.15 ps (55.0 ps
  on ``top-signoff-14``).
* Setup SS / TT / FF +13.7 / +149.3 / +226.4 ps; hold +22.9 / +11.2 / +0.4
  ps, the fast corner's on ``u_epoch_table.u_regfile.u_macro/wdata_in[25]``,
  where the ECO's own estimate had read +5.0 ps after its repair; shift
  setup +1,407.9 ps at SS; TNS 0.
* Drop 1.2500% VDD and 1.2793% VSS; power 147.04 mW (estimate); die
  79,163 um2. Routing, DRC and LVS pass.

``make check-drop-sum`` and ``make flat-timing`` were not run on this run.

``top-signoff-17``: ``top-route-23``, recorded
----------------------------------------------

``signoff run signoff/dbc_top.toml -j 14 --record`` on ``top-route-23``
(flow of commit f9ee73f, both repeater islands; the partition of
``die-signoff-10``), 13 minutes: **SIGNOFF PASS**, 29 checks passing, none
failing or open; antenna, frozen, rebuilt and faults not applicable.

* Setup SS / TT / FF +9.1 / +144.9 / +222.5 ps (func), die outputs +40.8
  ps at SS; hold +13.2 / +10.2 / +5.0 ps; TNS 0. shift setup +1,387.2 ps
  (SS), hold as func.
* Slew: no pin over; worst ``bus_repeater413/A`` at 310.7 ps (at most 320)
  at SS. Port skew 26.9 ps (at most 47.15).
* Drop 1.189% VDD and 1.2787% VSS (at most 1.5%). ``make check-drop-sum``
  with ``die-signoff-10``: PASS, 1.4896% and 1.5826% over the two levels
  (at most 2%).
* Power 147.06 mW (estimate, with the partitions' 23.7 mW each); die
  79,163 um2; 15,610 placed cells. Routing, DRC and LVS pass.
* ``make check-die-port-pins``: PASS (1,360 die ports, each through its own
  buffer, 2,720 nets routed).

The project's own checks on ``top-route-23`` (the build folder, with
``die-signoff-10``'s partition), each run once with ``make``:
``check-targets`` PASS, ``check-targets-selftest`` PASS (every planted
fault failed the check), ``check-die-port-pins`` PASS, ``check-drop-sum``
PASS, ``four-state-sim`` PASS and its self-test PASS, ``scan-shift-sim``
PASS and its self-test PASS, ``flat-timing`` FAIL (one session of 16,
record ``flat_timing``) and ``flat-timing-selftest`` FAIL (one stale case
of five, same record). ``check-drop-sum-selftest`` PASS. These ran in the build folder, not from a clean checkout.

``top-signoff-18``: ``top-route-24``, recorded
----------------------------------------------

``signoff run signoff/dbc_top.toml -j 8 --record`` on ``top-route-24``
(flow of commit 8d79f7e; the partition of ``die-signoff-11``), 24 minutes
beside a clean-checkout run: **SIGNOFF PASS**, 29 checks passing, none
failing or open; antenna, frozen, rebuilt and faults not applicable.
Excerpt: ``runs/signoff/dbc_top.txt``.

* Setup SS / TT / FF +41.0 / +151.8 / +218.1 ps (func); the worst at SS
  is the die output ``die1_tx_data[201]`` (+41.0 ps), the worst internal
  path +43.9 ps (``u_reset_ctrl.die_port_distribution[3]`` to
  ``u_die_port3/rst_n``). Hold +23.3 / +11.7 / +5.1 ps; TNS 0. shift
  setup +1,404.6 / +1,550.9 / +1,628.0 ps, hold as func.
* Slew: no pin over; worst ``wire3185/A`` at 301.8 ps (at most 320) at
  SS. Port skew 26.5 ps at SS (at most 47.15).
* Drop 1.1763% VDD and 1.2786% VSS (estimate, at most 1.5%). ``make
  check-drop-sum`` with ``die-signoff-11``: PASS, 1.4767% and 1.5826%
  over the two levels (at most 2%).
* Power 147.01 mW (estimate, with the partitions' 23.7 mW each); die
  79,163 um2; 15,848 placed cells, 9,526 logic cells at the top. Routing,
  DRC and LVS pass; the router's own report after the ECO holds no
  violation (``router_violations`` 0).
* Mutants at the top: the same four survivors as before (3, 16, 29 and
  100), listed with reasons in ``runs/README.rst``.

Flat timing on this run and ``die-signoff-11``: PASS in all 12 sessions
(record ``flat_timing``).
