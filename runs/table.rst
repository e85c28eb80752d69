Run table
=========

One row per run that decided something, in the order run. WNS and TNS are
setup at the slow corner with 5% OCV, 10% more on the typical-only SRAM
views and 30 ps of uncertainty, with ideal clocks: ``func`` holds
``scan_en`` and ``test_mode`` at 0 as that mode's SDC does, ``flow`` is the
flow's SDC, which leaves them free. Hold is the fast corner before any clock
tree, for reference only. Overflow is FastRoute's total; a route marked
"3 it." was a diagnosis with three congestion iterations. No run reached
detailed routing, so there is no DRC count. Area is ``report_design_area``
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
