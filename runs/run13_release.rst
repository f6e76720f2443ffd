Runs 13 and 14: ``make signoff`` for release 1.0
================================================

Run 13 is the second ``make signoff`` from a clean checkout whose ``build/``
started empty, now on the top's clock steps of commit 2a37044. Its top failed
port skew and flat skew on one tap of the south channel that spanned the die;
run 14 is ``make signoff`` again in the same checkout on commit 21733bf, which
splits that tap in three.

What changed since run 12
-------------------------

Top clock (commit 2a37044, ``flow/rte/clock_reach.tcl`` and
``flow/rte/clock_outliers.tcl``). Run 12's top kept ``spare_41_sdfhx1``
132.6 um from its leaf buffer, which stood at the centre of that flop and three
lookup registers 175 um away (clock slew 71.8 ps), and
``u_lookup/slice_line[4]`` on ``clkleaf_twin_45``, a twin that had inherited an
82.9 um wire from its parent, 59.2 ps after the port registers' mean (port skew
limit 47.2 ps). Three steps were added after the common tree steps:

* a sink more than 40 um from the centre of its leaf's other sinks is split off
  onto a leaf buffer of its own, which the existing steps then join to a leaf
  beside it or repeat out to it (five spare flops in run 13; ``spare_41`` joined
  a leaf 5.0 um away);
* every register of the top is timed at the slow corner on placement
  parasitics, and one clocked more than 30 ps after the median or 40 ps before
  it moves to a leaf within 20 um (35 um for a spare flop) whose sinks are
  clocked within 15 ps of the median (``slice_line[4]``, ``[6]`` and ``[8]``
  among 18 registers);
* a lone leaf that no leaf takes hangs, at the head of its repeaters, from the
  clock buffer within 60 um that brings it nearest the median
  (``spare_26_sdfhx1``, 44.6 ps after every other sink at global route without
  this step).

On run 12's placement at global route (one corner a session), the top's
registers spanned 431.2 to 513.1 ps at the slow corner and 252.7 to 334.2 ps at
the fast one, against 431.8 to 557.7 ps and 253.1 to 386.9 ps in run 12.

South channel in three taps (commit 21733bf, ``flow/rte/clock_tree.tcl``), from
run 13 below.

How the runs ran
----------------

A clean checkout of commit b90d2dd beside the project, with ``build/`` a link
to an empty folder under ``/var/cache``, built both partitions with ``make -j2
FLOW_THREADS=6 flow-rte_slice-abstract flow-rte_planner-abstract`` from 11:10
to 12:11. Their placed, clock-tree, global-route and final databases and LEF
views are bit for bit those of run 11's slice and run 10's planner (``sha1sum``
of ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb`` and the LEF);
the GDS files were not compared. The checkout then moved to commit 91c3a29,
whose changes since b90d2dd lie in ``flow/rte`` and ``signoff/pending`` and are
read by no partition stage, and ``make -j2 signoff FLOW_THREADS=6`` found both
partitions up to date and built the top from synthesis, revision B, the views
and every sign-off (run 13, 12:11 to 14:50).

For run 14 the checkout moved to commit 21733bf, whose only flow change is the
south channel's taps in ``flow/rte/clock_tree.tcl``, read by the tree step
alone. The top was taken again from its tree on run 13's placement in a build
folder of its own, at six threads as in ``make signoff``, with that file as
committed but for one digit of a comment; its folder replaced run 13's top,
its stamps were rewritten from the stage hashes of commit 21733bf (synthesis,
floorplan and placement unchanged by the change), and ``make -j2 signoff
FLOW_THREADS=6`` found every level's stages up to date but the top's views, and
ran revision B's top, the views and every sign-off again.

``signoff run --release`` ran on both partitions at commit 91c3a29 beside run
13, on the databases that runs 13 and 14 share.

Run 13's results
----------------

.. code-block:: text

   rte_slice      SIGNOFF PASS: 28 passed
   rte_planner    SIGNOFF PASS: 28 passed
   rte_slice_b    SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte_planner_b  SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte            SIGNOFF FAIL: 28 passed; failed: clocks
   rte_b          SIGNOFF FAIL: 27 passed; failed: clocks; open: drc, levels

   --release, commit 91c3a29:
   rte_slice      SIGNOFF PASS: 29 passed
   rte_planner    SIGNOFF PASS: 29 passed

The top's clock slew passed (40.6 ps at the typical corner, run 12: 71.8 ps),
as did drc, slack (setup +67.1 ps functional and +76.2 ps in shift at the slow
corner, hold +9.2 ps at the fast one), static drop (1.08%) and every other
check but port skew: ``u_lookup/lk_bank[0]`` came 50.6 ps after the port
registers' mean of 400.6 ps at the slow corner, 8 of 143 port registers over
47.2 ps. Flat timing met setup and hold at both corners in both modes, but
``clk_core`` skew was 107.3 ps at the slow corner and 122.8 ps at the fast
one, from ``u_lookup/capture_leaf[108]`` at 400.5 ps (234.5 ps) to a slice
register at 507.8 ps (357.2 ps). Every other project check passed: layout
targets at every level of both revisions, scan shift, the four-state reset
check on RTL and netlists, and each check's bad inputs.

Both misses sit on one tap. ``clk_tap_south`` served 250 registers across the
whole south channel, from x = 67 to 462 um, and the tree builder hung the west
end's leaves from one level-1 buffer whose net ran 158 um: the lookup registers
there (``lk_row``, ``lk_bank``, ``transport_leaf[0]`` to ``[5]``) came 86 ps
after the east end's ``capture_leaf`` registers on the same tap, which sat on a
leaf beside their level-1 buffer. The tap trim after routing then put one
delay buffer in front of the tap where run 12's had put two (22.0 ps early
against a step of 19.3 ps, against 30.2 ps in run 12): in flat timing the
earliest ``capture_leaf`` register came 19.9 ps earlier than in run 12, while
the slices' earliest registers moved by 0.3 to 5.2 ps. A trim that judged
each region tap by the midpoint of its earliest and latest register, in place
of the mean, was tried on run 13's routed top and left the flat skew at
107.3 ps, since it put the same buffer count on this tap, and was not kept.

Commit 21733bf splits the south channel into three stretches of a third of
the die, each on a tap of its own (68, 143 and 39 registers). On run 13's
placement at global route the top's registers then spanned 443.4 to 491.3 ps
at the slow corner and 270.3 to 335.0 ps at the fast one, and setup was
+43.6 ps.

Run 14's results
----------------

.. code-block:: text

   rte_slice      SIGNOFF PASS: 28 passed
   rte_planner    SIGNOFF PASS: 28 passed
   rte_slice_b    SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte_planner_b  SIGNOFF OPEN: 26 passed; open: frozen, routing, drc
   rte            SIGNOFF PASS: 29 passed
   rte_b          SIGNOFF OPEN: 28 passed; open: drc, levels

   --release, commit 21733bf:
   rte_slice_b    SIGNOFF FAIL: 27 passed; failed: frozen, routing, drc
   rte_planner_b  SIGNOFF FAIL: 27 passed; failed: frozen, routing, drc
   rte            SIGNOFF PASS: 30 passed
   rte_b          SIGNOFF FAIL: 29 passed; failed: drc, levels

The partitions' figures are run 13's, since their databases are the same:
slice setup +9.7 ps, hold +3.3 ps, clock slew 40.8 ps, port skew 46.2 ps,
static drop 0.45%; planner setup +15.2 ps, hold +3.2 ps, clock slew 17.8 ps,
port skew 15.0 ps, static drop 0.37%. Revision B's partitions fail only the
rows that ``signoff/pending`` lists, with the same markers as run 11 (drc 9 at
the slice, 5 at the planner).

The top passed every check: clock slew 36.7 ps at the typical corner
(run 13: 40.6 ps), port skew 25.8 ps against 47.2 (run 13: 50.6 ps), slack
(setup +60.4 ps functional and +71.2 ps in shift at the slow corner, hold
+9.0 ps at the fast one), drc, routing, LVS, mutants and static drop
(1.13%). The port registers' mean clock arrival at the slow corner is
408.7 ps. Revision B's top passed the same checks, [frozen] among them, and
is open only on drc (the B partitions' corner-spacing markers, one on M2 and
eight on M3, in the streamed GDS) and levels (both B partitions open).

Flat timing of run 14 (``scripts/flat_timing.py`` in ``make signoff``): setup
+28.6 ps and hold +15.1 ps at the slow corner, setup +219.5 ps and hold +3.4 ps
at the fast one in the functional mode (shift: +71.2 and +22.9 ps, +278.6 and
+3.4 ps). ``clk_core`` insertion 509.3 ps and skew 94.9 ps at the slow corner,
both met; ``clk_upd`` 222.7 ps and 22.3 ps. At the fast corner the ``clk_core``
skew is 113.8 ps, over the 100 ps that the script also applies there: the
earliest sink is ``spare_74_sdfhx1`` at 244.4 ps, the top's registers start at
251.4 ps, and the slices' registers span 273.2 to 358.2 ps, the slices alone
85.0 ps. The trim balances the taps at the slow corner, and the top's
wire-heavy branches come earlier against the slices' buffer-heavy trees at the
fast corner than at the slow one; it stayed in ``signoff/pending`` until run 15
(``runs/run15_fast_skew.rst``) closed it. Every other
project check passed at both revisions: layout targets (the top's spares
12.40% within 12.5 um, SLVT 6.2% of 3,680 cells), scan shift through every
chain, the four-state reset check on RTL and final netlists, and each check's
bad inputs.

``scripts/port_arrivals.sh fast`` on the flat session of the same top (taken
in its own build folder before ``make signoff``) put ``cmd_leaf`` 13.9 ps and
``lk_leaf`` 20.9 ps after the slices' mean, inside their 10 ps budgets, and
``lk_bank``, ``lk_row``, ``lk_copy`` and ``lk_valid`` 17.6, 15.9, 7.9 and
6.0 ps before it, under their 0 ps budgets, while flat hold is met.

The three worst setup paths of the top at the slow corner in the functional
mode run from the west edge's ``lk_req_index[2]`` to ``u_lookup/lk_copy[2]``
(+60.4 ps), ``lk_row[17]`` (+65.7 ps) and ``lk_row[20]`` (+66.1 ps). The
330 ps input delay leaves the rest of the cycle to the index bit's fan-out:
four placement buffers, one of them a BUFx2 driving 15 loads at 132 ps of
slew (111 ps of delay), before the bank decode. The partitions' worst paths
are those of runs 11 and 10 (``runs/run10_release.rst``).

Release 1.0
-----------

Release 1.0 is not signed off. Run 14 is its ``make signoff`` at commit
21733bf; revision A passes at every level of the sign-off command (slice, planner and top SIGNOFF PASS),
revision B is open at every level on rows that ``signoff/pending`` lists
([frozen] M1, routing and drc beside the new wires, and at the top levels and
drc from the B partitions), and the project's flat timing fails on the fast
corner's skew, also listed. ``signoff run --release`` needs every item closed,
so it fails both B partitions and the top of revision B (drc and levels); it
passes the top of revision A (30 checks). The runs on both tops finished in
the next session, on the same databases at commit 21733bf (17:01 to 18:20,
three jobs each), and their verdicts are the ones above.
