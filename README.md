# Dampel-DBC

Dampel-DBC is the cross-die descriptor and constant broadcaster of a GPU with
four compute dies. It snoops the command processor's writes to constant and
descriptor memory, stamps each write that falls in an address window with a
16-bit version, and broadcasts it as a SEC-DED protected delta to every enabled
die over a credit-based link with cumulative acknowledgments, NAKs and replay.
A draw is granted to the dispatcher only once every die that it names has
acknowledged the version current at its arrival. The block is built on ASAP7 at
1.06 GHz (SS, 0.63 V, 100 C) as a top, `dbc_top`, with four hardened copies of
one partition, `dbc_die_port`, and 31 SRAM macros.

![Routed top level](runs/images/dbc_top_final.png)

The picture is the routed revised top (run `top-route-14`, drawn by `make
image-top-final`). The global-route congestion of
the flow at HEAD is `runs/images/dbc_top_groute_congestion.png` (run
`top-route-17`).

## Status

Figures name their run in [runs](runs/README.rst) and the run table
(`runs/table.rst`). The top's signed figures still come from `top-route-14`
(sign-off `top-signoff-10`, flow of commit c152732 with its later flow.mk
change). The flow at HEAD (commit 1160825 and after) has been routed
(`top-route-18`) but not yet taken through its ECO or signed off: see "Open"
below.

- `dbc_die_port` is signed off: SIGNOFF PASS with 28 checks (`die-signoff-9`),
  and with the release bars, `signoff run --release`: SIGNOFF PASS, 29
  checks (`die-release-1`, on the partition that a clean checkout of commit
  d8c67d2 built; its LEF and Liberty views are byte-identical to
  `die-signoff-9`'s; record `runs/release.rst`).
- `dbc_top` is not signed off. `top-signoff-10` read SIGNOFF FAIL with 27
  checks passing, on two items:
  - slew: one pin, `bus_repeater372/A`, at 321.1 ps against 320 at SS;
  - routing: 15 spacing faults on M4 and M6 between nets that the ECO
    routed again and the partition clock trunk.
  Setup, hold, clocks, drop, parasitics, port buffers, DRC and LVS pass:
  setup +21.1 ps inside and +38.9 ps at the die outputs (SS), hold +5.1 ps
  (FF), drop 1.256% on VDD and 1.306% on VSS (estimate).
- Flat timing of the top with its four routed partitions fails in one of
  sixteen sessions on `top-signoff-10`: func setup at the slow corner reads
  -29.3 ps on `scan_in[6]` into two partitions' scan inputs.

### Open

- Commit d8c67d2 changed the top's flow at the cause of each of the three
  misses above: the trunk's wide rule on M4, M6 and M7 only, at the LEF's
  wide-metal spacing (0.072 um), from the clock tree stage; repeated
  trunks for the partitions' ten scan inputs; and the bus drivers' nets
  held without placement's buffers. A `make signoff` of that commit from
  a clean checkout (`top-route-16`) routed the top with 2 M6 shorts and no
  violation on the trunk, but its ECO read 28 bus repeater inputs over the
  slew limit, up to 399.7 ps, all on held nets that it cannot mend. The run
  was stopped in the ECO (record `runs/make_signoff.rst`). Commit 1160825
  withdraws the bus hold; the flow at HEAD, with the trunk rule and the
  scan-input trunks, reached global route (`top-route-17`: setup -13.1 ps
  on the reset into `u_die_port3`, as before, hold +5.0 ps, overflow 0, 78
  slew misses at the estimate). Its detailed route (`top-route-18`) took
  4 h 18 min and ended with 7 M6 violations over the west column, none on
  the trunk. The ECO's extraction read setup +21.0 ps, hold -2.1 ps and 24
  slew misses. The run was stopped in the ECO's first round, for lack of
  session time. The build folder keeps its detailed-route database, so
  `make final-top` resumes at the ECO.
- An ECO that made the spine halves' drivers BUFx24 and moved them toward
  the spine's mouth left the bus worse (9 inputs over 320 ps, up to 376
  ps, on `top-route-14`'s database), since the halves that it routes again
  come back longer. It was not taken into the flow (probe in
  `runs/top_route.rst`).
- The bus's western halves are 160 um runs with no row on the way. Their
  slew at SS is set by the wire: `top-signoff-10` read 121 to 321 ps at the
  362 bus repeater inputs. No one layer explains the spread: 5 of the 14
  highest ran 130 to 150 um on M2, whose resistance per um is more than
  twice M4's, and so did one of six near the median (236 ps).
  `top-route-16` put 24% more of the bus on M2 than `top-route-14`.
  Routed again in an ECO with M2 and M3 kept to 5% of their capacity, the
  worst three nets came back on the same layers (probe in
  `runs/top_route.rst`), and the flow's extraction read up to 24 ps under
  sign-off's on them, so the ECO's own slew check passes nets that sign-off
  fails.
- Detailed routing of the top takes 137 to 258 minutes, most of it on M6
  violations over the west column's register-file grid (`top-route-14`,
  `-16`, `-18`), so a clean `make signoff` needs most of a session.
- `make signoff` from a clean checkout has not passed on the revised top, so
  release 1.0 is not made and `v1.0` is not tagged. `signoff run --release`
  has not been run on the top.

### Other results

- RTL is frozen at commit 111a2a8. Coverage is 100% of lines and branches at
  both levels. Mutants: none survives at the partition with its own bench,
  three survive the top-level bench that binds at a release (send-decoder
  correction, which only the partition's own bench reaches), and four
  survive at the top that no top pin reaches, listed with reasons in
  `runs/README.rst` and `runs/release.rst`.
- `make bench-depth` shows full rate at `ELASTIC_DEPTH` 3 and 4 and 66% at 2
  (record `elastic_depth`). The design stays at depth 5.
- `make handoff` (run `handoff-2`, record `runs/handoff.rst`) built the
  hand-off set of both levels from the `top-route-14` databases and passed
  its checks; it is not a release set, since the top is not signed off.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench | met |
| ingest latency | at most 12 cycles | 8 | bench | met |
| grant latency | at most 7 cycles | 5 | bench | met |
| partition setup, func, SS / TT / FF | at least 0 | +31.8 / +137.5 / +190.0 ps | `die-signoff-7`; SS also `die-release-1` | met |
| partition hold, func and shift, SS / TT / FF | at least 0 | +36.8 / +23.1 / +10.4 ps | `die-signoff-7` | met |
| partition setup, shift, SS | at least 0 | +7.71 ns | `die-signoff-7` | met |
| partition static drop | at most 0.5% | 0.301% / 0.304% (estimate) | `die-signoff-7` | met |
| partition DRC, router violations | 0 | 0, 0 (no antenna rules in the kit) | `die-signoff-7` | met |
| partition outline | at most 12,200 um2 | 12,159 um2 (utilization 56.2%) | `die-signoff-7` | met |
| partition power | estimate | 23.7 mW | `die-signoff-7` | estimate |
| top outline | at most 79,200 um2 | 79,163 um2 (402.832 x 196.516 um) | `top-signoff-10` | met |
| top static drop | at most 1.5% | 1.256% / 1.306% (estimate) | `top-signoff-10` | met |
| drop of both levels added | at most 2% | 1.557% / 1.610% (estimate) | `make check-drop-sum` on `top-signoff-10`, `die-signoff-9` | met |
| top setup, func, SS / TT / FF (internal) | at least 0 | +21.1 / +153.3 / +221.9 ps | `top-signoff-10` | met |
| top setup at the die outputs, SS | at least 0 | +38.9 ps | `top-signoff-10` | met |
| top hold, SS / TT / FF | at least 0 | +16.6 / +11.1 / +5.1 ps | `top-signoff-10` | met |
| top setup, shift, SS | at least 0 | +1,434 ps | `top-signoff-10` | met |
| top DRC, LVS | 0 | pass, pass | `top-signoff-10` | met |
| top routing | 0 | 15 spacing faults against the trunk | `top-signoff-10` | open |
| top slew | at most 320 ps | 1 pin, 321.1 ps | `top-signoff-10` | open |
| top power | estimate | 146.9 mW | `top-signoff-10` | estimate |
| flat timing, 16 sessions | at least 0 | func setup, slow: -29.3 ps; the rest pass | `make flat-timing` on `top-signoff-10` | open |

The SRAM views are typical-only fakes derated by 10%, so every timing, power
and drop figure that rests on them is an estimate.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the die link and the partition's send pipeline |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis, floorplan, power grid, scan, placement, clock tree, balance, routing, ECO, fill and GDS stages, and the project's checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the `signoff` command, which is its sign-off, with
OpenROAD, OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, KLayout and
rumur (for `make model`, outside CI). `make ci` is the test command, and
`.ci/run` calls it.

| command | what it does |
| --- | --- |
| `make ci` | lock, design, bench and mutants at both levels; the partition through global placement with its floorplan check; early sign-off of both levels; the withdrawn-shape check |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two protocol models (rumur) |
| `make place-die-port`, `make groute-top` | the partition through placement, the top through one global route |
| `make final-top` | both levels to GDS, with the partition's views for the top |
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` at each level (recorded), then the project's own checks: targets, the die-port pin check, flat timing, the scan shift and four-state simulations and each one's self-test |
| `make check-die-port-pins` | every die port through its own buffer to its partition pin, and the partition's port buffer behind it |
| `make check-drop-sum` | the two levels' worst drops added per rail, at most 2% |
| `make bench-depth` | the workload at elastic-buffer depths 2, 3 and 4 |
| `make handoff` | the hand-off views of both levels under `build/handoff` |

`build/` is a link to a folder under `/var/cache` on a development machine and
an ordinary folder in CI. Every stage is redone when the content of its inputs
changes.
