Run 28: revision B of the partitions and release 1.2's first top
==============================================================

Run 28 was built stage by stage at six threads in one build folder, at
commits eab3d1a to ccaf41a (RTL commit 1876454). The build folder was lost
with the machine before the next session, so the figures below are those
read during the run and written into the commits and the closing note of its
session; the tool logs themselves were not kept in the repository, and no
figure of this run was read again.

Partitions
----------

The planner was rebuilt from synthesis at the current scripts, since the
common scripts had changed after run 26. It gave run 26's figures: setup
+4.3 ps, hold +6.9 ps, 10 of 2,879 scan links on a hold cell, 0.828 mW of
clock power, a die of 6,494.5 um2 and 11.192 mW in all. The sign-off command
passed every check but ``record``.

Revision B of the planner was built again on it with the unchanged except
list, and ``scripts/except_check.py`` passed. The sign-off command passed
every check but ``record`` (setup +4.07 ps, hold +6.91 ps).

Revision B of the slice was built on run 27's database. Its [frozen] except
list was written from that run's ``eco_touched.txt`` (13 nets, commit
eab3d1a), and the sign-off command then passed 29 checks with only
``record`` failing (setup +5.5 ps, hold +2.8 ps, wire 2.2103e5 um,
41.422 mW).

``scripts/block_metrics.py --check`` met both recovery targets for the
planner at revisions A and B and for the slice at revision B
(``runs/metrics/run28_rte_planner.tsv``, ``run28_rte_planner_b.tsv``,
``run27_rte_slice_b.tsv``).

Top
---

The top was built for the first time on release 1.2's partitions and outline
(579.204 x 269.190 um). The pin table of the integration guide was written
from a LEF of its floorplan database (20 of 29 rows moved) and passed
``scripts/pin_table.py --check`` on a LEF of its placed database.

The repair after global routing stopped in an incremental reroute over
``u_slice0``:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high.

Diagnosis: ``repair_design`` inserts wire buffers whose nets the incremental
router must route at once, with no congestion allowed. One such net ran
straight across ``u_slice0``, where the partition's obstructions leave few
tracks. Fix (commit ccaf41a): ``flow/rte/grt.tcl`` wraps every global route
of that repair with ``-allow_congestion`` (the first call also writes a
congestion report, without which the tool stopped with ODB-0269), and then
routes the whole top again with no allowance and 100 extra congestion
iterations. With the stock 30 iterations 509 overflows stayed on the one
wire-buffer net; with 100 the route ended with no overflow, setup +6.2 ps
and hold +9.1 ps at global routing.

The routed top read setup +4.5 ps and hold -18.0 ps with two slew misses
before the flow's repair after routing (release 1.1: +63.6 ps and -22.5 ps).
The tap trim planned clock windows of 104.3 ps at the slow corner and 84.4 ps
at the fast one (release 1.1: 104.3 and 87.2), changed 13 taps and rerouted
123 nets. The session stopped during the final stage (fill and merge), so no
sign-off of the top was run in run 28.

Not run in this run: the top's final stage, its views, revision B's top, the
sign-off of either top, flat timing, port budgets and the scan shift
simulation of the new netlists. Run 29 rebuilt every level from a clean
checkout.
