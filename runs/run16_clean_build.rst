Run 16: make signoff from an empty build folder
================================================

Run 16 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
3cf80fc, whose ``build/`` was linked to a new, empty folder. Commit 3cf80fc
differs from commit 0afd680 (run 15) in documents and run records only. It is
the first ``make signoff`` on the current flow that built every level from
synthesis, revision B's ECO steps included.

How the run ran
---------------

Synthesis of all three levels started at 21:27. The planner's stages ended
with its views at 22:01 and the slice's at 22:16, side by side at six
threads each; revision B's ECO steps followed (planner views 22:06, slice
views 22:20). The top ran from its floorplan at 22:17 to its views at 23:01,
and revision B's top was streamed at 23:00. The sign-off of both revisions'
partitions started at 23:01, the tops' at 23:18, and the project's own checks
beside them; the run ended at 00:21.

Both revision B partition runs of the sign-off command stopped 40 seconds in.
A kill that was meant for two runs of the same command on an ECO experiment
(``pkill`` on the command line ``signoff run signoff/rte_slice_b.toml``, and
the planner's likewise) matched them too. ``scripts/signoff.sh`` therefore
lists ``FAIL B signoff rte_slice`` and ``FAIL B signoff rte_planner``, and
make ended with an error. The top of revision B reads its partitions'
records for the ``levels`` item, and found none. The two partition runs were
started again by hand at 00:32 with the command that ``scripts/signoff.sh``
uses (``signoff run signoff/CONFIG.toml --record -j 3 --out
build/signoff/CONFIG``), on the same databases; their verdicts are below.

Results
-------

.. code-block:: text

   rte_slice      SIGNOFF PASS: 28 passed
   rte_planner    SIGNOFF PASS: 28 passed
   rte            SIGNOFF PASS: 29 passed
   rte_b          SIGNOFF OPEN: 28 passed; open: drc, levels
   rte_slice_b    stopped 40 s in (see above); by hand: SIGNOFF OPEN,
                  26 passed; open: frozen, routing, drc
   rte_planner_b  stopped 40 s in (see above); by hand: SIGNOFF OPEN,
                  26 passed; open: frozen, routing, drc

   own checks (scripts/signoff.sh summary): every step passed, at both
   revisions: layout targets at every level, flat timing, scan shift at
   every level, the four-state reset check on RTL and final netlists, and
   the bad inputs of flat timing, scan shift and the reset check

Every level was compared with run 15, whose ``make signoff`` reused
databases built by earlier commits:

- final netlists (``6_final.v``) of all three levels, for both revisions:
  equal byte for byte;
- SPEF of all three levels, and of revision B's partitions: equal but for
  the ``*DATE`` line;
- GDS of all three levels, for both revisions: equal once the dates in the
  library and structure headers (GDSII records BGNLIB and BGNSTR) are set to
  zero, and the same length;
- the sign-off logs of ``rte_slice``, ``rte_planner`` and ``rte``, sorted:
  equal but for the folder named in their first line;
- flat timing's reports at both corners and in both modes: equal but for
  the paths in the command files.

So every figure of run 15 is also run 16's, and the databases on which
``signoff run --release`` gave its verdicts (run 15's record) are run 16's
byte for byte apart from those dates; ``--release`` was not run on run 16's
folders.

============================================  ============
Revision A, run 16 (the same as run 15)
============================================  ============
slice setup, hold (sign-off)                  +9.7, +3.3 ps
planner setup, hold (sign-off)                +15.2, +3.2 ps
top setup, slow, functional (sign-off)        +64.4 ps
top hold, fast (sign-off)                     +7.7 ps
top clock slew, port skew (sign-off)          36.7, 21.3 ps
top static drop (sign-off)                    1.13%
flat setup, slow, functional                  +32.5 ps
flat hold, fast, both modes                   +3.4 ps
flat ``clk_core`` insertion, skew, slow       509.4, 92.5 ps
flat ``clk_core`` insertion, skew, fast       358.2, 97.9 ps
flat ``clk_upd`` insertion, skew, slow        222.7, 22.3 ps
============================================  ============

With this run, revision A passes the sign-off command at every level and
every check of the project's own passes in one ``make signoff`` from an
empty ``build/``, as closure required. Its build took 94 minutes at two
levels side by side and six threads each, and the whole run 174 minutes.

Release 1.0
-----------

Release 1.0 is not signed off. Run 16 is its ``make signoff`` from a clean
checkout: revision A passes at every level of the sign-off command and every
check of the project's own passes at both revisions; revision B is open at
every level on rows that ``signoff/pending`` lists. The verdicts of
``signoff run --release`` on these databases are those of run 15's record
(the same bytes but for header dates): ``rte`` SIGNOFF PASS with 30 checks,
``rte_b`` SIGNOFF FAIL on drc and levels, ``rte_slice_b`` and
``rte_planner_b`` SIGNOFF FAIL on frozen, routing and drc; revision A's
partitions passed it with 29 checks at commit 91c3a29 on the same
databases. Run 17 then cleared the planner's routing and drc rows and
halved the slice's markers; revision B still needs [frozen] M1 at both
partitions, and the slice's routing and drc, before it can pass.

Run 18 (``runs/run18_release.rst``) is the later ``make signoff`` of release
1.0, at commit c312f9d, with ``--release`` on all six configurations; its
record replaces this section's.
