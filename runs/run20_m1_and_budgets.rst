Runs 20 and 21: revision B on revision A's vias, and slice budgets that the top keeps
====================================================================================

Both runs start from revision A's partitions of run 18 (commit c312f9d) and
were run by hand, stage by stage, not by ``make signoff``: run 21 at commit
e416b4e, run 20 at commit 7feaa99 (its first try, at commit e416b4e, is
given where it differs).
Run 21 built the top again on the slice's new views (``python3 flow/stage.py
rte STAGE`` from floorplan to final, six threads). Run 20 made revision B's
partitions with ``flow/eco.py`` (synthesis, ECO and views at four threads) on
run 18's revision A partitions, and streamed revision B's top from run 21's
top. The sign-off command ran on ``rte`` (run 21), ``rte_slice_b``,
``rte_planner_b`` and ``rte_b``, with ``--record``; revision A's partitions
are run 18's, whose sign-off records ``rte`` read for its levels item.

M1 at revision B
----------------

``scripts/v1_changes.py`` counted the V1 vias that run 19's revision B
changed against revision A, by cause, before the fix was chosen. Its counts
of overhanging pads equal the shapes that the layer XOR found (slice 65,
planner 84); the [frozen] report listed the same nets.

.. code-block:: text

   run 19, overhanging V1 pads added / removed     slice     planner
   net that lost a pin, routed anew                 1 / 0     0 / 1
   net that gained a pin, routed in full            3 / 3     9 / 6
   neighbour routed again by a pass (clock leaf)   11 / 12    6 / 5
   spare pin (tie via moved, output via new)       26 / 9    37 / 20

The fix (commit f8b35d9; Revision B, Vias on M1) lands every pin that the
change routes on its revision A via or inside the pin. On run 20:

.. code-block:: text

   rte_slice    V1 changes 144, of which 0 change M1; XOR PASS: 19 layers below V1 equal
   rte_planner  V1 changes 178, of which 0 change M1; XOR PASS: 19 layers below V1 equal
   rte          XOR PASS: 19 layers below V1 equal (run 21's top, streamed with both)

The planner's ``u_response/reserved_tie``, which the change leaves without a
load, lost its only via in an earlier try of the same rule (1 shape in the
XOR), and keeps it since, with an M2 stub. The [frozen] tables now name the
change's own nets (``eco_*``), the spare sites' tie nets and, one by one, the
14 and 25 nets that the change joins or cuts at the slice and the planner;
[frozen] passes at both (``listed`` fails on a name that matches no change,
so the lists follow the run).

Spacing markers
---------------

.. code-block:: text

   markers found by the passes' checks, pass by pass
   rte_slice     21, 1, 2, 0   (net2863 routed again as a neighbour in pass 2)
   rte_planner   3, 0          (a marker against clknet_leaf_22_clk_core_regs
                                cleared by moving beat_data[51], the clock net held)

   first try, commit e416b4e
   rte_slice     21, 1, 1, 1, 1   (u_merge/_0635_ against net2863, Corner Spacing on M2)
   rte_planner   4, 2, 1, 0       (net835 routed again as a neighbour in pass 2)

At commit e416b4e the marker that was left stood between the change's net
``u_merge/_0635_``, whose pin keeps revision A's overhanging via, and
``net2863``, a buffered scan-enable net that revision A reaches on the flops'
M2 ``SE`` shapes, some through a VIA23 and two through M2 wires that end on
the pin, so the passes did not route it again. Commit 7feaa99 keeps those
accesses as well, and the slice's last pass found no marker.

Sign-off
--------

.. code-block:: text

   rte            SIGNOFF PASS: 29 passed (run 21; setup +57.3 ps SS, hold +7.2 ps FF,
                  clock slew 37.7 ps, port skew 21.5 ps, static drop 1.09%, drc clean
                  in 331 of 1652 windows)
   rte_planner_b  SIGNOFF PASS: 29 passed (run 20)
   rte_slice_b    SIGNOFF PASS: 29 passed (run 20; setup +9.7 ps SS, hold +3.3 ps FF;
                  merge loop 184.8 ps at the slow corner, scripts/merge_loop.tcl)
   rte_b          SIGNOFF PASS: 30 passed (run 20's partitions with run 21's top;
                  levels met, drc clean in 331 of 1652 windows)

   signoff run --release, without --record
   rte_slice_b    SIGNOFF PASS: 30 passed
   rte_planner_b  SIGNOFF PASS: 30 passed

   first try, commit e416b4e
   rte_planner_b  SIGNOFF PASS: 29 passed
   rte_slice_b    routing: Corner_Spacing 1 on M2 (net2863 and u_merge/_0635_);
                  stopped after routing for commit 7feaa99

   own checks of revision B (run 20's partitions with run 21's top), run one by
   one as scripts/signoff.sh runs them: layout targets of both partitions, flat
   timing (setup +30.1 ps slow, hold +3.4 ps fast, clk_core skew 91.6 ps and
   99.5 ps), port budgets (PASS), scan shift at every level, four-state reset
   on the RTL and the final netlists: every one passed

The first sign-off of the slice at commit 7feaa99 failed routing and was
stopped, since ``signoff/pending`` still held the slice's routing row with
nothing failing under it; the row was removed and the run started again.

Budgets at the slice inputs
---------------------------

Run 21's top, built on the slice's floored views, against run 18's top
(``scripts/port_budgets.py`` on ``scripts/port_arrivals.sh`` of the flat
session, fast corner):

.. code-block:: text

   port group   budget   run 18    run 21
   lk_bank           0   -17.55    +20.56
   lk_row            0   -15.93    +20.28
   lk_copy           0    -7.86    +29.48
   lk_valid          0    -5.96    +29.83
   cmd_leaf         10   +13.94    +15.51
   lk_leaf          10   +20.89    +22.59
   PORT BUDGETS PASS (run 21; slow corner from +58.16 at cmd_row)

   flat timing, run 21: slow setup +33.2 ps, fast hold +3.4 ps,
   clk_core skew 91.6 ps slow, 99.4 ps fast; FLAT TIMING PASS

The top's hold repair inserted 246, 35 and 37 delay buffers in its three
rounds (run 18: 232, 33 and 19). A first try that floored the planner's views
as well failed flat timing at the slow corner (setup -79.9 ps, 67 endpoints,
``rsp_tready`` to ``u_egress``), so only the slice carries floors. The
message of commit e416b4e quotes that first try's ``lk_bank`` figure
(+20.39 ps); the table above is run 21's.

A plain route
-------------

Revision B's change was routed once on run 18's slice with every other net a
regular net, as revision A's post-route repair routes its own nets, and run
to its end at four threads: 39 minutes, 337, 189, 188 and 0 violations over
four iterations, peak 13.0 GB. A check of the whole block found the same 206
markers as on revision A, so it added none, but the router routed 136 nets
again, 97 of them outside the change (62 clock nets, most of them in the
queue's entry clock trees), moved V1 vias on 112 nets (167 overhanging pads
added or removed) and left 155 M1 shapes different in the layer XOR. It is
not kept. Holding the other nets with a fixed wire type instead stopped in
the router's first iteration on a pin without an access point, since the
router routed those nets all the same.

Not done
--------

Revision A's partitions were not signed off again (their databases are run
18's). ``signoff run --release`` was not run on ``rte`` or ``rte_b``, and
``make signoff`` did not run end to end at this commit: release 1.1 is the
next clean run.

``runs/layout_rte_run21.png`` is run 21's top (``scripts/pictures.mk`` on its
DEF).
