Run 22: release 1.1
===================

Run 22 is the ``make signoff`` of release 1.1: ``make -j2 signoff
FLOW_THREADS=6`` in a fresh clone of commit 8bff8ae, whose ``build/`` was
linked to a new, empty folder, started at 19:35 at the beginning of a
session. Commit 8bff8ae holds every change of runs 19 to 21 (revision B
routed on revision A's vias, the slice's hold floors, the layer XOR and the
port budget check in ``make signoff``). After it, ``signoff run --release``
ran on all six configurations in the same checkout, each with a folder of
its own and without ``--record``.

An earlier ``make signoff`` of the same commit, started in the session
before on another machine, was ended by the replacement of that machine
after the four partitions had passed the sign-off command and before the
tops' verdicts; its folders went with the machine, and no figure below
comes from it.

How the run ran
---------------

The planner's stages ended with its views at 20:06 and the slice's at
20:17, side by side at six threads each; revision B's ECO steps followed
(planner views 20:13, slice views 20:32). The top ran from its floorplan at
20:18 to its GDS at 20:54, revision B's top was streamed at 20:55, and the
top's views were written at 20:55, so the build took 80 minutes. The
sign-off of both revisions' partitions ran from 20:55 to 21:12, the tops'
from 21:12 to 22:20 (drc 4,112 s at each), and the project's own checks
beside them; the run ended at 22:21 (165 minutes in all) with the summary
line "signed off: yes" and no error from make.

Revision B's routing passes found, pass by pass, 21, 1, 2 and 0 spacing
markers at the slice and 3 and 0 at the planner (as in run 20); the ECO
rewired 49 pins at the slice and 55 at the planner.

The ``--release`` runs of all four partitions started at 20:35 with ``-j
2``, beside the top's build, on partition databases that were final by
then, and ended between 20:54 and 20:58. The tops' ``--release`` runs
started at 22:21 with ``-j 3``, after ``make signoff``, and ended at 23:25 (64 minutes, drc most of it).

Results
-------

.. code-block:: text

   make signoff, commit 8bff8ae (scripts/signoff.sh summary):
   PASS  A  signoff rte_slice       SIGNOFF PASS rte_slice: 28 passed
   PASS  A  signoff rte_planner     SIGNOFF PASS rte_planner: 28 passed
   PASS  A  signoff rte             SIGNOFF PASS rte: 29 passed
   PASS  B  signoff rte_slice_b     SIGNOFF PASS rte_slice_b: 29 passed
   PASS  B  signoff rte_planner_b   SIGNOFF PASS rte_planner_b: 29 passed
   PASS  B  signoff rte_b           SIGNOFF PASS rte_b: 30 passed
   pass  A, B  layout targets, every level
   pass  B     layer XOR rte_slice, rte_planner, rte (19 layers below V1 equal at each)
   pass  A, B  flat timing, port budgets
   pass  A, B  scan shift, every level
   pass  A, B  reset X, RTL and final netlists
   pass  -     bad inputs of flat timing, scan shift, reset X, layer XOR,
               port budgets and the V1 check (each failed as expected)
   signed off: yes

   --release, commit 8bff8ae, on run 22's folders:
   rte_slice      SIGNOFF PASS: 29 passed
   rte_planner    SIGNOFF PASS: 29 passed
   rte_slice_b    SIGNOFF PASS: 30 passed
   rte_planner_b  SIGNOFF PASS: 30 passed
   rte            SIGNOFF PASS: 30 passed
   rte_b          SIGNOFF PASS: 31 passed

The sign-off command's figures (``report.json`` of each run in
``build/signoff``):

=================  ==========  =========  ==========  =========  ==========
Configuration      Setup (ps)  Hold (ps)  Clock slew  Port skew  Static drop
=================  ==========  =========  ==========  =========  ==========
``rte_slice``      +9.653      +3.349     40.8 ps     46.2 ps    0.451%
``rte_planner``    +15.234     +3.208     17.8 ps     15.0 ps    0.375%
``rte``            +57.336     +7.249     37.7 ps     21.5 ps    1.086%
``rte_slice_b``    +9.665      +3.349     40.8 ps     46.2 ps    0.451%
``rte_planner_b``  +15.185     +3.122     17.8 ps     15.0 ps    0.375%
``rte_b``          +57.336     +7.249     37.7 ps     21.5 ps    1.086%
=================  ==========  =========  ==========  =========  ==========

These equal the figures that the README gave for run 18 (revision A's
partitions), run 20 (revision B's partitions) and run 21 (the top), to the
digits recorded there. The [frozen] item passed at ``rte_slice_b`` (36 M1
changes allowed by its exceptions), ``rte_planner_b`` (51) and ``rte_b``,
and drc passed at every level (the tops in the 331 windows that the command
draws).

The project's own checks (``build/signoff`` log of ``make signoff``):

==============================================  ==========================
Run 22                                          Figure
==============================================  ==========================
slice: utilization, spares, SLVT (A and B)      52.1%, 2.64% / 12.3 um, 18.8%
planner: utilization, spares, SLVT (A and B)    54.2%, 2.15% / 12.0 um, 18.4%
top: spares, SLVT (A and B)                     12.31% / 12.5 um, 6.2% of 3,732 cells
flat setup, slow, functional (A, B)             +33.2, +30.1 ps
flat hold, slow and fast, both modes (A, B)     +7.2 and +3.4, +7.2 and +3.4 ps
flat ``clk_core`` insertion, slow / fast (A)    509.9 / 359.6 ps
flat ``clk_core`` skew, slow / fast (A, B)      91.6 / 99.4, 91.6 / 99.5 ps
flat ``clk_upd`` insertion and skew, slow (A)   222.7, 22.3 ps
slice input budgets, fast corner (A)            every group within its budget;
                                                ``lk_row`` +20.28 ps, ``lk_bank``
                                                +20.56 ps, ``cmd_leaf`` +5.51 ps
                                                above its 10 ps
==============================================  ==========================

The top's layout is ``runs/layout_rte_run22.png``, drawn by
``scripts/layout_picture.py`` from run 22's routed DEF.

The 277 signal pins of run 22's top abstract (``build/views/a/rte/rte.lef``,
and revision B's) were compared with the pin table of the integration guide
by a script run once outside the flow and not kept: every pin stands on the edge and
layer that the table names, and the first and last bit of every row lie
within 0.05 um of the positions that it gives; the same script flagged a row
moved by 2 um.

Release 1.1
-----------

Release 1.1 is commit 8bff8ae. Run 22 is its ``make signoff`` from a clean
checkout, started early in a session: both revisions are SIGNOFF PASS at
every level, every check of the project's own passes at both revisions, and
``signoff run --release`` gives SIGNOFF PASS at all six. ``signoff/pending``
is empty.

What stays weak, as listed before: the fast corner's flat ``clk_core`` skew
is 99.4 ps (99.5 ps at revision B) against the 100 ps that
``scripts/flat_timing.py`` applies beyond the requirements; at the fast
corner the slice's ``lk_bank``, ``lk_row``, ``lk_copy`` and ``lk_valid``
arrive 15 to 25 ps above the 5 ps margin of the hold floors, since flat timing and the slice's own session
time the same paths apart, and ``cmd_leaf`` keeps 5.51 ps over its 10 ps
budget (the constraints document, Partition budgets); the
[frozen] exception lists of revision B name the nets that the change joins or
cuts one by one and have to follow the run; and the mutant survivors listed
in the test plan stand.
