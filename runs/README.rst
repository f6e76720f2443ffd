Runs
====

Every figure below was read from the reports of the run named, on this
machine. Runs 1 and 2 stopped after detailed placement, and their setup and
hold are the flow's placed report with ideal clocks, so they are estimates.
Runs 3 and 4 give the flow's final report or, where marked, the sign-off
command's slack with extracted parasitics at the corner named. DRC counts the
detailed router's violations; the sign-off's own DRC is in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Util.
   * - 1
     - 16b2c16
     - rte_slice
     - detailed placement
     - -193
     - -3,779
     - not read
     - not run
     - not run
     - 12,994 (with macros)
     - 50%
   * - 2
     - 1876454
     - rte_slice
     - detailed placement
     - +1.4
     - 0
     - -7.1
     - not run
     - not run
     - 13,215 (with macros)
     - 50.9%
   * - 2
     - 1876454
     - rte_planner
     - detailed placement
     - +6.6
     - 0
     - -7.2
     - not run
     - not run
     - 3,235 (with macros)
     - 55.1%
   * - 2
     - 1876454
     - rte
     - detailed placement
     - +18.2
     - 0
     - +2.9
     - not run
     - not run
     - 113,742 (partitions as macros)
     - 73%
   * - 3
     - 1876454
     - rte_slice
     - GDS
     - +4.4
     - 0
     - -44.4 (FF, sign-off)
     - 0
     - 0
     - 13,545 (with macros)
     - 52.2%
   * - 3
     - 1876454
     - rte_planner
     - GDS
     - +3.0
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 3,640 (with macros)
     - 62.0%
   * - 3
     - 1876454
     - rte
     - global route, failed
     - not read
     - not read
     - not read
     - 2,138
     - not run
     - not read
     - not read
   * - 4
     - 1876454
     - rte_slice
     - GDS, sign-off
     - -1.6 (sign-off)
     - -1.7 (sign-off)
     - -40.1 (FF, sign-off)
     - 0
     - 0
     - 13,484 (with macros)
     - 52.0%
   * - 4
     - 1876454
     - rte_planner
     - GDS, sign-off
     - +9.1 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 3,571 (with macros)
     - 54.0%
   * - 4
     - 1876454
     - rte
     - GDS, sign-off
     - +46.3 (sign-off)
     - 0
     - -4.9 (FF, sign-off)
     - 0
     - 0 (sign-off: 35,490 V6)
     - 504 own, 113,824 partitions
     - partitions as macros
   * - 5
     - 1876454
     - rte_slice
     - GDS, sign-off
     - +17.4 (sign-off)
     - 0
     - -37.2 (SS, sign-off)
     - 0
     - 0 router; 1,396 at sign-off
     - 13,845 cells
     - 52.1%
   * - 5
     - 1876454
     - rte_planner
     - GDS, sign-off stopped at grid
     - +20.3 (extracted, flow)
     - 0
     - -4.0 (extracted, flow)
     - 0
     - 0
     - 14,119 cells
     - 54.2%
   * - 6
     - 1876454
     - rte_slice
     - GDS, sign-off
     - +12.8 (sign-off)
     - 0
     - -13.4 (SS, sign-off)
     - 0
     - 0 router; patches lost before GDS
     - 2,164.7 um2 standard cells
     - 52.1%
   * - 6
     - 1876454
     - rte_planner
     - GDS, sign-off
     - +18.9 (sign-off)
     - 0
     - -3.4 (SS, sign-off)
     - 0
     - 0 router; patches lost before GDS
     - 2,150.8 um2 standard cells
     - 54%
   * - 7, 8
     - 1876454
     - rte_slice
     - global route
     - -10.6 (flow)
     - not read
     - -32.2 and -73.4 (FF, one-corner session)
     - 0
     - not run
     - not read
     - not read
   * - 9
     - 1876454
     - rte_slice
     - GDS, sign-off
     - +7.5 (sign-off)
     - 0
     - -19.8 (FF, sign-off)
     - 0
     - 0
     - 2,172.7 um2 standard cells
     - 52.1%
   * - 9b
     - 1876454
     - rte_planner
     - GDS, SIGNOFF PASS
     - +11.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 2,145.9 um2 standard cells
     - 54.1%
   * - 9
     - 1876454
     - rte
     - GDS, sign-off without drc
     - +48.3 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (drc not run)
     - 3,516 cells own
     - partitions as macros

   * - 10
     - 1876454
     - rte_slice
     - GDS, sign-off FAIL
     - +0.4 (sign-off)
     - 0
     - -2.9 (FF, sign-off)
     - 0
     - 0
     - 2,174.8 um2 standard cells
     - 52.1%
   * - 10
     - 1876454
     - rte_planner
     - GDS, SIGNOFF PASS
     - +15.2 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0
     - 2,149.8 um2 standard cells
     - 54.2%
   * - 10
     - 1876454
     - rte
     - GDS, sign-off FAIL (with drc)
     - +59.3 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 (drc passed)
     - 3,632 cells own
     - partitions as macros
   * - 11
     - 1876454
     - rte_slice
     - GDS, SIGNOFF PASS
     - +9.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 2,177.5 um2 standard cells
     - 52.1%
   * - 11
     - 1876454
     - rte
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,445 (GRT-0116)
     - not run
     - not read
     - partitions as macros
   * - 12
     - 1876454
     - rte
     - GDS, sign-off FAIL (clocks, one pin each)
     - +60.0 (sign-off, shift)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 3,652 cells own
     - partitions as macros
   * - 13
     - 1876454
     - rte_slice, rte_planner
     - GDS, SIGNOFF PASS (same databases as runs 11 and 10)
     - +9.7, +15.2 (sign-off)
     - 0
     - +3.3, +3.2 (sign-off)
     - 0
     - 0
     - as runs 11 and 10
     - 52.1%, 54.2%
   * - 13
     - 1876454
     - rte
     - GDS, sign-off FAIL (port skew)
     - +67.1 (sign-off)
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0 (drc passed)
     - 3,649 cells own
     - partitions as macros
   * - 14
     - 1876454
     - rte
     - GDS, SIGNOFF PASS
     - +60.4 (sign-off)
     - 0
     - +9.0 (sign-off, FF)
     - 0
     - 0 (drc passed)
     - 3,680 cells own
     - partitions as macros
   * - 15
     - 1876454
     - rte
     - GDS, SIGNOFF PASS
     - +64.4 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 (drc passed)
     - 3,695 cells own
     - partitions as macros
   * - 16
     - 1876454
     - rte_slice, rte_planner, rte
     - GDS from an empty build, SIGNOFF PASS at all three (databases equal
       to run 15's but for header dates)
     - +9.7, +15.2, +64.4 (sign-off)
     - 0
     - +3.3, +3.2, +7.7 (sign-off)
     - 0
     - 0 (drc passed)
     - as run 15
     - 52.1%, 54.2%, partitions as macros
   * - 17
     - 1876454
     - rte_slice_b, rte_planner_b
     - revision B's ECO with routing passes, SIGNOFF OPEN ([frozen] M1 at
       both; routing and drc at the slice)
     - +10.6, +15.1 (sign-off, SS)
     - 0
     - +3.3, +3.1 (sign-off, FF)
     - 0
     - slice 9 routing and 8 drc markers, planner none
     - no cell added or moved
     - as run 16
   * - 18
     - 1876454
     - all six configurations
     - release 1.0: ``make signoff`` from an empty build at commit c312f9d,
       databases equal to runs 16 and 17; SIGNOFF PASS at rte_slice,
       rte_planner and rte, with and without ``--release``; revision B open
       on listed rows (``--release``: FAIL on them)
     - as runs 16 and 17
     - 0
     - as runs 16 and 17
     - 0
     - A: drc passed; B: as run 17
     - as runs 16 and 17
     - as run 16
   * - 19
     - 1876454
     - rte_slice_b, rte_planner_b
     - revision B's ECO with passes on the net with fewer pins (commit
       2696c7b), SIGNOFF OPEN ([frozen] M1 at both; routing and drc at the
       slice)
     - +9.8, +15.1 (sign-off, SS)
     - 0
     - +3.3, +3.1 (sign-off, FF)
     - 0
     - slice 4 routing and 2 drc markers, planner none
     - no cell added or moved
     - as run 16
   * - 20
     - 1876454
     - rte_slice_b, rte_planner_b, rte_b
     - revision B routed on revision A's vias (commit 7feaa99); every layer
       below V1 equal to revision A at each level; SIGNOFF PASS at all three
       (29, 29 and 30 checks)
     - +9.7, +15.2 (sign-off, SS)
     - 0
     - +3.3, +3.1 (sign-off, FF)
     - 0
     - slice and planner: no marker left by the passes
     - no cell added or moved
     - as run 16
   * - 21
     - 1876454
     - rte
     - top built again on the slice's views with hold floors (commit
       e416b4e); SIGNOFF PASS, 29 checks
     - +57.3 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - see record
     - as run 18
     - as run 18
   * - 22
     - 1876454
     - all six
     - release 1.1: ``make signoff`` from a clean clone of commit 8bff8ae;
       SIGNOFF PASS at all six configurations, every own check and the
       layer XOR pass
     - +9.7, +15.2, +57.3 (sign-off, SS; B equal)
     - 0
     - +3.3, +3.2, +7.2 (sign-off, FF; B +3.3, +3.1, +7.2)
     - 0
     - sign-off drc clean at every level
     - as runs 18 and 21
     - 52.1%, 54.2% (partitions)
   * - 23
     - 1876454
     - rte_slice, rte_planner
     - trial trees from run 22's placement (tree stage only)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - 24
     - 1876454
     - rte_planner
     - final, sign-off (old outline)
     - +9.5 (sign-off, SS)
     - 0
     - +4.7 (sign-off, FF)
     - 0
     - 0
     - 1,880.4 (without macros)
     - 50.1%
   * - 24
     - 1876454
     - rte_slice
     - final, sign-off (old outline)
     - -25.4 (sign-off, SS)
     - -150
     - -7.8 (sign-off, FF)
     - 0
     - 0
     - 1,978.8 (without macros)
     - 51.3%
   * - 25
     - 1876454
     - rte_planner, rte_slice (three variants)
     - global route; the planner's crashed
     - not read
     - not read
     - see the record
     - 0
     - not run
     - not read
     - not read
   * - 26
     - 1876454
     - rte_planner, rte_planner_b
     - final, sign-off (new outline)
     - +4.3 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 1,893.9 (without macros)
     - 54.2%
   * - 26
     - 1876454
     - rte_slice
     - final, sign-off (new outline)
     - not read
     - not read
     - -18.2 (sign-off, SS)
     - 0
     - 0
     - not read
     - not read
   * - 27
     - 1876454
     - rte_slice
     - final, sign-off (new outline)
     - +5.6 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 1,990.0 (without macros)
     - 51.8%

   * - 28
     - 1876454
     - rte
     - detailed routing, before repair (stage by stage)
     - +4.5 (flow extraction, SS)
     - not read
     - -18.0 (flow extraction)
     - 0
     - not read
     - not read
     - not read
   * - 29
     - 57c2df9
     - rte_slice
     - final, sign-off (clean checkout)
     - +5.6 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - not read
     - not read
   * - 29
     - 57c2df9
     - rte_planner
     - final, sign-off (clean checkout)
     - +5.6 (sign-off, SS)
     - 0
     - +7.35 (sign-off, FF)
     - 0
     - 0
     - not read
     - 53.3% (placed)
   * - 29
     - 57c2df9
     - rte
     - final, sign-off (clean checkout)
     - +52.3 (sign-off, SS)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - not read
     - not read
   * - 30
     - 57c2df9
     - rte_slice
     - final, sign-off (clean checkout)
     - +5.588 (sign-off, SS)
     - 0
     - +2.778 (sign-off, FF)
     - 0
     - not read
     - not read
     - not read
   * - 30
     - 57c2df9
     - rte_planner
     - final, sign-off (clean checkout)
     - +5.703 (sign-off, SS)
     - 0
     - +8.584 (sign-off, FF)
     - 0
     - not read
     - not read
     - not read
   * - 31
     - 57c2df9
     - rte_slice
     - final, sign-off (clean checkout)
     - +14.1 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - not read
     - 1,995.1
     - 51.9%
   * - 31
     - 57c2df9
     - rte_planner
     - final, sign-off (clean checkout)
     - +5.703 (sign-off, SS)
     - 0
     - +8.584 (sign-off, FF)
     - 0
     - not read
     - 1,917.7
     - 54.6%
   * - 31
     - 57c2df9
     - rte
     - final, sign-off (resumed build)
     - +57.1 (sign-off, SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - not read
     - not read
     - not read
   * - 32
     - 2a0b0ea
     - rte_planner
     - final, sign-off (clean checkout)
     - +5.703 (sign-off, SS)
     - 0
     - +8.584 (sign-off, FF)
     - 0
     - not read
     - 1,917.7
     - not read
   * - 32
     - 2a0b0ea
     - rte_slice
     - stopped in the repair after routing (DRT-1231)
     - not read
     - not read
     - -18.1 (routed, before the repair)
     - 0
     - not read
     - not read
     - not read
   * - 32
     - 57c2df9
     - rte (on run 31's partitions, flow of commit 5ab3a5f)
     - final, sign-off clocks and slack (scratch build)
     - +61.8 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - not read
     - not read
     - not read
   * - 33
     - ec72c71
     - rte_planner
     - final, sign-off by hand (clean checkout)
     - +5.703 (sign-off, SS)
     - 0
     - +8.584 (sign-off, FF)
     - not read
     - not read
     - 1,917.7
     - not read
   * - 33
     - ec72c71
     - rte_slice
     - final, sign-off by hand (clean checkout); repair after routing kept out (DRT-1231, fallback route at 191 violations)
     - +10.95 (sign-off, SS)
     - 0
     - +0.888 (sign-off, FF); -0.7 (flow extraction)
     - not read
     - not read
     - 1,983.1
     - not read
   * - 33
     - ec72c71
     - rte
     - repair after routing when the run was stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 34
     - 545ad62
     - rte_planner
     - final, sign-off by hand (clean checkout)
     - +5.703 (sign-off, SS)
     - 0
     - +8.584 (sign-off, FF)
     - not read
     - not read
     - 1,917.7
     - not read
   * - 34
     - 545ad62
     - rte_slice
     - stopped in the repair after routing (RSZ-0074)
     - -81.3 (routed, flow extraction)
     - not read
     - -93.5 (routed, flow extraction)
     - 0 (after extra iterations)
     - not read
     - not read
     - not read
   * - 35
     - 5c64383
     - rte_slice
     - global routing (facing copies)
     - -13.6 (global routes, SS)
     - -261.2
     - -35.8 (global routes, FF)
     - 0 (after extra iterations)
     - not run
     - not read
     - 53%

Run 2 cell counts: slice 10,980 after synthesis and 11,564 placed, planner
11,093 and 11,339, top 1,623 and 2,264, about 58,300 placed in all with four
slices. SLVT share: slice 21.4%, planner 19.9%, top 8.8% (cap 28%).

Records
-------

.. toctree::

   run1_slice_ports
   run2_all_levels
   run3_first_routed
   run4_full_pass
   run5_closure
   run6_closure
   run10_release
   run13_release
   run15_fast_skew
   run16_clean_build
   run17_eco_passes
   run18_release
   run19_small_net_passes
   run20_m1_and_budgets
   run22_release11
   run23_scan_and_trees
   run24_first_routing
   run25_outlines_and_taps
   run26_partitions
   run27_slice
   run28_top_grt
   run29_release12_attempt
   run30_release12_attempt
   run31_release12_attempt
   run32_release12_attempt
   run33_release12_attempt
   run34_release12_attempt
   run35_slice_floorplan
