Run 29: release 1.2's make signoff from a clean checkout
========================================================

Run 29 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
7a650a4 with an empty ``build/``. Against run 28 it carries the lookup
result valid taken straight from its flop (``rte_lookup``; RTL change after
freeze, reason below) and the planner's spare flops on both clocks. It started
at 21:38 and ended at 00:53 UTC (195 minutes) with "signed off: no".

Reason for the RTL change after freeze: ``lk_rsp_valid`` was
``result_valid && rst_n``, with ``rst_n`` the synchronized core reset that
asserts without a clock, so a core reset between two ``clk_core`` edges
dropped the result valid at once, timed only by the reset ports' bound.
The locked testbench's port check failed ``reset_core``, ``reset_both`` and
``reset_sweep`` on the old RTL ("lk_rsp_valid 0 or flip_valid 0 changed
between clk_core edges") and passes all 16 tests on the new RTL, at both
revisions. Run 29's gate-level simulation passed at every level.

.. code-block:: text

   rte_slice: SIGNOFF PASS rte_slice: 28 passed
   rte_slice_b: SIGNOFF PASS rte_slice_b: 29 passed
   rte_planner: SIGNOFF PASS rte_planner: 28 passed
   rte_planner_b: SIGNOFF FAIL rte_planner_b (not signed off): 28 passed; failed: frozen
     fail layer/M1: 2 changes: pool_size[3] (VIA12 new at 29.889 86.319), pool_size[7] (VIA12 new at 27.621 64.953)
     fail listed: 9 frozen.except names that match no change: _0389_, _0391_, _0412_, _0414_, beat_data\[49\] and 4 more
   rte: SIGNOFF PASS rte: 29 passed
   rte_b: SIGNOFF FAIL rte_b (not signed off): 29 passed; failed: levels
   FAIL rte_slice: a cell lies 26.7 um from the nearest spare site
   FAIL rte_slice: a cell of the clk_core domain lies 31.9 um from the nearest spare flop on clk_core
   slow func clk_upd skew (ps)   111.3   <= 100  FAIL  earliest 96.0 at u_planner/spare_52_sdfhx1/CLK

Diagnosis and fixes (commit bc0d40c, not yet run at full size):

* Planner revision B, [frozen]: the except list names the nets that the
  change joins or cuts, and these follow the routing of the change. On the
  new planner the change put new V1 vias on ``pool_size[3]`` and
  ``pool_size[7]`` and none on nine of the listed nets. The list has to be
  written again from the next build's changes; ``rte_b`` fails ``levels``
  because it takes the planner's revision B verdict.
* Slice layout targets on the final database: the cells out of reach are
  wire buffers of the repair after routing (``wire3109``, a BUFx12f at
  x = 103.4 um, and four more at the east edge), placed after the last spare
  top-up. ``flow/repair/route_eco.tcl`` now tops up spare sites after that
  repair. The top-up adds logic sites without a flop, so the spare-flop reach
  of the slice's ``clk_core`` domain after routing repair is not mended by it;
  the floorplan check requires each domain's spare-flop reach at the planner,
  whose two domains the requirement concerns, and reports it at the slice and
  the top.
* Flat ``clk_upd`` skew: ``flow/common/spare_leaves.tcl`` had moved
  ``spare_47_sdfhx1`` and ``spare_52_sdfhx1`` onto ``clknet_leaf_0_clk_upd``
  and ``clknet_leaf_3_clk_upd``, leaves that drive the ingress FIFO's clock
  gates alone, 96.0 ps against 207.3 ps for the latest ``clk_upd`` flop. The
  script now leaves out leaves that drive clock gates alone. At the slice
  and the top no spare flop had been moved to such a leaf in run 29.

Figures of run 29 (sign-off command, slow corner setup and fast corner hold):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Clock power (mW)
     - Total power (mW)
     - Die (um2)
   * - rte_slice
     - +5.6
     - +2.8
     - 1.789
     - 41.415
     - 26,477.3
   * - rte_planner
     - +5.6
     - +7.35
     - 0.857
     - 11.247
     - 6,494.5
   * - rte
     - +52.3
     - +3.4
     - 2.472
     - 181.00
     - 155,915.9
   * - rte_slice_b
     - +5.5
     - +2.8
     - 1.790
     - 41.422
     - 26,477.3
   * - rte_planner_b
     - +5.7
     - +7.5
     - 0.857
     - 11.249
     - 6,494.5
   * - rte_b
     - +52.3
     - +3.2
     - 2.472
     - 181.03
     - 155,915.9

Planner placement: 57 spare sites, 37 flops on ``clk_core`` and 20 on
``clk_upd``, 3.93% of 11,602 instances at insertion; farthest cell 11.8 um
from a ``clk_core`` spare flop and 11.1 um from a ``clk_upd`` one. Flat
timing of revision A: setup +29.1 ps (slow), hold +2.8 ps (fast),
``clk_core`` insertion 527.4 ps and skew 93.8 ps (slow), 95.3 ps (fast);
``clk_upd`` skew 111.3 ps (slow, failed) and 59.4 ps (fast). Layer XOR,
except lists, pin table, block metrics, port budgets, scan shift and the
four-state reset checks passed at both revisions. The top's routed database
read setup +67.2 ps and hold -21.3 ps before the flow's repair (run 28:
+4.5 and -18.0).

The rebuild of the slice and the planner with commit bc0d40c was started on
this build and stopped with the session before it ended; none of the fixes
above has a figure yet. Not run: ``signoff run --release``.
