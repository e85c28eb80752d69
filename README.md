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

The picture is the routed top of release 1.0 (run `top-route-24`, drawn by
`make image-top-final`). `runs/images/dbc_top_island.png` shows the western
repeater island and the spine around it on the same run (`make
image-top-island`).

## Release 1.0

Release 1.0 is built from commit 35af187. `make signoff` from a clean
checkout of that commit, with an empty build folder, built both levels and
signed both off in 117.5 minutes; on that build, `signoff run --release`
passed at both levels (`die-release-2`, 29 checks; `top-release-2`, 30
checks) and `make handoff` made the hand-off set (`handoff-3`, 26 files;
records `runs/make_signoff.rst`, `runs/release.rst`, `runs/handoff.rst`).
The tag `v1.0` marks commit 35af187. The commits after it change
records, documents and this file, and one project check: commit 5445369
mends flat timing's shift sessions (Open, below). No design, constraint or
flow file has changed since the release. Chip integration's notes are in
`doc/integration.rst`.

## Status

Figures below are those of the release runs; the build folder's runs of the
same flow (`die-signoff-11`, `top-signoff-18`, recorded in
`runs/signoff.csv`) gave the same figures and a byte-identical top
database.

- `dbc_die_port`: SIGNOFF PASS, 28 checks (29 with the release bars).
- `dbc_top`: SIGNOFF PASS, 29 checks (30 with the release bars). The
  router's own report after the ECO holds no violation.
- Project checks in the clean run: `check-targets`, `check-die-port-pins`,
  `flat-timing` (12 sessions: func and shift at SS, TT and FF, flat and
  partition alone), `four-state-sim`, `scan-shift-sim` and
  `check-drop-sum` pass, and so do their self-tests but one case (Open).
- Rebuilt on a new machine: `make signoff` from a clean checkout of
  2ba112e (design, flow and scripts of 35af187) gave the same verdicts and
  figures, byte-identical `runs/signoff.csv`, in 187.6 minutes; `make
  handoff` on it gave the same netlists, LEF, Liberty and SDC files.
  `make signoff` of commit 29fcbaa on that build (flow stages up to date)
  gave the same verdicts and checks, with the mended flat timing
  (`runs/make_signoff.rst`).
- CI: `.ci/run` in a fresh clone with an empty environment passed, 9 of
  9 steps, on commit 2ba112e (the records of release 1.0) in 1,122 s and
  on commit aac3f34 in 1,034 s (`runs/release.rst`).

### Open

- `make flat-timing-selftest` fails one case of seven: "no abutted die
  ports listed" was a bad input on the abutted floorplan and is none on the
  revised one, where every die port has its own buffer and wire. It stays
  in as a listed miss, so `make signoff` ends with `FAIL:
  flat-timing-selftest` although every sign-off and check passes. The other
  six cases, among them a top SPEF without one die input's
  buffer-to-partition net, fail the check as they should.
- Mutants: at the release draw, four survive the top-level bench at the
  partition (three in the send decoder's correction, and
  `spine_ack_valid` stuck at 1), which the partition's own bench reaches
  but the mutant check does not run; four survive at the top that no top
  pin reaches. Both lists, with reasons, are in `runs/release.rst` and
  `runs/README.rst`.
- The hold at FF is +5.1 ps at the top, at the flow's margin of 5 ps.
- Release 1.0's flat timing left the registers behind clock gates
  (8,640 of 14,007) unclocked in its `shift` sessions, an OpenSTA trait
  with the gates' SE held at 1; each level's sign-off timed them in shift
  mode. Commit 5445369, after the release, holds SE at 0 there and fails a
  session on any unclocked register; on the rebuilt release its 12
  sessions pass, with shift hold inside the partition at 36.9 / 23.2 /
  11.0 ps (`runs/flat_timing.rst`). The same commit mends the figures
  file's mean clock arrival, which had added only one register a group.
- Every figure that rests on the SRAM views (timing through the macros,
  power, drop) is an estimate: the views are typical-only abstract models,
  derated by 10%.

### Targets

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench in `top-release-2` | met |
| ingest latency | at most 12 cycles | 8 | bench in `top-release-2` | met |
| grant latency | at most 7 cycles | 5 | bench in `top-release-2` | met |
| partition setup, func, SS / TT / FF | at least 0 | +28.2 / +129.8 / +164.3 ps | `die-release-2` | met |
| partition hold, SS / TT / FF | at least 0 | +36.9 / +23.2 / +11.0 ps | `die-release-2` | met |
| partition setup, shift, SS | at least 0 | +7.71 ns | `die-release-2` | met |
| partition static drop | at most 0.5% | 0.300% / 0.304% (estimate) | `die-release-2` | met |
| partition DRC, router violations | 0 | 0, 0 (no antenna rules in the kit) | `die-release-2` | met |
| partition outline | at most 12,200 um2 | 12,159 um2 | `die-release-2` | met |
| partition cells | at most 20,000 | 9,629 (size check), 14,551 placed | `die-release-2` | met |
| partition power | estimate | 23.7 mW | `die-release-2` | estimate |
| top outline | at most 79,200 um2 | 79,163 um2 (402.832 x 196.516 um) | `top-release-2` | met |
| top static drop | at most 1.5% | 1.176% / 1.279% (estimate) | `top-release-2` | met |
| drop of both levels added | at most 2% | 1.477% / 1.583% (estimate) | `make check-drop-sum` in the clean run | met |
| top setup, func, SS / TT / FF | at least 0 | +41.0 / +151.8 / +218.1 ps (SS worst at a die output) | `top-release-2` | met |
| top hold, SS / TT / FF | at least 0 | +23.3 / +11.7 / +5.1 ps | `top-release-2` | met |
| top setup, shift, SS | at least 0 | +1,404.6 ps | `top-release-2` | met |
| top TNS | 0 | 0 | `top-release-2` | met |
| top DRC, LVS, sign-off routing | pass | pass, pass, pass | `top-release-2` | met |
| top router's own report after the ECO | 0 | 0 | `top-route-24` | met |
| top slew | at most 320 ps | 0 pins over; worst 301.8 ps | `top-release-2` | met |
| top port skew | at most 47.15 ps | 26.5 ps at SS, 27.1 ps at the worst corner | `top-release-2` | met |
| top cells | at most 28,000 | size check passes, cells inside the partitions not counted; 9,526 logic and 15,848 placed at the top | `top-release-2` | met |
| top power | estimate | 147.0 mW | `top-release-2` | estimate |
| flat timing, 12 sessions, with slew | at least 0, no pin over | worst setup +34.9 ps (func SS), worst hold +5.1 ps (FF); no slew pin over | `make flat-timing` in the clean run | met |

All figures come from the build of commit 35af187.

### Other results

- RTL is frozen at commit 111a2a8. Coverage is 100% of lines and branches at
  both levels.
- `make bench-depth` shows full rate at `ELASTIC_DEPTH` 3 and 4 and 66% at 2
  (record `elastic_depth`). The design stays at depth 5.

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
