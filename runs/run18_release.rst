Run 18: release 1.0
===================

Run 18 is the ``make signoff`` of release 1.0: ``make -j2 signoff
FLOW_THREADS=6`` in a fresh clone of commit c312f9d, whose ``build/`` was
linked to a new, empty folder, started at 02:12 at the beginning of a
session. Commit c312f9d differs from commit f5436da (run 17's revision B)
in documents and pending rows only, and from commit 3cf80fc (run 16) in
revision B's routing passes. After it, ``signoff run --release`` ran on all
six configurations in the same checkout, each with ``-j 3`` and a folder of
its own.

How the run ran
---------------

The planner's stages ended with its views at 02:48 and the slice's at
03:02, side by side at six threads each; revision B's ECO steps followed
(planner views 03:02, slice views 03:24). The top ran from its floorplan at
03:03 to its GDS at 03:48, and revision B's top was streamed at 03:48, so
the build took 96 minutes. The sign-off of both revisions' partitions
started at 03:48, the tops' at about 04:11, and the project's own checks
beside them; the run ended at 05:28 (196 minutes in all) with make's exit status 0.

The ``--release`` runs of revision A's partitions started at 03:28 and
those of revision B's at 03:56, beside the top's build, on partition
databases that were final by then (their views written at 03:02 and 03:24);
the tops' ``--release`` runs started at 05:28, after ``make signoff``, and
ended at 06:47, their drc taking 78 minutes. Revision B's top reads its
partitions' verdicts from the ``--release`` runs for its levels item.

Results
-------

.. code-block:: text

   make signoff, commit c312f9d:
   rte_slice      SIGNOFF PASS: 28 passed
   rte_planner    SIGNOFF PASS: 28 passed
   rte            SIGNOFF PASS: 29 passed
   rte_slice_b    SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte_planner_b  SIGNOFF OPEN: 28 passed; open: frozen
   rte_b          SIGNOFF OPEN: 28 passed; open: drc, levels

   own checks (scripts/signoff.sh summary): every step passed, at both
   revisions: layout targets at every level, flat timing, scan shift at
   every level, the four-state reset check on RTL and final netlists, and
   the bad inputs of flat timing, scan shift and the reset check

   --release, commit c312f9d, on run 18's folders:
   rte_slice      SIGNOFF PASS: 29 passed
   rte_planner    SIGNOFF PASS: 29 passed
   rte            SIGNOFF PASS: 30 passed
   rte_slice_b    SIGNOFF FAIL: 27 passed; failed: frozen, routing, drc
   rte_planner_b  SIGNOFF FAIL: 29 passed; failed: frozen
   rte_b          SIGNOFF FAIL: 29 passed; failed: drc, levels
                  (drc: M3.S.6 three times, all in slice instances;
                  levels: both B partitions' --release runs say FAIL)

Every level was compared with the earlier runs:

- revision A's final netlists (``6_final.v``) of all three levels equal
  run 16's byte for byte, their SPEF equal but for the ``*DATE`` line, and
  their GDS equal once the dates in the library and structure headers
  (GDSII records BGNLIB and BGNSTR) are set to zero;
- revision B's partitions (netlist, SPEF and GDS, compared the same way)
  equal run 17's, which were made by hand at commit f5436da on run 15's
  databases: the routing passes repeat at four threads (planner markers 5,
  2, 1, 0; slice 18, 19, 9, 18, 23, the third kept with 9).

So revision A's figures are run 15's and run 16's, and revision B's run
17's; the README's tables name them. The sign-off logs of run 18 differ from
run 16's (revision A) only in the folders that they name, and flat timing
read the same figures:

============================================  ============
Run 18                                        Figure
============================================  ============
top setup, slow, functional (sign-off)        +64.4 ps
top hold, fast (sign-off)                     +7.7 ps
flat setup, slow, functional (A, B)           +32.5, +29.4 ps
flat hold, fast, both modes (A, B)            +3.4, +3.4 ps
flat ``clk_core`` skew, slow (A, B)           92.5, 92.8 ps
flat ``clk_core`` skew, fast (A, B)           97.9, 98.1 ps
merge loop setup slack, slow (A, B)           222.6, 185.6 ps
============================================  ============

Release 1.0
-----------

Release 1.0 is not signed off. Run 18 is its ``make signoff`` from a clean
checkout, started early in a session: revision A passes the sign-off command
at every level, with and without ``--release``, and every check of the
project's own passes at both revisions. Revision B fails only rows that
``signoff/pending`` lists, each with its best figure and cause:

- [frozen] M1 at both partitions (50 new V1 pads at the slice against the 5
  that the spare-cell exception allows, 54 at the planner against 8). Every
  pin of the kit's cells is on M1, so a metal-only change that joins a pin
  adds a V1 whose M1 enclosure is an M1 change; ``scripts/gds_xor.py``
  compares every layer below V1 of both revisions' GDS and stands in;
- routing (9 corner-spacing markers) and drc (M2.S.6 once, M3.S.6 seven
  times) beside the slice's new wires: the detailed router checks no corner
  spacing against the nets that it holds as special nets, and rerouting a
  held neighbour in full makes new markers along it;
- at the top of revision B, levels (both B partitions must pass) and drc
  (the slice's markers, seen again in the streamed GDS).
