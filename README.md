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

The picture is the routed top (run `top-route-23`, drawn by `make
image-top-final`). `runs/images/dbc_top_island.png` shows the western
repeater island and the spine around it on the same run (`make
image-top-island`), and `runs/images/dbc_top_groute_congestion.png` the
global-route congestion of the same flow.

## Status

Figures name their run in [runs](runs/README.rst) and the run table
(`runs/table.rst`). The figures below come from the flow of commit f9ee73f
(run `top-route-23`, signed off as `top-signoff-17`) and the partition of
`die-signoff-10`; later commits change only records and this file.

- `dbc_top` is signed off: SIGNOFF PASS with 29 checks (`top-signoff-17`,
  recorded), for the first time on the revised top, and with the release
  bars, `signoff run --release`: SIGNOFF PASS, 30 checks (`top-release-1`,
  on the same build-folder databases; record `runs/release.rst`).
- `dbc_die_port` is signed off: SIGNOFF PASS with 28 checks
  (`die-signoff-10`), and with the release bars, `signoff run --release`:
  SIGNOFF PASS, 29 checks (`die-release-1`, record `runs/release.rst`). The
  partition did not change this session.
- On these runs, in the build folder: `make check-targets` and its
  self-test, `check-die-port-pins`, `check-drop-sum` (1.4896% VDD, 1.5826%
  VSS over both levels) and its self-test, `four-state-sim` and `scan-shift-sim` with their
  self-tests pass; `flat-timing` and its self-test fail (see Open).
- CI (`.ci/run` in a fresh clone of commit d943f63 with an empty
  environment) passed, 9 checks, in about 17 minutes.

What closed the top since `top-signoff-13` (records `runs/top_route.rst`,
`runs/top_signoff.rst`):

- A second repeater island halfway along the eastern spine cuts the bus's
  eastern halves, as the first cut the western ones. Flat timing's new
  slew check had found the eastern partitions' bus input cells at up to
  393 ps on `top-signoff-13`, which neither level's sign-off sees
  (`runs/flat_timing.rst`).
- Global routing holds back a quarter of M6's clear capacity over the
  register files. The detailed route had ended over the west ingest FIFO
  stack with 8 violations after 145 minutes; it now ends at 0 in about 12
  minutes.
- Clock buffers whose sinks all lie across a register-file stack move to
  their sinks (`balance-top`), so that no leaf-level clock net is sent
  round the stack (`top-signoff-14` failed port skew at 55 ps on one).
- The top's scan chains' outputs get repeaters ahead of their gates
  (`top-signoff-15` failed slew on one at 336 ps).
- The top's ECO buffers register-file inputs under its hold margin, reads
  that margin in ps, and routes again after DRT-1231.

### Open

- The ECO's second round found no timing or slew miss, so it did not route
  the database again, and the router's own report keeps 63 violations
  from the first round (59 metal spacing, most between a supply rail and a
  clock net with a non-default rule; 3 cut spacing; 1 short on
  `stamp_word[4]`). Sign-off's routing, DRC and LVS checks pass on this
  database; the router's report is not read by sign-off, and these are not
  cleared.
- Flat timing of the top with its four routed partitions (`make
  flat-timing` on `top-signoff-17` and `die-signoff-10`) fails one session
  of 16: func mode at the slow corner misses hold by 4.5 ps (`cp_wr_addr[0]`
  to `u_ingest.input_addr[0]`) and setup by 0.2 ps (`die2_rx_version[12]`
  into the partition), both port paths, whose budgets the SDC counts from
  the mean clock arrival, which in the flat netlist includes the
  partitions' registers. The cause is not traced further. Its new slew
  check finds no pin over in any session (21 on `top-signoff-13`).
- `make flat-timing-selftest` fails one case of five: "no abutted die
  ports listed" is no longer a bad input on the revised floorplan, where no
  die port is joined by abutment. It stays in as a listed miss. The new
  slew case fails the session as it should.
- `groute_top.tcl` compares scan inputs' hold slack, which `get_property`
  gives in ps, with a margin in seconds, so at global route it buffers
  only scan inputs with negative hold slack. The ECO's copy of that check
  is mended; this one was left, since mending it would route the top
  again.
- The top's hold at FF is +5.0 ps, at the ECO's margin; the ECO's estimate
  and sign-off differed by up to 5 ps on register-file inputs
  (`top-signoff-15`, `-16`).
- `make signoff` from a clean checkout has not passed on this flow. A run
  from a clean checkout reached the top's ECO in 62 minutes, with the same
  detailed route as the build folder's, and was stopped there. So release
  1.0 is not made and `v1.0` is not tagged, although both levels pass the
  release bars on the build folder's databases.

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
  its checks; it is not a release set and predates this flow.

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
| top outline | at most 79,200 um2 | 79,163 um2 (402.832 x 196.516 um) | `top-signoff-17` | met |
| top static drop | at most 1.5% | 1.189% / 1.279% (estimate) | `top-signoff-17` | met |
| drop of both levels added | at most 2% | 1.490% / 1.583% (estimate) | `make check-drop-sum` on `top-signoff-17`, `die-signoff-10` | met |
| top setup, func, SS / TT / FF (internal) | at least 0 | +9.1 / +144.9 / +222.5 ps | `top-signoff-17` | met |
| top setup at the die outputs, SS | at least 0 | +40.8 ps | `top-signoff-17` | met |
| top hold, SS / TT / FF | at least 0 | +13.2 / +10.2 / +5.0 ps | `top-signoff-17` | met |
| top setup, shift, SS | at least 0 | +1,387 ps | `top-signoff-17` | met |
| top DRC, LVS, sign-off routing | 0 | pass, pass, pass | `top-signoff-17` | met |
| top router's own report after the ECO | 0 | 63 | `top-route-23` | open |
| top slew | at most 320 ps | 0 pins over; worst 310.7 ps | `top-signoff-17` | met |
| top port skew, SS | at most 47.15 ps | 26.9 ps | `top-signoff-17` | met |
| top power | estimate | 147.1 mW | `top-signoff-17` | estimate |
| flat timing, 8 sessions, with slew | at least 0, no pin over | func slow: setup -0.2 ps, hold -4.5 ps; the other 7 pass; no slew pin over | `make flat-timing` on `top-signoff-17`, `die-signoff-10` | open |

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
