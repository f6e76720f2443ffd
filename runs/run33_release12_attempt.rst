Run 33: release 1.2's make signoff, fifth attempt
=================================================

Run 33 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
37a005c with an empty ``build/``, started at 14:28 UTC. At about 14:58, while the
flow was in the slice's global route, the clone was fast-forwarded to commit
c7ca77b. That commit adds extra benches to the planner's and the top's
sign-off configurations and changes the test plan; no stage of the flow or of
the ECO reads those files (``flow/stage.py`` and ``flow/eco.py`` hash the RTL,
``flow/``, ``constraints/`` and ``eco/``), so the build is the one that commit
37a005c gives, and the sign-off steps read the configurations of c7ca77b.

Run 33 was stopped by hand at 19:33, 5 h 5 min after its start, so that the
session could land, while the top was in its repair after routing and before
``make signoff`` reached its sign-off steps. What follows was read from the build as it stood and from sign-off
commands started by hand, without ``--record``, into folders outside
``build/``.

Revision B's except list at the slice
-------------------------------------

``make signoff`` of commit 42bc4ce, run from a clean checkout on two other
machines, failed ``rte_slice_b`` on ``frozen``:

.. code-block:: text

   rte_slice_b:frozen:layer/M1: 3 changes: u_merge._0635_ (VIA12 new at 68.661 133.191), u_merge._0646_ (VIA12 new at 69.039 133.227), u_merge.merge_data[82] (VIA12 new at 53.325 151.893)
   rte_slice_b:frozen:listed: 3 frozen.except names that match no change: u_merge/_0346_, u_merge/_0637_, u_merge/_0885_

The list had been written from the layout of the RTL before commit ec72c71,
which changed the slice's issue stage and so the slice's placement and the
routes that the change's vias land on. Commit 37a005c names the three nets
that change and drops the three that no longer do. In run 33 the ECO's
``eco_touched.txt`` holds all 13 nets named, and
``scripts/except_check.py`` passed on it.

A fault that the locked bench did not see
-----------------------------------------

With the mid-packet flag's reset removed from ``rte_planner_ingress``
(``mid_packet <= 1'b0`` at line 64), every run of the locked bench passes.
After an update reset in mid-packet the flag stays set; the next core reset
then copies it into the discard flag, and the first whole packet after that
reset is dropped. No run of the locked bench applies a core reset right after
an update reset in mid-packet. Commit c7ca77b adds ``rte_ingress_reset_tb``
as an extra bench at the planner and the top (test plan, Extra benches).
On the RTL its run passes at both levels; with the fault planted in a copy of
the RTL it fails at both (sign-off ``coverage``, which runs the extra benches):

.. code-block:: text

   ERROR no response to STATUS 3 after an update reset in mid-packet and a core reset within 1,000 clk_upd cycles
   BENCH FAIL 1 errors

The top's mutants draw on the RTL had one survivor, mutant 1
(``read_valid_history[1]`` stuck at 0 in the slice's three-cycle read hold),
since the top's twelve runs leave ``bank_gap`` to the slices. Commit c7ca77b
also runs the locked bench's ``bank_gap`` as an extra bench of the top, which
catches it: ``signoff run signoff/rte.toml --only mutants`` gives 30 of 30 and
20 of 20 (96.7% of all by the twelve runs alone); the planner's draw is
unchanged at 30 of 30 and 17 of 20 (survivors 97, 98, 104). Local CI on a
clean clone of commit 4541979 with an empty ``HOME`` passed in 1,926 s, niced
beside run 33.

The slice's repair after routing
--------------------------------

The slice's detailed route ended at about 16:30. Its extracted timing in the
repair stage:

.. code-block:: text

   [INFO FLW-0950] extracted: 0 slew, capacitance and fanout misses, setup 10.4 ps, hold -0.7 ps
   g_copy[1].g_bank[0].u_ram/u_macro/ce_in (fakeram_256x128)  274.06  273.34   -0.71 (VIOLATED)

The repair added 4 hold buffers and 1 spare site. The detailed route of the
repaired database stopped on a pin without an access point, as in run 32
(``DRT-1231``, ``u_queue/g_entry\[19\].word\[21\]$_DFF_P_/SE``, an old
flop). The fallback route from no signal wires (12,915 nets) then ran
1 h 20 min and stayed at 191 violations (68 M1 and 121 M2 spacing, 2
shorts) through its last iterations, so the stage kept the routed database
without the repair:

.. code-block:: text

   [WARNING FLW-0954] 191 router violations after the repair, so the routed database is kept unrepaired

The slice's final database therefore carries the -0.7 ps hold miss at the
macro's chip enable with the flow's extraction. In run 32's scratch copy the
same fallback ended with 0 violations; here it did not converge. The cause of
``DRT-1231`` inside the router is still unknown. A scripted hold ECO on the
routed database that routes only the nets it touches, without the full
detailed route, is the next step; it was not written in this session.

Results
-------

Each configuration was signed off with ``signoff run CONFIG -j 3`` from the
clone's root into ``/var/cache`` folders, without ``--record``; ``record``
compares against release 1.1's recorded figures, which release 1.2 changes by
design, and is the only check that fails:

.. code-block:: text

   rte_planner:   SIGNOFF FAIL rte_planner (not signed off): 28 passed; failed: record
   rte_planner_b: SIGNOFF FAIL rte_planner_b (not signed off): 29 passed; failed: record
   rte_slice:     SIGNOFF FAIL rte_slice (not signed off): 28 passed; failed: record
     fail cell_area_um2: 1983.1, recorded as 2177.4 (within 43.5)
     fail excepted_endpoints: 208, recorded as 204 (within 0.02)
     fail power_mw: 41.478, recorded as 42.449 (within 0.849)
     fail synth_cells: 10947, recorded as 11186 (within 224)
   rte_slice_b:   SIGNOFF FAIL rte_slice_b (not signed off): 29 passed; failed: record
     fail cell_area_um2: 1983.1, recorded as 2177.4 (within 43.5)
     fail excepted_endpoints: 208, recorded as 204 (within 0.02)
     fail power_mw: 41.484, recorded as 42.455 (within 0.849)

The planner's slack equals runs 30 to 32 to the digit (setup +5.703 ps, hold
+8.584 ps; revision B +6.047 ps and +8.399 ps); its power is 11.225 mW
(revision B 11.227 mW). The slice of the current RTL has setup +10.95 ps and
hold +0.888 ps at sign-off, 10,947 cells after synthesis, 41.478 mW, and its
bench gives 3,993 merge words per 1,000 cycles. The sign-off's hold at the
slice passes where the flow's own extraction found -0.7 ps; the margin is
under 1 ps. Revision B of the slice has setup +10.86 ps and hold +0.888 ps,
and its ``frozen``, ``equiv`` and ``lvs`` pass. ``signoff run signoff/rte_slice_b.toml --only frozen`` passed 9
of 9 items with the list of commit 37a005c (36 changes on M1 allowed).

Not reached in run 33: the tops of both revisions, ``signoff run`` with
``--record``, and the project's own checks on the final layouts (floorplan
targets, layer XOR, flat timing, port budgets, scan shift, reset X on the
netlists, block metrics).

The slice's final layout in run 33 (``scripts/layout_picture.py``):

.. image:: layout_rte_slice_run33.png
   :width: 600
