Run 15: the top's tap trim on both corners
==========================================

Run 15 is ``make signoff`` in the checkout of runs 13 and 14, moved to commit
0afd680, whose only flow change is the top's tap trim after routing. It closes
the one own check that run 14 failed: flat ``clk_core`` skew at the fast
corner.

What changed since run 14
-------------------------

Run 14's flat timing spread ``clk_core``'s sinks over 94.9 ps at the slow
corner and 113.8 ps at the fast one. At the fast corner the earliest sinks
were two spare flops (from 244.4 ps) and the top's south-channel registers
(from 251.4 ps),
and the latest the slices' registers (to 358.2 ps); at the slow corner the
same top registers stood in the middle of the slices' spread. The trim after
routing (``flow/rte/clock_trim.tcl``) balanced each tap's mean at the slow
corner alone. A tap's delay is wire and buffers in proportions that differ
from tap to tap, and the top's long channel wires keep more of their delay at
the fast corner than the slices' buffer trees do, so one buffer count a tap
cannot match the means at both corners.

Commit 0afd680 adds ``flow/rte/clock_window.tcl``. In the repair stage, before
the trim, two sessions with one corner loaded each (slow, then fast) extract
the routed top and write, for every tap, the earliest, latest and mean arrival
of the sinks that it serves and the delay of one of its delay buffers; a
partition's sinks are its clock pin's arrival plus the earliest and latest
clock tree paths of its view for that corner. The trim first plans as before
(each tap to the slow corner's mean), then refines the plan one buffer at a
time, on any tap, as long as the wider of the two corners' windows (earliest
to latest sink over all taps) narrows by more than 0.5 ps, or it stays and the
narrower one narrows; a tap may take up to three buffers more or fewer than
the mean plan, and lose no buffer that the plan did not give it. ``flow/stage.py``
now counts the trim's two scripts as inputs of the top's repair stage only,
since no earlier stage reads them.

On run 14's routed top the estimate went from 106.0 ps at the slow corner and
104.5 ps at the fast one (mean plan) to 106.0 and 85.7 ps (refined), by two
more buffers on ``clk_tap_below_u_planner`` and ``clk_tap_column_264``, and
one more on ``clk_tap_column_343``, ``clk_tap_south_1`` and
``clk_tap_south_2``. The estimate reads the slow corner's window 11 ps wider
than flat timing does, since the slice view's clock tree paths span 94.0 ps
at the slow corner where the slice's own sinks span 85.6 ps in flat timing.

How the run ran
---------------

The repair, final and view stages of the top ran on run 14's routed database
(``5_2_routed.odb``) in a build folder of their own, at six threads as in
``make signoff`` and with the scripts of commit 0afd680 (17:06 to 17:43 with
the flat timing). That folder's top replaced run 14's in the release checkout,
which moved to commit 0afd680, and the top's stage stamps were rewritten from
that commit's stage hashes: the stages up to routing read neither changed
script, and their databases are run 14's. ``make -j2 signoff FLOW_THREADS=6``
then found every partition stage and every top stage up to date, ran revision
B's ECO steps again (``flow/eco.py``, one of their inputs, had changed by one
line; the patched netlists and LEF views came out bit for bit as before, the
databases and GDS files differ in their bytes and were not compared further),
revision B's top, the views and every sign-off (18:21 to 20:12).

Results
-------

.. code-block:: text

   rte_slice      SIGNOFF PASS: 28 passed
   rte_planner    SIGNOFF PASS: 28 passed
   rte_slice_b    SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte_planner_b  SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte            SIGNOFF PASS: 29 passed
   rte_b          SIGNOFF OPEN: 28 passed; open: drc, levels

   own checks (scripts/signoff.sh summary): every step passed, at both
   revisions: layout targets at every level, flat timing, scan shift at
   every level, the four-state reset check on RTL and final netlists, and
   the bad inputs of flat timing, scan shift and the reset check

The partitions' figures are those of runs 13 and 14 (slice setup +9.7 ps,
hold +3.3 ps, clock slew 40.8 ps, port skew 46.2 ps, static drop 0.45%;
planner setup +15.2 ps, hold +3.2 ps, clock slew 17.8 ps, port skew 15.0 ps,
static drop 0.37%), and revision B's partitions fail the same rows with the
same markers (drc 9 at the slice, 5 at the planner; [frozen] M1 33 and 49 new
V1 pads).

============================================  ============  ============
Top and flat timing                           Run 14        Run 15
============================================  ============  ============
top setup, slow, functional (sign-off)        +60.4 ps      +64.4 ps
top setup, slow, shift (sign-off)             +71.2 ps      +71.2 ps
top hold, fast (sign-off)                     +9.0 ps       +7.7 ps
top clock slew, typical (sign-off)            36.7 ps       36.7 ps
top port skew (sign-off, worst corner)        25.8 ps       21.3 ps
port registers' mean arrival, slow            408.7 ps      416.6 ps
top static drop (sign-off)                    1.13%         1.13%
top cells (``scripts/check_floorplan.py``)    3,680         3,695
top spare share                               12.40%        12.35%
flat setup, slow, functional                  +28.6 ps      +32.5 ps
flat hold, slow, functional                   +15.1 ps      +11.1 ps
flat hold, fast, both modes                   +3.4 ps       +3.4 ps
flat ``clk_core`` insertion, slow             509.3 ps      509.4 ps
flat ``clk_core`` skew, slow                  94.9 ps       92.5 ps
flat ``clk_core`` insertion, fast             358.2 ps      358.2 ps
flat ``clk_core`` skew, fast                  113.8 ps      97.9 ps
flat ``clk_upd`` insertion and skew, slow     222.7, 22.3   222.7, 22.3
============================================  ============  ============

The trim's measurement sessions read the top's own taps on the routed
database before the trim at 361.9 to 444.6 ps at the slow corner and 228.3 to
287.3 ps at the fast one. The repair step then put in 30 trim buffers over 12
taps (run 14: 23) and 19 hold buffers, and rerouted 80 nets;
the detailed router ended with no violation. At the fast corner the earliest
sink is now ``u_lookup/transport_leaf[109]`` at 260.2 ps (run 14:
``spare_74_sdfhx1`` at 244.4 ps); the spare flops start at 261.5 ps and the
latest sink is still a ``u_slice1`` register at 358.2 ps, so 2.1 ps are left
under the script's limit there. At the slow corner the top's own sinks span
424.4 to 481.7 ps, inside the slices' 416.8 to 509.4 ps. Revision B's flat
timing (the top with the B partitions) gives 92.6 and 98.0 ps, and setup
+29.4 ps at the slow corner.

The three worst setup paths of the top at the slow corner in the functional
mode all start at the west edge's ``lk_req_index[2]`` and end at
``u_lookup/lk_row[1]`` (+64.4 ps), ``lk_copy[2]`` (+65.2 ps) and
``lk_row[2]`` (+68.3 ps): the 330 ps input delay leaves the rest of the cycle
to the index bit's fan-out, through a BUFx2 placement buffer that drives 15
loads at 132 ps of slew before the bank decode, as in run 14. The
partitions' worst paths are those of runs 11 and 10
(``runs/run10_release.rst``).

``scripts/port_arrivals.sh fast`` on the flat session of the same top (taken
in its own build folder) gives the figures of run 14 for every lookup and
command input: ``cmd_leaf`` 13.9 ps and ``lk_leaf`` 20.9 ps after the
slices' mean, inside their 10 ps budgets; ``lk_bank``, ``lk_row``,
``lk_copy`` and ``lk_valid`` 17.6, 15.9, 7.9 and 6.0 ps before it, under
their 0 ps budgets, while flat hold is met.

Revision B's routing markers
----------------------------

One try was made beside run 15 to clear the corner-spacing markers beside
revision B's new wires: the slice's ECO script with the held nets' global
guides kept and put back when the nets are released, followed by one plain
pass of the detailed router over every net (run 10's record says that a plain pass
without guides left 14,470 nets open). The router stopped with DRT-0218
("Guide is not connected to design") on the nets whose guides were put back,
and the try was not kept; the markers stay listed in ``signoff/pending``.

Release 1.0
-----------

Release 1.0 is not signed off. Run 15 is its ``make signoff`` at commit
0afd680: revision A passes at every level of the sign-off command and every
check of the project's own passes at both revisions; revision B is open at
every level on rows that ``signoff/pending`` lists ([frozen] M1, routing and
drc beside the new wires, and at the top levels and drc from the B
partitions). ``signoff run --release``, which needs every item closed, ran on
run 15's databases at commit 0afd680 (three jobs each, 19:23 to 21:14):

.. code-block:: text

   rte_slice_b    SIGNOFF FAIL: 27 passed; failed: frozen, routing, drc
   rte_planner_b  SIGNOFF FAIL: 27 passed; failed: frozen, routing, drc
   rte            SIGNOFF PASS: 30 passed
   rte_b          SIGNOFF FAIL: 29 passed; failed: drc, levels

Revision A's partitions are the databases on which ``--release`` passed with
29 checks at commit 91c3a29 (``runs/run13_release.rst``); it was not run on
them again. The top of revision A passes the release bars; revision B fails
them on the listed rows only.

Run 15 does not come from an empty ``build/`` at commit 0afd680: its top
reuses run 14's routed database and its partitions run 13's, each built by
the stages of their own commits, which commit 0afd680 leaves unchanged. A
``make signoff`` from an empty ``build/`` on the current flow has not been
run.
