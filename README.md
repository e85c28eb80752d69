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
`top-route-20`, with the repeater island).

## Status

Figures name their run in [runs](runs/README.rst) and the run table
(`runs/table.rst`). The latest full top sign-off is `top-signoff-13`
(recorded; figures as `top-signoff-11`, with the partitions' power counted), on `top-route-18b`, built by the flow of commit
e18f313. The flow at HEAD adds the repeater island (run `top-route-20`,
not yet signed off; see Open), so the top figures below are those of the
flow before it.

- `dbc_die_port` is signed off: SIGNOFF PASS with 28 checks (`die-signoff-10`,
  on the partition that `top-route-17` rebuilt; figures as `die-signoff-9`),
  and with the release bars, `signoff run --release`: SIGNOFF PASS, 29
  checks (`die-release-1`, on the partition that a clean checkout of commit
  d8c67d2 built; its LEF and Liberty views are byte-identical to
  `die-signoff-9`'s; record `runs/release.rst`).
- `dbc_top` is not signed off. `top-signoff-13` read SIGNOFF FAIL with 27
  checks passing, on two (`top-signoff-11`, on the same databases, also
  failed `levels`, since `die-signoff-10` had not yet judged the
  partition's rewritten GDS):
  - slew: three bus repeater inputs over 320 ps at SS, worst
    `bus_repeater318/A` at 351.5 ps, on a spine half that the ECO had
    swapped to a BUFx12f and routed again;
  - routing: 20 M4 spacing faults against the partition clock trunk, 18 of
    them on spine halves that the ECO routed again (the router read 0);
  Setup, hold, clocks, drop, parasitics, port buffers, DRC and LVS pass:
  setup +21.0 ps (SS), hold +5.1 ps (FF), drop 1.256% on VDD and 1.372% on
  VSS (estimate).
- Flat timing of the top with its four routed partitions passes in all
  eight sessions on `top-signoff-11` (func setup at the slow corner +6.4
  ps; the -29.3 ps on `scan_in[6]` of `top-signoff-10` is gone).

### Open

- The flow at HEAD (commit 9831c2a and later) cuts each bus bit's western
  half at a repeater island halfway along the western spine. It was run as
  `top-route-20` through global route, detailed route and the ECO's first
  round (its second round was stopped in its detailed route, at 113
  violations), and not signed off (record `runs/top_route.rst`). Before the
  ECO, the flow's extraction of the routed top read setup +14.0 ps, hold
  -1.8 ps and two slew misses, neither on the bus, where `top-route-18`
  had read 24; after the ECO's first round the slowest bus repeater input
  read 267.6 ps, against 351.5 ps at `top-signoff-13` on the flow before
  the island. No sign-off has read the island yet.
- Detailed routing of the top does not converge over the west stack of
  ingest FIFO macros. `top-route-20`'s first detailed route (145 minutes
  on 14 threads) ended with 8 violations, all M6 shorts and spacing over
  that stack (x 25 to 33 um, y 92 to 98 um), where the register files' M6
  straps on a 1.35 um pitch leave the only horizontal tracks over the
  macros; a probe found about 58% of those tracks taken by guides, so the
  cause is not found. The ECO's first detailed route then ended at 51
  after the router's 64 iterations. Earlier routes met the same place
  (`top-route-14`, `-16`, `-18`) and their ECOs cleared it by chance.
- The ECO's routes come out closer to the partition clock trunk than
  sign-off's spacing for the trunk's width (`top-signoff-10`: 15 faults,
  `top-signoff-11` and `-13`: 20, nearly all on spine halves that the ECO
  routed again); with the island the ECO's first round routed no bus half
  again, which is not yet read by a sign-off.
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
| top outline | at most 79,200 um2 | 79,163 um2 (402.832 x 196.516 um) | `top-signoff-13` | met |
| top static drop | at most 1.5% | 1.256% / 1.372% (estimate) | `top-signoff-13` | met |
| drop of both levels added | at most 2% | 1.557% / 1.676% (estimate) | `make check-drop-sum` on `top-signoff-13`, `die-signoff-10` | met |
| top setup, func, SS / TT / FF (internal) | at least 0 | +21.0 / +153.6 / +228.6 ps | `top-signoff-13` | met |
| top setup at the die outputs, SS | at least 0 | +21.3 ps | `top-signoff-13` | met |
| top hold, SS / TT / FF | at least 0 | +17.0 / +11.7 / +5.1 ps | `top-signoff-13` | met |
| top setup, shift, SS | at least 0 | +1,457 ps | `top-signoff-13` | met |
| top DRC, LVS | 0 | pass, pass | `top-signoff-13` | met |
| top routing | 0 | 20 M4 spacing faults against the trunk | `top-signoff-13` | open |
| top slew | at most 320 ps | 3 pins, worst 351.5 ps | `top-signoff-13` | open |
| top power | estimate | 146.9 mW | `top-signoff-13` | estimate |
| flat timing, 8 sessions | at least 0 | pass; func setup, slow: +6.4 ps | `make flat-timing` on `top-signoff-11` | met |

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
