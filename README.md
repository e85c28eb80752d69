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

![Top level after placement](runs/images/dbc_top_place.png)

The picture is the top after placement (run `top-place-d5` in
[runs](runs/README.rst)), with the four partitions as their abstract, the
ingest FIFO and epoch-table macros in the west column, the spine between the
northern and southern partitions and the keep-out in the north-east corner.

## Status

This is the first full pass through layout and sign-off. Figures name their
run in [runs](runs/README.rst) and come from the commit named with them.

- `dbc_die_port` is signed off: `signoff run` gives SIGNOFF PASS with 27 checks
  (run `die-signoff-4`, flow of commit f577c48, recorded in `runs/signoff.csv`,
  excerpt in `runs/signoff/dbc_die_port.txt`).
- `dbc_top` is not signed off and has no routed database, GDS or sign-off
  run. Its global route ends with zero overflow (run `top-groute-6`), but
  detailed routing stops on `DRT-0255` beside the east stack of ingest FIFO
  macros, for a cause not yet found (record `top_route`). At global route it
  misses setup by 27.8 ps on the eastern die outputs and hold by 33.7 ps on
  the die inputs, both at the partition pins.
- RTL is frozen at commit 111a2a8 (the last RTL change, the APB read holding
  register). A later RTL change needs a reason from a report, a review or a
  failing test.
- Coverage is 100% of lines and branches at both levels and runs in CI. The
  bench, coverage and mutants pass at both levels on the frozen RTL.
- The scan shift and four-state simulations pass, with their self-tests, on
  the partition's final netlist and the top's stitched netlist (records
  `scan_shift_sim` and `four_state_sim`). They have not run on a final top
  netlist.
- `make signoff` exists but has not been run from a clean checkout, since the
  top does not yet reach GDS.
- CI (`make ci`) passed in a fresh clone of commit 73bed88 in 9.5 minutes.
- Open items with their figures are in `signoff/pending`.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench | met |
| ingest latency | at most 12 cycles | 8 | bench | met |
| grant latency | at most 7 cycles | 5 | bench | met |
| partition setup, func, SS / TT / FF | at least 0 | +31.8 / +128.1 / +163.3 ps | `die-signoff-4` | met |
| partition hold, func and shift, SS / TT / FF | at least 0 | +36.8 / +23.1 / +10.4 ps | `die-signoff-4` | met |
| partition setup, shift, SS | at least 0 | +7.71 ns | `die-signoff-4` | met |
| partition static drop | at most 0.5% (share of 2%) | 0.304% | `die-signoff-4` | met |
| partition DRC, router violations | 0 | 0, 0 (no antenna rules in the kit) | `die-signoff-4` | met |
| partition utilization | 52% planned | 56.2% (die 12,159 um2, core 11,914 um2) | `die-signoff-4` | see note |
| partition power | estimate | 35.7 mW | `die-signoff-4` | estimate |
| scan chains | at most 500 flip-flops | 48 chains, 55 to 320 | `scan_shift_sim` | met |
| SLVT share | at most 32% | 10.4% partition, 7.3% top (placed) | flow reports | met |
| top setup, func, global route | at least 0 | -26.3 ps (flow SDC -27.8 ps, TNS -233.5 ps) | `top-groute-6` | open |
| top hold, global route | at least 0 | -33.7 ps at die inputs, TNS -745.8 ps | `top-groute-6` | open |
| top global-route overflow | 0 | 0; spine 61% and 45% of its tracks | `top-groute-6` | met |
| top detailed route, DRC, IR drop, sign-off | see limits | not reached | | open |

The partition's utilization is sign-off's figure after the tree, hold
buffers and repair, against the 52% that sized the core. The SRAM views are
typical-only fakes derated by 10%, so every timing and power figure that rests
on them is an estimate.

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
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` at each level (recorded), then the project's own checks: targets, flat timing, the scan shift and four-state simulations and each one's self-test |

`build/` is a link to a folder under `/var/cache` on a development machine and
an ordinary folder in CI. Every stage is redone when the content of its inputs
changes.
