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
