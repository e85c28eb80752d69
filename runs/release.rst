Release runs
============

``signoff run --release`` applies the release bars (nothing may be open) and
compares the figures with the recorded ones in ``runs/signoff.csv``; it
cannot record itself. Each release run below judged the build folder of the
clean checkout named in record ``make_signoff``.

Partition, ``die-release-1``
----------------------------

``signoff run signoff/dbc_die_port.toml --release -j 6`` in the clean
checkout of commit d8c67d2, on the partition that its ``make signoff`` had
built (the partition's stages of that run end before the top's detailed
route; the partition's Liberty views and LEF are byte-identical to those of
``die-signoff-9``). It ran beside the top's detailed route and took 10
minutes. Verdict, from the tool's last lines:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingest_latency_cycles=8 bench_grant_latency_cycles=5 bench_delta_rate_pct=100 synth_cells=10366 die_area_um2=12159 core_area_um2=11914 cell_area_um2=2433 wire_length_um=1.0276e+05 power_mw=23.702 period_ns=0.943 setup_slack_ns=0.031848 hold_slack_ns=0.010424 timed_endpoints=13294 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dbc_die_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants at the release draw: 27 of 30 caught (90%, bar 85%) and 19 of 20
in control logic (95%, bar 70%), through the top-level bench. The three
survivors are in the send decoder's correction (granules 0 and 4), which
the top-level bench cannot reach since the spine carries the FIFO's word,
flipped only at the bits that ERR_INJECT names; the partition's own bench
(``send_errors``) flips every position, as ``runs/README.rst`` records.
The DRC deck ran on 36 of the die's 135 windows, as the tool draws them.
The power, and the drop that rests on it, are estimates, since the SRAM
views are typical-only.

``top-release-1``: the top with the release bars
------------------------------------------------

``signoff run signoff/dbc_top.toml --release -j 14`` (its own output
folder, not recorded) on ``top-route-23``, the databases that
``top-signoff-17`` signed, with ``die-signoff-10``'s partition: SIGNOFF
PASS, 30 checks; ``record`` compared its 18 figures with
``runs/signoff.csv`` and passed; antenna, frozen, rebuilt and faults not
applicable. Its timing, drop, power and area equal ``top-signoff-17``'s.
The run judged the build folder's databases, not those of a clean
checkout, so release 1.0 is not made from it: ``make signoff`` from a
clean checkout has not passed on this flow, and flat timing fails one
session (record ``flat_timing``).

Release 1.0: ``die-release-2``, ``top-release-2`` and ``handoff-3``
-------------------------------------------------------------------

All three ran in the clean checkout of commit 35af187 on the build folder
that its ``make signoff`` had made (record ``make_signoff``: both levels
SIGNOFF PASS, every project check passing but the listed miss of
``flat-timing-selftest``), each in its own output folder, not recorded.

``die-release-2``: ``signoff run signoff/dbc_die_port.toml --release -j 6``,
SIGNOFF PASS, 29 checks; ``record`` compared 17 figures with the clean
run's ``runs/signoff.csv`` and passed; frozen, antenna, rebuilt, levels and
faults not applicable. From the tool's last lines:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ingest_latency_cycles=8 bench_grant_latency_cycles=5 bench_delta_rate_pct=100 synth_cells=10366 die_area_um2=12159 core_area_um2=11914 cell_area_um2=2430.5 wire_length_um=1.0273e+05 power_mw=23.7 period_ns=0.943 setup_slack_ns=0.028219 hold_slack_ns=0.01098 timed_endpoints=13294 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS dbc_die_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants at the release draw, judged by the top-level bench through
``dbc_tb.dut.u_die_port0`` to ``3`` (the partition's own bench is an extra
bench, which the mutant check does not run): 27 of 30 caught (90%, bar 85%)
and 19 of 20 in control logic (95%, bar 70%). The survivors are three in
the send decoder's correction (granules 0 and 4) and
``u_replay_ctrl.spine_ack_valid`` stuck at 1. The partition's own bench
(``send_errors`` and ``link``) reaches all four kinds, as
``runs/README.rst`` records for the run ``mutants-port-bench``; at the
top's pins, the spine carries the FIFO's word, flipped only at the bits
that ERR_INJECT names, and an acknowledge that stays valid with an
unchanged version changes nothing that the top passes on.

``top-release-2``: ``signoff run signoff/dbc_top.toml --release -j 10``,
SIGNOFF PASS, 30 checks; ``record`` compared 18 figures and passed; goals
passed (4 of 4); frozen, antenna, rebuilt and faults not applicable:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ingest_latency_cycles=8 bench_grant_latency_cycles=5 bench_delta_rate_pct=100 synth_cells=9978 die_area_um2=79163 core_area_um2=78417 cell_area_um2=2269.2 wire_length_um=2.934e+05 power_mw=147.01 period_ns=0.943 setup_slack_ns=0.041049 hold_slack_ns=0.005122 timed_endpoints=16094 exce[...]
   SIGNOFF PASS dbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal ``top-signoff-18``'s (the build folder's run of the same
flow, whose final database is byte-identical): setup SS / TT / FF +41.0 /
+151.8 / +218.1 ps, hold +23.3 / +11.7 / +5.1 ps, TNS 0; shift setup
+1,404.6 ps at SS; drop 1.1763% / 1.2786% (estimate); power 147.01 mW
(estimate); die 79,163 um2; router 0, DRC, LVS and routing pass. The same
four mutants survive at the top as before (``runs/README.rst``).

``handoff-3``: ``make handoff HANDOFF_RUN=handoff-3`` in the same checkout
and build folder, 2 min 38 s: PASS, 26 files (record ``handoff``). Its
record notes that the working tree differed from the commit in
``runs/signoff.csv`` and ``runs/images/dbc_top_groute_congestion.png``;
both are outputs that the clean run itself wrote (the record of sign-off
and the global route's picture), not inputs of the set.

Nothing is open at either level in the release runs; ``signoff/pending``
is empty. The listed misses that stay are the project's own:
``flat-timing-selftest``'s stale case, and the four mutants that survive
at the top (above).

CI of the release records
-------------------------

``.ci/run`` in a fresh clone of commit 2ba112e (the last commit of the
release records; its design, flow, constraints and scripts are those of
35af187), with ``env -i HOME=<empty folder> PATH=/usr/local/bin:/usr/bin:/bin``,
on a machine that had replaced the one of the runs above. It shared the
machine with a clean ``make signoff`` of the same commit and took 1,122 s
(18.7 minutes). From its log:

.. code-block:: text

   === top: lock, design, bench, mutants: pass (362 s)
   === partition: lock, design, bench, mutants: pass (312 s)
   === partition flow through global placement: pass (286 s)
   === partition early sign-off: pass (52 s)
   === top early sign-off: pass (63 s)
   === floorplan and scan targets: pass (2 s)
   === floorplan check fails on a bad input: pass (3 s)
   === withdrawn shape: pass (1 s)
   === withdrawn-shape check fails on a planted file: pass (0 s)
   9 passed, 0 failed

The mutant draws in CI name the same four survivors at the top (3, 16,
29 and 100) and catch 90% and 95% at the partition by the top-level bench
alone, as the release runs did.

The tag ``v1.0`` marks commit 35af187, from which the release was built.

After the release
-----------------

Commit 5445369 changes ``scripts/flat_timing.tcl`` and its self-test in
``scripts/checks.mk``: the ``shift`` sessions had left the 8,640 registers
behind clock gates unclocked, and the figures file's mean clock arrival
added one register a group (``runs/flat_timing.rst``). On the rebuilt
release the mended check passes in all 12 sessions. No design, constraint
or flow file has changed since 35af187, so the release's databases and
hand-off set stand.

CI of commit aac3f34 (the records of the rebuild and of 5445369), in a
fresh clone with an empty environment: 9 of 9 steps passed in 1,034 s.
