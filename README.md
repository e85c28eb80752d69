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

The picture is the routed top of run `top-route-26` (commit 28d0ca8's
flow, drawn by `make image-top-final`). `runs/images/dbc_top_island.png`
shows the western repeater island and the spine around it on the same run
(`make image-top-island`).

## Release 1.0 and the layout after it

Release 1.0 is commit 35af187, tagged `v1.0` (records
`runs/make_signoff.rst`, `runs/release.rst`, `runs/handoff.rst`). After it
the dispatch gate, the port readies' reset, the SRAM views' check margin,
the top's balance stage and a new routing stage changed, and both levels
were laid out and signed off again (record `runs/gate_repair.rst`). No
release has been made from the new layout. Chip integration's notes are in
`doc/integration.rst`.

## Status

Figures below come from the build folder of this machine, which began
empty in this layout's session: the partition was built with the
constraints of commit f15d033 (its RTL is release 1.0's), the top with the
RTL of commit e4cbea7 and the flow of commit 28d0ca8 (`top-route-26`), and
`make signoff` of commit 03f1f33
signed both off (`die-signoff-14`, `top-signoff-21`, recorded in
`runs/signoff.csv`). Every stage was redone when the content of its inputs
changed, but `make signoff` has not been run from a clean checkout of the
final commit.

- `dbc_die_port`: SIGNOFF PASS, 28 checks.
- `dbc_top`: SIGNOFF PASS, 29 checks. The router's own report after the
  ECO holds no violation, and the new trunk spacing stage found no net to
  route again.
- Project checks in that `make signoff`: `check-targets`, `check-die-port-pins`, `flat-timing` (12 sessions: func and shift at SS, TT and FF, flat and partition alone), `four-state-sim`, `scan-shift-sim` and `check-drop-sum` pass, and so do their self-tests but one case (Open). The run took 3,423 s and ended `FAIL: flat-timing-selftest`.
- Hand-off: `make handoff` on that build (`handoff-5`): PASS, 26 files (per level GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at three corners, func and shift SDC and the SDC they source); the partition's Liberty and LEF are those the top was built on (record `runs/handoff.rst`).
- Release bars: `signoff run --release` on the same build passed at both
  levels (`die-release-3`, 29 checks; `top-release-3`, 30 checks, its 18
  recorded figures equal to `runs/signoff.csv`). No tag was made, since the
  build is not that of one clean checkout.
- CI: `.ci/run` in a fresh clone with an empty environment passed, 9 of
  9 steps, on commit 03f1f33 in 848 s and on commit 4dc20a5 (this
  layout's records, `signoff/pending`'s row and the documents' last
  wording) in 795 s. The commit after it records that run only.

### Open

- `make flat-timing-selftest` fails one case of seven: "no abutted die
  ports listed" was a bad input on the abutted floorplan and is none on the
  revised one, where every die port has its own buffer and wire. It stays
  in as a listed miss, with a row in `signoff/pending` (added after
  `top-signoff-21`; a row of the project's own, which the sign-off command
  does not judge), so `make signoff` ends with `FAIL:
  flat-timing-selftest` although every sign-off and check passes. The other
  six cases fail the check as they should.
- Mutants: at this draw, four survive the top-level bench at the top
  (3, 16, 28 and 100: replay and send decoder correction bits in partition
  1, epoch table correction bit 21, and the read-capture flag's reset),
  which no top pin reaches; at the partition the design's own bench
  catches 90% and 95% in control logic, and the partition's bench the rest.
  Reasons in `runs/README.rst`.
- The `gate` run's case that disables each die uses last versions below
  2048, so it cannot catch bits 11 to 15 of a die's last stamped version
  stuck at 0.
- The top's setup at SS is +1.5 ps, on the path from the core reset's
  distribution register for partition 3 to that partition's `rst_n` pin.
  The hold at FF is +5.4 ps, into a register file's data input, at the
  flow's margin of 5 ps.
- Every figure that rests on the SRAM views (timing to or from a macro
  pin, power, drop) is an estimate: the views are typical-only abstract
  models. Their delays are derated by 10%, and their own setup and hold
  checks take 10% more.

### Targets

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench in `top-signoff-21` | met |
| ingest latency | at most 12 cycles | 8 | bench in `top-signoff-21` | met |
| grant latency | at most 7 cycles | 5 | bench in `top-signoff-21` | met |
| partition setup, func, SS / TT / FF | at least 0 | +31.3 / +133.7 / +164.0 ps, each at a die output | `die-signoff-14` | met |
| partition hold, SS / TT / FF | at least 0 | +44.0 / +28.5 ps; +11.7 ps at FF into a replay macro's data input (estimate) | `die-signoff-14` | met |
| partition setup, shift, SS | at least 0 | +7.71 ns | `die-signoff-14` | met |
| partition static drop | at most 0.5% | 0.304% / 0.304% (estimate) | `die-signoff-14` | met |
| partition DRC, router violations | 0 | 0, 0 (no antenna rules in the kit) | `die-signoff-14` | met |
| partition outline | at most 12,200 um2 | 12,159 um2 | `die-signoff-14` | met |
| partition cells | at most 20,000 | 9,629 (size check), 14,573 placed | `die-signoff-14` | met |
| partition power | estimate | 23.7 mW | `die-signoff-14` | estimate |
| top outline | at most 79,200 um2 | 79,163 um2 (402.832 x 196.516 um) | `top-signoff-21` | met |
| top static drop | at most 1.5% | 1.131% / 1.279% (estimate) | `top-signoff-21` | met |
| drop of both levels added | at most 2% | 1.435% / 1.583% (estimate) | `make check-drop-sum` on that build | met |
| top setup, func, SS / TT / FF | at least 0 | +1.5 ps (SS, reset distribution to partition 3); +173.2 / +237.0 ps (TT, FF, at a die output) | `top-signoff-21` | met |
| top hold, SS / TT / FF | at least 0 | +25.7 / +12.7 ps; +5.4 ps at FF into a register file's data input (estimate) | `top-signoff-21` | met |
| top setup, shift, SS | at least 0 | +1,402.9 ps | `top-signoff-21` | met |
| top TNS | 0 | 0 | `top-signoff-21` | met |
| top DRC, LVS, sign-off routing | pass | pass, pass, pass | `top-signoff-21` | met |
| top router's own report after the ECO | 0 | 0 | `top-route-26` | met |
| top slew | at most 320 ps | 0 pins over; worst 310.2 ps | `top-signoff-21` | met |
| top port skew | at most 47.15 ps | 23.6 ps at SS, the worst corner | `top-signoff-21` | met |
| top cells | at most 28,000 | size check passes, cells inside the partitions not counted; 10,174 logic and 16,674 placed at the top | `top-signoff-21` | met |
| top power | estimate | 147.5 mW | `top-signoff-21` | estimate |
| flat timing, 12 sessions, with slew | at least 0, no pin over | worst setup +32.6 ps (func SS), worst hold +5.4 ps (FF, into a register file, estimate); no slew pin over | `make flat-timing` on that build | met |

### Other results

- RTL is frozen at commit e4cbea7. Coverage is 100% of lines and branches at
  both levels, with no exclusion left.
- `make bench-depth` shows full rate at `ELASTIC_DEPTH` 3 and 4 and 66% at 2
  (record `elastic_depth`), and `make bench-gate-depth` passes the three
  gate cases at depth 2. The design stays at depth 5.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the die link and the partition's send pipeline |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis, floorplan, power grid, scan, placement, clock tree, balance, routing, ECO, trunk spacing, fill and GDS stages, and the project's checks |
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
| `make bench-gate-depth` | the three dispatch-gate cases at elastic-buffer depth 2 |
| `make handoff` | the hand-off views of both levels under `build/handoff` |

`build/` is a link to a folder under `/var/cache` on a development machine and
an ordinary folder in CI. Every stage is redone when the content of its inputs
changes.
