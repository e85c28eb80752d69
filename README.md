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

The picture is the routed top (run `top-route-8`, drawn by `make
image-top-final` from its final database), with the four partitions as their
abstract, the ingest FIFO and epoch-table macros in the west column, the bus
in the spine between the northern and southern partitions, the bus
repeaters in the middle channel and the keep-out in the north-east corner.
The top after placement is `runs/images/dbc_top_place.png`.

## Status

This is the first full pass through layout and sign-off. Figures name their
run in [runs](runs/README.rst) and come from the commit named with them.

- `dbc_die_port` is signed off: `signoff run` gives SIGNOFF PASS with 27
  checks (run `die-signoff-5`, on the partition as the flow of commit 1509be7
  builds it, recorded in `runs/signoff.csv`, excerpt in
  `runs/signoff/dbc_die_port.txt`). The flow of this commit builds the same
  partition: in a rebuild from a clean checkout of commit 6a22b62, whose
  flow this commit keeps, its LEF, Liberty views, netlist, DEF and database
  came out byte-identical (its GDS differs from build to build).
- `dbc_top` is routed, streamed to GDS and run through sign-off, and is not
  signed off: run `top-signoff-4` (on the databases of `top-route-8`;
  configuration of commit 393180e) gives SIGNOFF OPEN: 26 checks pass and 3
  are open on the pending list, none fails (record `top_signoff`, excerpt
  in `runs/signoff/dbc_top.txt`). The flow of this commit builds the same
  top: from a clean checkout of commit 6a22b62 its final netlist and DEF
  came out byte-identical to those that `top-signoff-4` signed (record
  `make_signoff`). Setup, hold and clocks pass in both modes at SS, TT and
  FF; DRC, LVS and the clock-domain crossings pass. Open at the top: the
  static drop (5.42% on VDD and 7.64% on VSS against 1.5%), one slew miss
  (343 ps against 320 at SS on a bus repeater's input), and two items that
  sign-off can't judge through the partition abstraction (port buffers and
  parasitics of the die ports, rows marked 'tool:' in `signoff/pending`);
  the project's check `make check-die-port-pins` stands in for those two and
  passes.
- The static drop: sign-off counts each register file at its view's power
  plus the limits' SRAM estimate (7.0 mW for a 64x64 where the requirements
  estimate 1.2 mW), so the locked limit, as the command applies it,
  misstates the requirements (listed in `signoff/pending`). With the
  requirements' estimates the old grid still reads 2.00%/1.99% in probes,
  over the top's 1.5% share. A denser M8 and M9 mesh, which carries no
  signal, reads 3.57%/3.75% at sign-off (`top-signoff-6`) and 1.14%/1.01%
  with the estimates, but its runs (`top-route-11`, `top-route-12`) missed
  setup by 17 ps and hold by 3 ps at the partitions' die pins and left 5
  slew misses, so the flow keeps the old grid (record `top_power_grid`).
  Earlier, denser grids below M8 (`top-route-9`, `top-route-10`) lost the
  long nets' routes and were stopped.
- `top-route-11` showed a fault in the slew ECO that the old grid does not
  reach: a channel repeater for an output port moved the port off its net,
  and the written netlist drove 38 ports from themselves. Commit 6a22b62
  mends it; `top-signoff-6` passes equivalence and gate simulation with it.
- RTL is frozen at commit 111a2a8 (the last RTL change, the APB read holding
  register). A later RTL change needs a reason from a report, a review or a
  failing test.
- Coverage is 100% of lines and branches at both levels and runs in CI. The
  bench, coverage and mutants pass at both levels on the frozen RTL.
- The scan shift and four-state simulations pass, with their self-tests, on
  both levels' final netlists (records `scan_shift_sim` and
  `four_state_sim`).
- Flat timing of the top with its partitions passes in both modes at both
  corners (func setup +1.7 ps at slow, hold +5.1 ps at fast). It accepts the
  680 abutted die-port nets, which have no wire to annotate, only where `make
  check-die-port-pins` finds them joined by abutment (record `flat_timing`).
- `make check-targets` passes at both levels on the final databases of the
  clean checkout's run (record `make_signoff`).
- `make signoff` from a clean checkout of commit 6a22b62 (this commit's
  flow) ran to the end in 115 minutes: both levels to GDS, the partition
  signed off (SIGNOFF PASS, 27 checks), the top SIGNOFF OPEN with every
  recorded figure equal to `top-signoff-4`'s, and every project check and
  self-test passing (record `make_signoff`).
- CI (`make ci`) passed in a fresh clone of commit c3b71ba, run with an
  empty environment, in 10.0 minutes (9 steps).
- Open items with their figures are in `signoff/pending`.

| target | limit | measured | run | state |
| --- | --- | --- | --- | --- |
| delta rate, workload run | 100% | 100% | bench | met |
| ingest latency | at most 12 cycles | 8 | bench | met |
| grant latency | at most 7 cycles | 5 | bench | met |
| partition setup, func, SS / TT / FF | at least 0 | +31.8 / +128.1 / +163.3 ps | `die-signoff-5` | met |
| partition hold, func and shift, SS / TT / FF | at least 0 | +36.8 / +23.1 / +10.4 ps | `die-signoff-5` | met |
| partition setup, shift, SS | at least 0 | +7.71 ns | `die-signoff-5` | met |
| partition static drop | at most 0.5% (share of 2%) | 0.304% | `die-signoff-5` | met |
| partition DRC, router violations | 0 | 0, 0 (no antenna rules in the kit) | `die-signoff-5` | met |
| partition utilization | 52% planned | 56.2% (die 12,159 um2, core 11,914 um2) | `die-signoff-5` | see note |
| partition power | estimate | 35.7 mW | `die-signoff-5` | estimate |
| scan chains | at most 500 flip-flops | 48 chains, 55 to 320 | `scan_shift_sim` | met |
| SLVT share | at most 32% | 10.4% partition, 6.6% top | flow reports | met |
| top setup, func, SS / TT / FF | at least 0 | internal +58.4 / +186.6 / +259.2 ps; die outputs +0.98 / +115.4 / +183.9 ps | `top-signoff-4` | met |
| top hold, func, SS / TT / FF | at least 0 | +22.8 / +11.4 / +4.3 ps | `top-signoff-4` | met |
| top clocks, port-register skew | at most 47.2 ps | 9.7 ps (SS) | `top-signoff-4` | met |
| top DRC, LVS, router violations | 0 | pass, pass, 0 | `top-signoff-4` | met |
| top slew | at most 320 ps | 343 ps on one pin | `top-signoff-4` | open |
| top static drop | at most 1.5% (share of 2%) | 5.42% VDD, 7.64% VSS | `top-signoff-4` | open |
| top power, with the four partitions | estimate | 202.2 mW | `top-signoff-4` | estimate |
| top die, core, utilization | plan | 76,343 um2, 75,597 um2, 69.3% with macros and partitions | `top-signoff-4` | |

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
| `make signoff` | both levels to GDS from a clean checkout, `signoff run` at each level (recorded), then the project's own checks: targets, the die-port pin check, flat timing, the scan shift and four-state simulations and each one's self-test |
| `make check-die-port-pins` | the top's die ports against the partition pins and their port buffers, standing in for two sign-off items (see `signoff/pending`) |

`build/` is a link to a folder under `/var/cache` on a development machine and
an ordinary folder in CI. Every stage is redone when the content of its inputs
changes.
