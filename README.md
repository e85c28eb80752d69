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

## State at commit 98da838 and after

- `dbc_die_port` is routed to GDS (0 router violations) and was run through `signoff run`: 25 checks pass. Still open: hold -2.98 ps on two scan endpoints at the fast corner, VSS drop 0.574% against its 0.5% share, and the missing `runs/signoff.csv` row. Not signed off.
- `dbc_top` has not passed its clock tree, so it has no routed database, GDS or sign-off run. The causes and the fixes written for them are listed in `signoff/pending`.
- Coverage is 100% of lines and branches at both levels (runs/coverage.rst) and runs in CI.
- RTL is not frozen: the bench run `apb_read_reset` shows an APB read that ends without `apb_pslverr` when a core reset falls during the acknowledge's crossing.

## Status

This is the trial netlist: the specification, the protocol models, the full
RTL and testbench, the constraints, and both levels synthesized and placed on
the designed floorplan. Nothing is signed off yet. Clock trees, scan stitching,
routing, GDS and the full `signoff run` come next.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench, commit below | met |
| ingest latency | at most 12 cycles | 8 | bench | met |
| grant latency | at most 7 cycles | 5 | bench | met |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 27 / 19 | mutants, top | met |
| partition setup slack, placed, `func`, slow | at least -0.047 ns | +0.073 ns, TNS 0 | `die-place-d5` | met |
| top setup slack, placed, `func`, slow | at least -0.047 ns | +0.190 ns, TNS 0 | `top-place-d5` | met |
| top setup slack, global route, `func`, slow | at least -0.047 ns | -0.734 ns, eastern spine bus wires | `top-groute-d5` | open |
| partition utilization | 52% | 51.9% at the floorplan, 53% placed | `die-place-d5` | met |
| top channels | at most 10 um | 10.0 / 9.96 / 9.98 um | `top-place-d5` | met |
| SLVT share | at most 32% | 13.4% partition, 9.6% top | placement runs | met |
| top spine overflow (R11) | 0 | 0 (59% and 35% of the tracks) | `top-groute-d5` | met |
| top global-route overflow | 0 | 277, at the north die edge | `top-groute-d5` | open |
| scan chains at most 500 flip-flops | 500 | not stitched yet | | open |
| static IR drop, DRC, LVS, routed timing | see limits | not run yet | | open |

Figures from the flow come from the runs named, all with `ELASTIC_DEPTH` = 5.
The flow figures come from the flow as committed with the run table
(`runs/table.rst`), and the bench and mutant figures from the same RTL and
testbench. The SRAM views
are typical-only fakes derated by 10%, so every timing and power figure that
rests on them is an estimate.

What is closed: the protocol models pass; the bench passes at both levels on
the RTL and on the netlist that the mutation check reads; mutants meet both
bars; early sign-off of the constraints passes at both levels; both levels meet
placed timing in `func`. What is open is listed in `signoff/pending` and in the
run records, with the three mutants that no port-level test can reach.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the die link and the partition's send pipeline |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | synthesis, floorplan, power grid, scan swap, placement and checks |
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

`build/` is a link to a folder under `/var/cache` on a development machine and
an ordinary folder in CI. Every stage is redone when the content of its inputs
changes.
