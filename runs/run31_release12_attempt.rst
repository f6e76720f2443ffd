Run 31: release 1.2's make signoff, third attempt
=================================================

Run 31 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
bf0b569 with an empty ``build/``, started at 14:38 UTC. Against run 30 it
carries the spare top-up after the partitions' repair after global routing
(``flow/common/grt_partition.tcl``). It stopped after 98 minutes (make exit
status 2) on two faults:

* The top's tree stage: ``Error: cts.tcl, 90 invalid command name "NULL"``.
  ``flow/rte/clock_groups.tcl`` walks each tap's net through its buffers and
  met ``clkload0``, a dummy load that the tree builder had put on
  ``column_0``, whose output has no net. The other scripts of the top already
  skip ``clkload*``; this one now does too.
* Revision B of the slice: ``eco/access.py`` stopped with
  "g_copy\[0\].g_bank\[2\].u_ram/u_macro/rd_out[1]: no V1 place inside the
  pin". A neighbour net that the ECO's second routing pass rerouted ends on an
  SRAM pin, which lies above M1. Macro pins now keep revision A's access
  points. On run 31's database the step then reported "40 pins, 39 at
  revision a's vias, 1 new inside their pins".

Both fixes are commit 4cb6c1c. The same clone was moved forward to it and
``make -j2 signoff FLOW_THREADS=6`` was started again at 17:04 on the same
``build/`` (run 31, resumed). The partitions' stages were up to date (their
stamps hash the inputs' content); revision B of both partitions and the whole
top were built again, and every configuration was signed off; the run ended at 19:58 with make's
exit status 2 and the summary's failures listed below (the tops' drc took
4,699 s and 4,686 s). Run 31 is
therefore not one clean ``make signoff``: the partitions come from the first
invocation and the top and revision B from the second, at two commits whose
differences are the two fixes above.

The planner's figures equal run 30's to the digit (setup +5.703 ps, hold
+8.584 ps, clock power 0.8588 mW), as expected from the same scripts at the
same thread count. The spare top-up added 5 sites to the slice, all for reach
(``FLW-0947``: spares 3.00% of 12,276 instances), and none to the planner.

Results
-------

.. code-block:: text

   rte_slice:     SIGNOFF PASS rte_slice: 28 passed
   rte_planner:   SIGNOFF PASS rte_planner: 28 passed
   rte_planner_b: SIGNOFF PASS rte_planner_b: 29 passed
   rte_slice_b:   SIGNOFF FAIL rte_slice_b (not signed off): 28 passed; failed: frozen
     fail layer/M1: 2 changes: u_merge._0885_ (VIA12 gone from 64.881 150.165),
                    u_merge.merge_data[110] (VIA12 new at 61.911 133.533)
     fail listed: 2 frozen.except names that match no change: u_merge/_0635_, u_merge/merge_data\[54\]
   rte:           SIGNOFF FAIL rte (not signed off): 28 passed; failed: clocks
   rte_b:         SIGNOFF FAIL rte_b (not signed off): 28 passed; failed: clocks, levels
     fail port_skew/func/SS/clk_core: 0.13213 ns (at most 0.04715), u_flip/flip_gen[7]$_DFF_P_/CLK
          at 0.2876, mean 0.4197; 1 of 141 port registers over (also at TT and FF)
     fail levels (rte_b): build/signoff/rte_slice_b/report.json says FAIL

   pass  A, B  layout targets, every level (slice: spares 3.07%, farthest cell
               12.5 um from a spare site; planner 3.69%, 12.3 um; top 13.19%, 12.4 um)
   pass  B     layer XOR rte_slice, rte_planner, rte (19 layers below V1 equal at each)
   pass  B     except lists (every listed net is in eco_touched.txt)
   pass  A, B  pin table (277 signal pins in 29 rows)
   pass  A, B  scan shift, every level
   FAIL  A, B  flat timing: clk_core skew 211.8 ps (slow) and 137.9 ps (fast),
               earliest spare_20_sdfhx1/CLK at 307.7 ps (slow)
   pass  A, B  port budgets (cmd_leaf the least: 25.13 ps at the fast corner, u_slice1/cmd_leaf[27])
   pass  A, B  block metrics (scan links with a hold cell: slice 0.829%, planner 0.310%;
               clock power: slice 1.790 mW, planner 0.859 mW)
   pass  A, B  reset X, RTL and final netlists
   pass  -     bad inputs of flat timing, scan shift, reset X, layer XOR, port budgets,
               pin table, except list, block metrics and the V1 check (each failed as expected)

The slice's revision B except list was written again from this layout
(commit df9e899): ``u_merge/_0885_`` and ``merge_data[110]`` in,
``_0635_`` and ``merge_data[54]`` out. ``signoff run --only frozen`` on
run 31's slice B passed 9 of 9 items with it, and a full ``signoff run`` of
``rte_slice_b`` with it, in an output folder of its own and with ``--record`` as ``make
signoff`` runs it, gave "SIGNOFF PASS rte_slice_b: 29 passed" (started
19:27, drc 1,268 s). The same run without ``--record`` had failed
``record`` alone, against release 1.1's recorded figures (cell area 1,995.1
against 2,177.4 um2, power 41.424 against 42.455 mW, wire length 221,140
against 213,230 um), which release 1.2 changes by design.
``rte_b``, which fails ``levels`` on the slice B verdict, was not signed off again.

The top's clocks
----------------

Both tops fail ``clocks`` on port skew at ``u_flip/flip_gen[7]$_DFF_P_``,
clocked at 287.6 ps against a mean of 419.7 ps at the slow corner (132.1 ps
against 47.15 ps allowed), and flat ``clk_core`` skew fails on
``spare_20_sdfhx1`` at the same place. Both flops stand at the north edge at
x = 97 to 104 um, on the ``north`` tap's group (8 sinks), whose tap is at
x = 289.6 um. In the final database their clock comes from
``clone_1_clk_tap_north``, fed through ``wire1287`` and ``wire1288`` from
``clk_tap_north_rise_repeater_4``, so they are fed ahead of the six delay
buffers that balance the north tap. These three cells are absent from the
placed database and present after the tree stage, whose log holds the tree
builder's long-wire repair ("Found 2 long wires. Inserted 3 buffers in 2
nets"); that they are those three buffers is inferred, not traced. The
outlier step reported both flops (``FLW-0982``: 368.4 ps and 368.0 ps against
a median of 469.4 ps at placement) and found no leaf within reach to take
them. The cause was read from
the tree stage's log and the databases; no fix has been made or run yet.

Figures
-------

Sign-off command, slow corner setup and fast corner hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Clock power (mW)
     - Total power (mW)
     - Die (um2)
   * - rte_slice
     - +14.1
     - +9.3
     - 1.790
     - 41.417
     - 26,477.28
   * - rte_planner
     - +5.703
     - +8.584
     - 0.8588
     - 11.249
     - 6,494.5
   * - rte_slice_b
     - +13.2
     - +9.3
     - 1.791
     - 41.424
     - 26,477.28
   * - rte_planner_b
     - +6.047
     - +8.399
     - 0.8593
     - 11.251
     - 6,494.5
   * - rte
     - +57.1
     - +8.7
     - 2.67
     - 181.2
     - 155,915.9
   * - rte_b
     - +57.1
     - +8.7
     - 2.67
     - 181.23
     - 155,915.9

The slice read clock slew 37.6 ps, port skew 36.3 ps and static drop 0.41%;
the planner clock slew 39.6 ps, port skew 18.8 ps and static drop 0.19%.
Flat timing of revision A met setup and hold in both modes at both corners
(shift hold +8.7 ps slow, +8.9 ps fast); ``clk_upd`` insertion 204.2 ps and
skew 31.9 ps (slow), 16.4 ps (fast); ``clk_core`` insertion 519.5 ps (slow).

Scan chains of the final netlists, spare flops included, every one shifted
with its traced length and polarity at both revisions: slice 633, 633, 633
and 634 flops; planner 546, 546 and 546 on ``clk_core`` and 1,264 on
``clk_upd``; top 343 and 343.

.. image:: layout_rte_slice_run31.png
   :width: 400
