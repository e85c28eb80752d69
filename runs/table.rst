Run table
=========

One row per run that decided something, in the order run. WNS and TNS are
setup at the slow corner with 5% OCV, 10% more on the typical-only SRAM
views and 30 ps of uncertainty, with ideal clocks: ``func`` holds
``scan_en`` and ``test_mode`` at 0 as that mode's SDC does, ``flow`` is the
flow's SDC, which leaves them free. Hold is the fast corner before any clock
tree, for reference only, and after the tree in the notes. Overflow is
FastRoute's total; a route marked "3 it." was a diagnosis with three
congestion iterations. From ``die-signoff-1`` on, a partition's WNS and hold
are sign-off's own figures. Area is ``report_design_area``
with the macros and, at the top, the partitions' outlines.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 12 8 12 8 10 26

   * - run
     - level
     - stage reached
     - WNS func (ns)
     - WNS flow (ns)
     - TNS flow (ns)
     - overflow
     - DRC
     - area (um2)
     - record and note
   * - die-synth-fail
     - partition
     - synthesis, failed
     - 
     - 
     - 
     - 
     - not run
     - 
     - partition synthesis; slang unroll limit
   * - die-synth-d4
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - not run
     - 5,812
     - partition synthesis; 10,486 cells at depth 4
   * - die-synth-d5
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - not run
     - 5,922
     - partition synthesis; 10,842 cells at depth 5
   * - die-grid-fail
     - partition
     - power grid, failed
     - 
     - 
     - 
     - 
     - not run
     - 
     - partition floorplan; tie cells and bottom rail unconnected
   * - die-place-d4
     - partition
     - placement
     - 
     - +0.060
     - 0
     - 
     - not run
     - 6,175
     - partition placement; hold -0.004
   * - die-place-d5
     - partition
     - placement
     - +0.073
     - +0.073
     - 0
     - 
     - not run
     - 6,267
     - partition placement; hold -0.006, SLVT 13.4%
   * - top-synth-fail
     - top
     - synthesis, failed
     - 
     - 
     - 
     - 
     - not run
     - 
     - top floorplan; unknown module fakeram_256x64
   * - top-synth
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - not run
     - 27,025
     - top floorplan; 10,095 cells
   * - top-groute-1
     - top
     - global route, stopped
     - 
     - +0.004
     - 0
     - 154,225 (3 it.)
     - not run
     - 50,859
     - top global route; port buffers across the partitions
   * - top-groute-ports
     - top
     - global route, 3 it.
     - +0.007
     - -0.003
     - -0.028
     - 37,967 (3 it.)
     - not run
     - 50,752
     - top global route; top logic in the channels
   * - top-place-fence
     - top
     - placement, failed
     - 
     - -0.060
     - -4.330
     - 
     - not run
     - 51,566
     - top global route; fence diverged, 1,460 cells not legal
   * - top-groute-soft
     - top
     - global route, stopped
     - +0.134
     - -0.200
     - -160.5
     - 6,411 (3 it.)
     - not run
     - 50,785
     - top global route; spine 88% full
   * - top-place-overlap
     - top
     - placement, failed
     - 
     - 
     - 
     - 
     - not run
     - 
     - top global route; resized route-plan buffers overlap
   * - top-groute-plan
     - top
     - global route
     - +0.177
     - -0.236
     - -1.426
     - 283
     - not run
     - 52,053
     - top global route; spine 60%, no spine overflow
   * - top-groute-crossing
     - top
     - global route
     - +0.143
     - -0.239
     - -1.291
     - 283
     - not run
     - 52,050
     - top global route; spine 59%, func -0.756 at the route
   * - top-groute-mouth
     - top
     - global route, stopped
     - +0.166
     - -0.257
     - -125.9
     - 45,823 (3 it.)
     - not run
     - 52,374
     - top global route; spine 91%, withdrawn
   * - top-groute-final
     - top
     - global route
     - +0.190
     - -0.232
     - -1.308
     - 277
     - not run
     - 52,049
     - top global route; spine 68%, func -0.734 at the route, hold -0.015
   * - die-route-1
     - partition
     - GDS, sign-off
     - +0.020
     - 
     - 
     - 0
     - 0
     - 12,159 die
     - die_port_clock_tree; sign-off FAIL on hold -0.003 (FF), VSS drop 0.574%, record
   * - top-cts-1
     - top
     - clock tree
     - +0.027
     - 
     - 
     - 
     - not run
     - 
     - top_route; hold -0.064 at the die inputs, 829 hold buffers
   * - top-groute-2
     - top
     - global route, crashed
     - 
     - 
     - 
     - 
     - not run
     - 
     - top_route; 48 min of repair on test_mode paths, then signal 11 in pin access
   * - die-signoff-1
     - partition
     - GDS, sign-off
     - +0.005
     - +0.005
     - 0
     - 0
     - 0
     - 12,159 die
     - die_port_signoff; M5 pitch 2.7 um, hold margin 20 ps; FAIL electrical (slew, scan_out buffers)
   * - die-signoff-3
     - partition
     - GDS, sign-off
     - +0.034
     - +0.034
     - 0
     - 0
     - 0
     - 12,159 die, 56.2%
     - die_port_signoff; SIGNOFF PASS, hold +0.011 (FF), drop 0.304%
   * - top-cts-2
     - top
     - clock tree
     - -0.047
     - -0.048
     - 
     - 
     - not run
     - 
     - top_route; hold -0.029 at die inputs, die outputs -0.048
   * - top-groute-3
     - top
     - global route, stopped
     - -0.443
     - -0.443
     - -87.5
     - 
     - not run
     - 
     - top_route; 4-pin bus nets of 684 um, stopped in repair
   * - top-cts-3
     - top
     - clock tree
     - +0.015
     - +0.016
     - 0
     - 
     - not run
     - 
     - top_route; bus repeaters in the middle channel, hold +0.002
   * - top-groute-4
     - top
     - global route, stopped
     - 
     - 
     - 
     - 
     - not run
     - 
     - top_route; router saw no clock nets, stopped at extra iteration 49
   * - die-signoff-4
     - partition
     - GDS, sign-off
     - +0.032
     - +0.032
     - 0
     - 0
     - 0
     - 12,159 die, 56.2%
     - die_port_signoff; clock nets seen by the router again; SIGNOFF PASS, hold +0.010 (FF)
   * - top-groute-5
     - top
     - global route, failed
     - -0.520 (before repair)
     - -0.520
     - -40.5
     - 0
     - not run
     - 
     - top_route; reserve 0.25, bus round the partitions, DPL-0036 on repair buffers in the spine
   * - top-groute-6
     - top
     - global route
     - -0.026
     - -0.028
     - -0.234
     - 0
     - not run
     - 52,354
     - top_route; reserve 0.10 above M2, hold -0.034 at die inputs; detailed route stopped on DRT-0255
   * - top-groute-7
     - top
     - global route
     - 
     - -0.020
     - -0.102
     - 0
     - 
     - 52,354
     - top_route; east FIFO stack moved, hold -0.026 at die inputs, spine 52% and 44%
   * - top-groute-8
     - top
     - global route
     - +0.014
     - +0.014
     - 0
     - 0
     - 
     - 52,342
     - top_route; FIFO rows on the M4 grid, partition clock trunk; hold +0.005, spine 53% and 44%
   * - top-route-8
     - top
     - detailed route, ECO, GDS
     - 
     - +0.001
     - 0
     - 0
     - router 0
     - 52,350
     - top_route; flow extraction, one ECO round: hold +0.004, 8 slew misses; two rounds: setup +0.001, hold +0.004, 1 slew miss
   * - top-signoff-1
     - top
     - sign-off, FAIL
     - +0.058
     - 
     - 0
     - 
     - pass
     - die 76,343
     - top_signoff; one ECO round; die output setup +0.0013, hold +0.004; failed structure, crossings, ir, parasitics, electrical, levels
   * - die-signoff-5
     - partition
     - sign-off, PASS
     - +0.032
     - 
     - 0
     - 
     - pass
     - die 12,159
     - die_port_signoff, top_signoff; the partition as flow 1509be7 builds it; figures of die-signoff-4
   * - top-signoff-2
     - top
     - sign-off, FAIL
     - +0.058
     - 
     - 0
     - 
     - pass
     - die 76,343
     - top_signoff; two ECO rounds; levels read before the partition's run ended; 1 slew miss, drop 5.40% / 7.49%
   * - top-signoff-3
     - top
     - sign-off, OPEN
     - +0.058
     - 
     - 0
     - 
     - pass
     - die 76,343
     - top_signoff; the same run again: levels passes, 25 pass, open crossings, ir, parasitics, electrical; power 202.2 mW with the partitions
   * - top-route-9
     - top
     - ECO, stopped
     - 
     - +0.0007 (global route)
     - 
     - 0
     - not run
     - die 76,343
     - top_power_grid; grid A (M5 2.7, M7 5.4 um over the core, register files' own grid, M8 and M9 2.0 um at 8.64); 144 pins over 320 ps after detailed route; ECO stopped on a port net across the channel, then on a kept net
   * - top-route-10
     - top
     - ECO, stopped
     - 
     - -0.0069 (global route); -0.0821 after the first ECO round
     - 
     - 0
     - not run
     - die 76,343
     - top_power_grid; grid B (old M5 and M7 over the core); 139 pins over 320 ps after detailed route; second ECO round at 10,544 routing violations, stopped; flow back to the old grid
   * - top-signoff-4
     - top
     - sign-off, OPEN
     - +0.058
     - 
     - 0
     - 
     - pass
     - die 76,343
     - top_signoff; top-route-8's databases, shift-mode reset entry on rst_n alone: 26 pass, crossings passes, open ir, parasitics, electrical; figures of top-signoff-3
   * - top-route-11
     - top
     - GDS
     - +0.0043 (final extraction)
     - -0.0136 (after detailed route)
     - 
     - 0
     - pass
     - die 76,343
     - top_power_grid; M8 and M9 at 2.0 um on 8.64 um, old grid below, ECO limit 300 ps (commit 3e5225c); 47 pins over 320 ps after detailed route; 28 nets left by the ECO
   * - top-signoff-5
     - top
     - sign-off, FAIL
     - +0.0041
     - 
     - 0
     - 
     - pass
     - die 76,343
     - top_power_grid; top-route-11 in a clean checkout of 3e5225c: gate simulation, equivalence, structure and power fail (38 output ports driven from themselves by the ECO), 8 slew misses up to 397 ps; drop not read
   * - top-route-12
     - top
     - GDS
     - -0.0169 (final extraction)
     - -0.0136 (after detailed route)
     - 
     - 0
     - 
     - die 76,343
     - top_power_grid; top-route-11 again with the mended ECO of 6a22b62 (a port keeps its net); second ECO round left 31 nets; hold -3.0 ps
   * - top-signoff-6
     - top
     - sign-off, FAIL (stopped in DRC)
     - -0.0172 (die outputs)
     - 
     - 
     - 
     - not run
     - die 76,343
     - top_power_grid; equivalence, gate simulation and power pass; drop 3.57% / 3.75%; hold -2.9 ps at FF; 5 slew misses up to 363 ps
   * - die-signoff-6
     - partition
     - sign-off, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - make_signoff; clean checkout of 6a22b62, partition byte-identical to die-signoff-5's: 27 checks pass
   * - top-signoff-7
     - top
     - sign-off, OPEN
     - +0.058
     - 
     - 0
     - 
     - pass
     - die 76,343
     - make_signoff; clean checkout of 6a22b62, netlist and DEF byte-identical to top-route-8's: 26 pass, open ir, parasitics, electrical; figures equal top-signoff-4's; every project check passes
   * - die-signoff-7
     - partition
     - sign-off, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - die_port_signoff; the same databases as die-signoff-6 on the revised limits (no SRAM power added to the views' own, cells at most 20,000, outline goal 12,200 um2): 28 checks pass, power 23.7 mW, drop 0.301% / 0.304%
   * - top-ir-0
     - top
     - sign-off, ir only
     - 
     - 
     - 
     - 
     - 
     - die 76,343
     - top_power_grid; top-route-8's databases on the current limits (no SRAM power added to the views' own): drop 4.90% / 6.76%
   * - top-route-13
     - top
     - global route, then detailed route
     - 
     - +0.0016
     - 0
     - 0
     - 
     - die 79,163
     - top_route; revised floorplan and grid (north channel, die port buffers, bus drivers, long-net repeaters, trunk at triple width, 40 ps clock advance); spine 80% / 44%; hold +5.0 ps at global route; detailed route 12 violations on the trunk, 0 after trunk-top; after detailed route +17.0 ps setup, -4.8 ps hold, 24 slew misses before the ECO
   * - top-signoff-8
     - top
     - sign-off, FAIL
     - +0.0169
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; top-route-13's databases: 27 checks pass; ir failed only on its stale pending row (drop 1.26% / 1.28%); parasitics and port buffers pass; output setup +43.9 ps, hold +5.05 ps (FF); open slew: place3336/A 379 ps, bus_repeater390/A 320.5 ps
   * - die-signoff-8
     - partition
     - sign-off, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - die_port_signoff; the partition rebuilt on a new machine from commit 3cf8760, byte-identical to die-signoff-7's; with the partition bench ([[extra_bench]]) in the configuration: 28 checks pass, every recorded figure unchanged
   * - top-route-14
     - top
     - GDS
     - 
     - -0.0201
     - -0.0201
     - 0
     - 
     - die 79,163
     - top_route; rebuilt on a new machine; test_mode's repeated trunk, scan_en's repeaters in order; 69 slew misses and -20.1 ps (the reset into u_die_port3) at global route; a hold on the bus nets tried at global route and withdrawn (78 misses, -10.5 ps); detailed route 137 min, 14 violations, 0 after trunk-top
   * - top-signoff-9
     - top
     - sign-off, FAIL
     - +0.0211
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; ECO mending slew to 310 ps (98 misses, 151 nets routed again): routing failed (39 spacing faults against the trunk), slew 3 pins (350 ps worst), levels failed (partition GDS rewritten); margin withdrawn
   * - die-signoff-9
     - partition
     - sign-off, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - die_port_signoff; the rewritten partition GDS judged again: 28 checks pass, figures as die-signoff-8
   * - top-signoff-10
     - top
     - sign-off, FAIL
     - +0.0211
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; ECO at Liberty's limit (22 misses, then 6): slew 1 pin (bus_repeater372/A 321.1 ps), routing 15 spacing faults against the trunk; output setup +38.9 ps, hold +5.1 ps (FF), drop 1.256% / 1.306%; flat timing func slow -29.3 ps on scan_in[6]
   * - top-route-15
     - top
     - global route (detailed route stopped)
     - 
     - -0.0151
     - -0.0351
     - 0
     - 
     - die 79,163
     - top_route; flow of d8c67d2 in a scratch folder: trunk rule on M4, M6, M7 at 0.072 um spacing, scan-input trunks, bus drivers' nets held; 80 slew misses at global route (79 bus repeater inputs, up to 378 ps); detailed route stopped at 143 violations (M6, west column)
   * - die-release-1
     - partition
     - sign-off --release, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - release; the clean checkout's partition (d8c67d2), views byte-identical to die-signoff-9's: 29 checks pass, record check passes
   * - top-route-16
     - top
     - ECO (stopped)
     - 
     - -0.0151
     - -0.0351
     - 0
     - 2
     - die 79,163
     - top_route, make_signoff; clean checkout of d8c67d2: detailed route 169 min, 2 M6 shorts, none on the trunk; ECO extraction -5.6 ps, 31 slew misses, 28 on held bus nets up to 399.7 ps that the ECO cannot mend; stopped; the bus hold withdrawn in 1160825
   * - top-route-17
     - top
     - global route
     - 
     - -0.0131
     - -0.0131
     - 0
     - 
     - die 79,163
     - top_route; flow of 1160825 (trunk rule, scan-input trunks, bus nets as placement leaves them) in the build folder; partition byte-identical to die-signoff-9's; 78 slew misses at global route (75 bus repeater inputs, up to 374 ps); not routed further
   * - top-route-18
     - top
     - ECO (stopped)
     - 
     - +0.0210
     - 0
     - 0
     - 7
     - die 79,163
     - top_route; flow of 1160825 continued from top-route-17: detailed route 4 h 18 min, 7 M6 violations over the west column, none on the trunk; ECO extraction +21.0 ps setup, -2.1 ps hold, 24 slew misses; stopped in the ECO's first round for lack of session time
   * - top-route-18b
     - top
     - GDS
     - 
     - +0.0210
     - 0
     - 0
     - 0
     - die 79,163
     - top_route; top-route-18's detailed route taken through the ECO (24 misses: 23 swaps to BUFx12f, 1 repeater, 28 hold buffers, 104 nets routed again; then 6 misses, 2 left unmended, 10 nets routed again) and the final stage; router 0
   * - top-signoff-11
     - top
     - sign-off, FAIL
     - +0.0210
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; slew 3 pins at SS (bus_repeater318/A 351.5 ps), routing 20 M4 spacing faults against the trunk on halves that the ECO routed again, levels (partition GDS rewritten before die-signoff-10); hold +5.1 ps (FF); flat timing passes (func slow +6.4 ps)
   * - die-signoff-10
     - partition
     - sign-off, PASS
     - +0.0318
     - 
     - 0
     - 
     - pass
     - die 12,159
     - die_port_signoff; the partition rebuilt in top-route-17 (GDS rewritten) judged again: 28 checks pass, figures as die-signoff-9
   * - top-route-19
     - top
     - GDS
     - 
     - +0.0101
     - 0
     - 0
     - 0
     - die 79,163
     - top_route; stage spine-top (commit 6ca9599): 362 western halves on BUFx16f drivers, held; global route -15.6 ps on the reset into u_die_port3, overflow 0; detailed route 3 h 5 min, 0 violations; ECO extraction 28 slew misses (27 held halves, unmended), 58 + 2 nets routed again; stage withdrawn after it
   * - top-signoff-12
     - top
     - sign-off, FAIL
     - +0.0101
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; top-route-19, not recorded: slew 27 pins at SS (bus_repeater371/A 385.6 ps), drop VSS 1.538% at part_clk_root, routing 2 M4 spacing faults against the trunk (spine_delta[46]), record (power against the 52.1 mW that top-signoff-11 wrote)
   * - top-signoff-13
     - top
     - sign-off, FAIL
     - +0.0210
     - 
     - 0
     - 
     - pass
     - die 79,163
     - top_signoff; top-route-18b again (build folder restored to the flow at HEAD), recorded: 27 checks pass; slew 3 pins (bus_repeater318/A 351.5 ps) and 20 M4 spacing faults against the trunk, as top-signoff-11; levels pass; power 146.94 mW
   * - top-route-20
     - top
     - ECO, second round
     - 
     - +0.0137
     - 0
     - 0
     - 51
     - die 79,163
     - top_route; repeater island (commit cce266d and later): global route +6.4 ps, hold +5.0 ps after one scan-input hold buffer, 1 slew miss at the estimate; detailed route 145 min on 14 threads, 8 M6 violations over the west FIFO stack; ECO first round (hold -1.8 ps, 2 slew misses, none on the bus; 36 cells, 76 nets routed again) ended its detailed route at 51 violations after 108 min; second round (setup +13.7 ps, hold +4.8 ps, 0 slew misses) stopped in its detailed route at 113 violations; slowest bus repeater input 267.6 ps on the flow's extraction; not signed off
   * - top-route-21
     - top
     - sign-off
     - +0.0067
     - +0.0068
     - 0
     - 0
     - 0
     - die 79,163
     - top_route; M6 reserve over the register files (commit 0acb1b3): global route +3.7 ps, hold +5.0 ps, no slew miss at the estimate; detailed route 0 violations in 820 s; ECO rounds 0 violations each (9 and 1 cells); top_signoff: top-signoff-14 FAIL on clocks (port skew, one register 55.0 ps from the mean at SS against 47.15); slew and routing pass
   * - top-route-22
     - top
     - sign-off
     - +0.0137
     - +0.0133
     - 0
     - 0
     - 0
     - die 79,163
     - top_route; eastern island, quarter M6 reserve, clock buffers moved to their sinks (commit 04685e7): global route -0.1 ps, hold +5.0 ps, one clock net over 10 um outside its box (the root, 12.7 um); detailed route 0 in 733 s; ECO 0 and 0; top_signoff: top-signoff-15 FAIL on slew alone (wire4159/A 336 ps, a top scan chain's output); clocks pass (port skew 13.8 ps); hold +0.4 ps at FF
   * - top-route-23
     - top
     - sign-off
     - +0.0091
     - +0.0089
     - 0
     - 0
     - 63
     - die 79,163
     - top_route; top chains' outputs repeated, ECO retries after DRT-1231 and buffers register-file inputs under the hold margin (commit f9ee73f): detailed route 0; ECO ended at 63 router violations (left by the ECO's second round, which found no miss); top_signoff: top-signoff-17 SIGNOFF PASS, 29 checks; hold +5.0 ps, slew worst 310.7 ps, port skew 26.9 ps
   * - die-signoff-11
     - partition
     - sign-off
     - +0.0282
     - 
     - 0
     - 0
     - 0
     - die 12,159
     - die_port_signoff; die inputs at the top's hold budget of 0 (commit 8d79f7e): SIGNOFF PASS, 28 checks; hold +11.0 ps (FF), 9,629 logic cells
   * - top-route-24
     - top
     - sign-off
     - +0.0410
     - +0.0406
     - 0
     - 0
     - 0
     - die 79,163
     - top_route; flow hold guard of 25 ps on cp and die inputs, ECO routes again on router violations (commit 8d79f7e): detailed route 0; ECO rounds 0 and 0 router violations; top_signoff: top-signoff-18 SIGNOFF PASS, 29 checks; hold +5.1 ps (FF), slew worst 301.8 ps, port skew 26.5 ps; flat timing PASS, 12 sessions
   * - die-signoff-12
     - partition
     - sign-off
     - +0.0282
     - 
     - 0
     - 0
     - 0
     - die 12,159
     - make_signoff; clean checkout of 2ba112e on a new machine (flow of 35af187): SIGNOFF PASS, 28 checks; figures equal die-release-2's
   * - top-signoff-19
     - top
     - sign-off
     - +0.0410
     - 
     - 0
     - 0
     - 0
     - die 79,163
     - make_signoff; the same clean checkout: SIGNOFF PASS, 29 checks; runs/signoff.csv byte-identical; ECO rounds 0 and 0 router violations; 187.6 min in all; handoff-4 with the same netlists, LEF, Liberty and SDC as handoff-3
   * - flat-shift-gates
     - flat
     - sign-off
     - +0.0349
     - 
     - 0
     - 
     - 
     - 
     - flat_timing; commit 5445369 on top-signoff-19's files: shift sessions hold the clock gates' SE at 0 (8,640 registers were unclocked): PASS in 12 sessions, shift hold inside the partition 36.9 / 23.2 / 11.0 ps
   * - die-signoff-13
     - partition
     - sign-off
     - +0.0313
     - 
     - 0
     - 0
     - 0
     - die 12,159
     - gate_repair; new machine, empty build folder, macros' checks 10% more (commit f15d033): SIGNOFF PASS, 28 checks; hold +11.7 ps (FF, into a replay macro), 9,629 logic cells
   * - top-route-25
     - top
     - sign-off
     - +0.0073
     - 
     - 0
     - 0
     - 0
     - die 79,163
     - gate_repair; RTL of e4cbea7 with release 1.0's flow: 42 min to GDS, ECO rounds 0 and 0 router violations; top-signoff-20 SIGNOFF FAIL: port skew 49.2 ps at SS (3 cp input registers behind a clock buffer across the east FIFO stack), one M4 spacing fault against the partition clock trunk
   * - top-route-26
     - top
     - sign-off
     - +0.0015
     - +0.0015
     - 0
     - 0
     - 0
     - die 79,163
     - gate_repair; balance moves dummy loads with their driver, new stage space-top (commit 28d0ca8), from the balance stage: ECO rounds 60 and 0 router violations, space-top found no net; top-signoff-21 SIGNOFF PASS, 29 checks with die-signoff-14 (PASS, 28); port skew 23.6 ps, hold +5.4 ps (FF, into a register file), slew worst 310.2 ps; flat timing PASS, 12 sessions; handoff-5 PASS
   * - die-release-3
     - partition
     - sign-off
     - +0.0313
     - 
     - 0
     - 0
     - 0
     - die 12,159
     - gate_repair; signoff run --release on die-signoff-14's build: SIGNOFF PASS, 29 checks
   * - top-release-3
     - top
     - sign-off
     - +0.0015
     - 
     - 0
     - 0
     - 0
     - die 79,163
     - gate_repair; signoff run --release on top-route-26: SIGNOFF PASS, 30 checks, record 18 of 18
