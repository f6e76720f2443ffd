Run 30: release 1.2's make signoff from a clean checkout, second attempt
=======================================================================

Run 30 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
4ab51bc with an empty ``build/``. Against run 29 it carries commit bc0d40c:
spare flops move only to clock leaves that drive flops, and the repair on the
routed database (``flow/repair/route_eco.tcl``) tops up spare sites for the
cells that it adds. It started at 03:27 UTC.

At 04:28, after the planner's revision B had been built and before the
sign-off step began (about 05:46), the clone was moved forward to commit
f68637b. That commit changes ``signoff/rte_planner_b.toml`` alone, the
planner's revision B except list, which no flow stage reads; the sign-off of
``rte_planner_b`` in this run therefore read the list of f68637b. On this
run's planner B the list of 4ab51bc failed [frozen] with three changes
unlisted (``pool_size[2]``, ``[3]`` and ``[7]``) and four names matching no
change; the list of f68637b passed all nine items of [frozen]. Both were
checked with ``signoff run --only frozen`` on the run's planner B, each in an
output folder of its own.

The run was not read to its end. The session stopped while the top's
sign-off (started 05:50) was running, and the machine was then replaced, so
the build and the log are gone. What follows is what was read from the log
before the stop.

.. code-block:: text

   rte_planner: SIGNOFF PASS rte_planner: 28 passed
   rte_planner_b: SIGNOFF PASS rte_planner_b: 29 passed
   rte_slice: SIGNOFF PASS rte_slice: 28 passed
   rte_slice_b: SIGNOFF PASS rte_slice_b: 29 passed
   FAIL rte_slice: a cell lies 26.7 um from the nearest spare site      (revision A and B)
   rte_slice: a cell of the clk_core domain lies 31.9 um from the nearest spare flop on clk_core (reported)
   rte_planner: layout targets, 272 checks pass
   rte: layout targets, 55 checks pass (revision A and B)

Not read: the sign-off verdicts of ``rte`` and ``rte_b``, and the
project's layer XOR, except list, pin table, block metrics, port budget,
scan shift and four-state reset checks, which were still running. Not run:
``signoff run --release``.

Flat timing of revision A passed: setup +49.8 ps and hold +4.2 ps at the slow
corner, hold +2.8 ps at the fast corner, hold +3.0 ps in the shift mode at
the fast corner; ``clk_core`` insertion 514.3 ps, skew 94.4 ps (slow) and
81.5 ps (fast); ``clk_upd`` insertion 204.7 ps, skew 31.9 ps (slow) and
16.4 ps (fast). Commit bc0d40c thus mended run 29's ``clk_upd`` skew
(111.3 ps).

Diagnosis and fix (commit bf0b569):

* Slice spare reach. The cells out of reach were wire buffers of the repair
  after global routing, not of the routed repair: ``wire3109`` (BUFx12f,
  26.7 um from the nearest site, at x = 103.4 um, y = 145.4 um),
  ``wire3111`` (26.1 um), ``u_ram/wire2954`` (23.4 um), ``wire3112``
  (23.3 um), ``u_ram/wire3075`` (23.2 um) and ``load_slew2955`` (16.4 um).
  The routed repair did not run in this build (the extracted timing after
  routing had no miss: setup +1.3 ps, hold +1.5 ps), so bc0d40c's top-up
  there did not apply. The partitions' repair after global routing
  (``flow/common/grt_repair.tcl``) had no top-up; the top's
  (``flow/rte/grt.tcl``) had one since run 9. The partitions now run
  ``flow/common/grt_partition.tcl``, which tops up spare sites after that
  repair and legalizes only when a site was added.
* The ``clk_core`` spare-flop reach of the slice (31.9 um) is reported, not
  required, at the slice; the top-up adds logic sites without a flop and does
  not change it.

Figures of run 30 (sign-off command, slow corner setup and fast corner hold):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Clock power (mW)
     - Total power (mW)
     - Die (um2)
   * - rte_slice
     - +5.588
     - +2.778
     - 1.789
     - 41.415
     - 26,477.28
   * - rte_planner
     - +5.703
     - +8.584
     - 0.8588
     - 11.249
     - 6,494.5
   * - rte_slice_b
     - +5.465
     - +2.778
     - not read
     - 41.422
     - 26,477.28
   * - rte_planner_b
     - +6.047
     - +8.399
     - not read
     - 11.251
     - 6,494.5

The slice read clock slew 36.7 ps, port skew 33.6 ps and static drop 0.41%;
the planner static drop 0.19%.
