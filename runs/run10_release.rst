Runs 10 to 12: the first ``make signoff`` from an empty build
==============================================================

Run 10 is the first run of ``make signoff`` from a clean checkout whose
``build/`` started empty. Run 11 takes the slice again from its clock tree with
the fix that run 10 called for, and revision B's slice on it. Run 12 takes the
top again on run 11's slice.

What changed since run 9
------------------------

Slice input hold (commit 8b1c688). With a minimum input budget of 0 ps the
slice's command inputs missed hold by 19.8 ps at the fast corner in run 9,
with 51 ps of setup room at the slow corner, and a delay cell gives about
2.4 times at the slow corner what it gives at the fast one. Two findings came
from reading run 9:

* The top delivered every slice command input 12.8 ps or more after the
  slice's mean clock arrival at the fast corner (``scripts/port_arrivals.sh``
  on run 9's flat session), and ``lk_leaf`` 18.7 ps or more. The slice's
  ``cmd_*`` and ``lk_leaf[*]`` inputs now carry a 10 ps minimum budget, derived
  in the constraints document (Partition budgets). The other lookup inputs
  reached ``u_slice1`` up to 11.6 ps before the mean, under their 0 ps budget;
  flat hold passed there, since those slice paths have the slack.
* The input hold step was timed on the grt stage's routes and then routed the
  whole block globally again: ``u_queue/input_leaf[13]`` read -2.3 ps of hold
  in the step and -21.0 ps on the step's final routes (sign-off: -19.8 ps).
  The step now runs twice, the second round on its own final routes with
  margins of 8 ps (hold) and 5 ps (setup). Its delay cells are SLVT: timed one
  corner a session on run 9's slice inputs, HB2xp67_SL added 15.0 ps of hold
  at the fast corner for 29.3 ps of slow setup, BUFx2_SL 8.4 for 15.6, against
  20.8 for 50.8 (HB2xp67_R) and 11.2 for 25.0 (BUFx2_R).

Top clock leaves and spares (commit a3c3b4b). Run 9's top had leaves 98 to
149 um from their sinks in the sparse channels (clock slew 113.3 ps at a spare
flop, 70.5 ps at three lookup registers), and one lookup register alone on a
split leaf's twin 58 um away came 21 ps after every other sink of the top.
After the common tree steps, a lone sink over 40 um from its leaf now joins a
leaf of its clock whose sinks stand within 20 um, and other leaves over 40 um
from their sinks move there behind SLVT repeaters every 60 um. Tried on run 9's
placement to global route (one corner a session, global-route parasitics):
clock pins over 55 ps at the typical corner went from 17 to 7, and the latest
top sink at the slow corner from 600 to 568 ps. A first version with BUFx16f_L
repeaters every 45 um, the first at the leaf's old place, put the moved sinks
35 to 45 ps later and was dropped. Spare sites are topped up again after the
repair at global routing, whose buffers on the north channel's long nets stood
37.1 um from a site in run 9 (12.5 um after the top-up in the trial).

Flow and scripts (commits 6e4e6bf, 7f23457). Under ``make -j2`` the flow's own
make took the caller's jobserver, and the slice's repair stage copied
``5_3_fillcell.odb`` before fill had written it (``cp: cannot stat``); the
stages now run the flow's make without it. ``make signoff`` runs the four
partition sign-offs side by side and then both tops beside the project's own
checks.

How run 10 ran
--------------

A clean checkout of commit 8b1c688 with an empty ``build/`` (under
``/var/cache``) built both partitions with ``make -j2`` at six threads each
from 05:23. The slice's repair stage failed on the jobserver race above; with
commit 6e4e6bf pulled in, the same command finished the slice from its repair
stage, every earlier stage being up to date by its content hash. ``make -j2
signoff FLOW_THREADS=7`` at commit 7f23457 then ran from a second clean
checkout beside the project, whose ``build/`` was a link to that folder, so
that the sign-off command could compare the locked limits; both partitions
were up to date there, and it built the top, revision B, the views and every
sign-off from 06:27 to 09:06.

Run 10's results
----------------

Sign-off verdicts as printed (``build/signoff/NAME.log``):

.. code-block:: text

   rte_planner    SIGNOFF PASS: 28 passed
   rte_slice      SIGNOFF FAIL: 25 passed; failed: clocks, electrical; open: slack
   rte_slice_b    SIGNOFF FAIL: 23 passed; failed: drc, clocks, electrical;
                  open: frozen, routing, slack
   rte_planner_b  SIGNOFF FAIL: 25 passed; failed: drc, slack; open: frozen, routing
   rte            SIGNOFF FAIL: 26 passed; failed: drc, clocks; open: levels
   rte_b          SIGNOFF FAIL: 27 passed; failed: drc, clocks; open: levels

``electrical`` at the slice and ``slack`` at the planner's revision B failed only
because a pending row had nothing left under it (the slice's slew pins and the
planner's first-pass hold miss, both gone).

=====================  ====================  ====================  ====================
Sign-off figure        rte_slice run 9       rte_slice run 10      rte_planner run 10
=====================  ====================  ====================  ====================
setup (SS)             +7.5 ps               +0.4 ps               +15.2 ps
hold (FF)              -19.8 ps, 54          -2.9 ps, 1 endpoint   +3.2 ps
                       endpoints
input registers' hold  -19.8 ps              met                   met
clock slew (TT)        34.7 ps               87.6 ps, 29 pins      17.8 ps
port skew (SS)         31.7 ps               51.3 ps (47.2)        15.0 ps
signal slew            2 pins, 358.6 ps      met                   met
static drop            0.46%                 0.46%                 0.37%
=====================  ====================  ====================  ====================

The input hold step did what it was changed for: its second round found every
input register of the slice at least 8.9 ps clear at the fast corner on the
final global routes and added nothing, and sign-off found no input register
short. The first round had spent setup room on routes that the step then
replaced: the slice's worst setup, +0.4 ps at ``u_queue/input_leaf[23]``, is
such an input path. The one hold miss, -2.9 ps at the fast corner from
``u_queue/g_entry[3].word[50]`` to the scan input of ``g_entry[11].word[50]``,
is a shift path that the flow's own extraction after routing had read at
-2.7 ps; the partitions' post-route repair is off (run 9, ``design_review``
L-14). The clock slew and port skew came from the 40 um bound (run 11 below).

The top (run 10): setup +59.3 ps, hold +10.6 ps, clock slew
30.5 ps at the typical corner (run 9: 113.3 ps at a spare flop), static drop
1.43%, and drc, which the earlier top runs left out, passed: the 35,490 V6
markers of run 4 are gone with the top grid's cut pitch. The drc item printed
FAIL only for the pending row that nothing fell under any more, as did the
clock slew row. The top's own miss is port skew: ``u_lookup/lk_row[11]`` stood
alone on a split leaf's twin 34 um away and came 57.6 ps after the mean at the
slow corner (limit 47.2). The new step joins lone sinks only from 40 um, and
the common step moves no leaf of one sink; commit 34f107b joins them from
10 um (on run 10's placement, tree stage only: the latest top sink went from
513 to 470 ps, and ``lk_row[11]`` joined the leaf of 12 sinks 1.1 um from it).
Spare sites were topped up once more after the repair at global routing (18
sites), and the farthest cell stands 14.4 um from a spare site (run 9:
37.1 um). Revision B's top failed drc only on the B partitions' own markers in
the streamed GDS, and passed [frozen].

Flat timing (``scripts/flat_timing.py``, run 10): setup +38.2 ps at the slow
corner and hold +10.6 ps there; at the fast corner hold missed by 2.9 ps at 4
endpoints, run 10's slice miss in each copy. ``clk_core`` insertion was
479.4 ps, but skew 175.1 ps at the slow corner and 130.9 ps at the fast one:
the earliest sink, ``spare_20_sdfhx1`` at 304.2 ps, hangs on
``clone_1_clk_tap_north``, a copy of the north tap's buffer that the tree
stage made (it is in ``4_cts.odb``, and none of the project's scripts makes
such a copy). The north tap was brought to the others with four delay
buffers, and the copy's one sink still came 175 ps before the latest sink;
where the copy takes its input was not read. The slice
budgets held: ``scripts/port_arrivals.sh`` on run 10's flat sessions put the
earliest command input 12.5 ps after the slice's mean at the fast corner and
``lk_leaf`` 11.8 ps (budgets 10 ps), and every other lookup input 1.1 ps or
more after it (budget 0 ps; run 9: -11.6 ps).

Revision B: both ECO scripts ran on run 10's partitions. The slice's change
rewired 49 pins and the cones of 112 registers equal synthesis of the patched
RTL; the planner's rewired 55 pins, 2 registers. Equivalence and LVS passed at
both. Besides [frozen] M1 (33 and 49 new V1 pads) and the routing markers
beside the new wires (6 and 5), the sign-off's drc found the same places as
corner-to-corner spacing (M3.S.6 twice at the slice; M2.S.6 once and M3.S.6
four times at the planner). A plain pass of the router after the held-net
routing, tried on run 9's slice in the same session (where the held nets'
guides had been cleared), left 14,470 of 14,573 nets open at sign-off's
routing check, and was dropped.

The project's own checks (``scripts/signoff.sh``): layout targets passed at every level of
both revisions (slice 52.1%, spares 2.64% within 12.3 um, SLVT 18.9%; planner
54.2%, 2.15% within 12.0 um, SLVT 18.4%; top spares 12.67% within 14.4 um, SLVT
6.0%); scan shift passed at every level of both revisions; the four-state reset
check passed on the RTL and the final netlists of both; each check failed on
its own bad inputs as it should; flat timing failed at both revisions on the
skew and the fast corner's hold above.

Run 11
------

Run 10's slice kept three gated queue leaves and one split leaf 41 to 50 um
from their sinks (clock slew 87.6 ps at 29 pins against 60, port skew 51.3 ps
against 47.2): the 40 um bound on leaf moves, made for the top in commit
1bf7e84 after run 9's slice had been built, applied to the slice too. The bound
is now the top's alone (commit 1f73b9a, ``RTE_LEAF_REACH_MAX``). The slice was
taken again from its clock tree at six threads on run 10's placement (its
synthesis, floorplan and placement stamps rewritten, since the change is read
only by the tree step), and 93 leaves moved to their sinks as in run 9, none
left over 10 um away. Its input hold step's second round added 20 delay cells
and left 29 inputs short of its 8 ps margin on global-route parasitics.

The planner's stamps were rewritten too: the only change to its inputs since
run 10 is that ``clock_leaves.tcl`` reads ``RTE_LEAF_REACH_MAX``, which the
planner does not set, so its bound stays 40 um and its results stand. Revision
B's slice was made again on run 11's slice by ``make -j2 views`` at commit
1f73b9a, and both were judged by ``signoff run --record`` at commit c7ee662
(the pending rows of that commit):

.. code-block:: text

   rte_slice    SIGNOFF PASS: 28 passed
   rte_slice_b  SIGNOFF OPEN: 26 passed; open: frozen, routing, drc

=====================  ====================  ====================
rte_slice              Run 10                Run 11
=====================  ====================  ====================
setup (SS)             +0.4 ps               +9.7 ps
hold (FF)              -2.9 ps               +3.3 ps
clock slew (TT)        87.6 ps, 29 pins      40.8 ps
port skew (SS)         51.3 ps (47.2)        46.2 ps (47.2)
static drop            0.46%                 0.45%
utilization, SLVT      52.1%, 18.9%          52.1%, 18.8%
=====================  ====================  ====================

At the slice level run 11's flat timing (``scripts/flat_timing.py --level
rte_slice``) met setup (+11.4 ps) and hold (+3.4 ps) in both modes, with
``clk_core`` insertion 321.4 ps and skew 85.6 ps at the slow corner, and its
scan shift passed. The merge loop's setup slack at the slow corner
(``scripts/merge_loop.tcl`` on the sign-off layouts) was +222.6 ps in
revision A and +185.0 ps after change 1, above the 150 ps that change 1 was
given. Revision B's slice keeps the [frozen] M1 change that every joined pin
brings and the spacing markers beside the new wires (``signoff/pending``).

The top of run 11, built on run 11's slice views with commit 34f107b at five
threads, stopped at its first global route (GRT-0116) with a total overflow
of 1,445 (186 on M2, 1,029 on M4, 230 on M6). The congestion report lists 186
gcells, along one row at y = 208 um across ``u_slice0``, all on the net
``spare_32_sdfhx1_scan``: the spare flop joins the chain after its nearest
scan flop, and that flop's successor stood across the partition, which no top
wire on M1 to M6 can cross. Run 10's top, on its own placement, routed.
Joining spare flops only to a successor on the
same side of every partition is not written; the top at the head of the
repository has not been built through, and the top of record stays run 10's.

Worst setup paths at the slow corner
------------------------------------

Functional mode, from run 11's slice sign-off and run 10's planner and top
sign-offs. In the shift mode the worst are reset inputs bounded by
``set_max_delay`` (top: ``rst_core_n`` to ``lk_rsp_valid``, +59.3 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
     - Limited by
   * - rte_slice
     - ``cmd_plen[3]`` to ``u_queue/input_plen[3]``
     - +9.7 ps
     - delay cells for input hold, put in up to the slow corner's setup room
       less the step's margin (10 ps in the first round, 5 ps in the second)
   * - rte_slice
     - ``cmd_leaf[0]`` to ``u_queue/input_leaf[0]``
     - +10.3 ps
     - the same
   * - rte_slice
     - ``cmd_plen[4]`` to ``u_queue/input_plen[4]``
     - +11.7 ps
     - the same
   * - rte_planner
     - ``ctl_poison[0]`` to ``ctl_poison_q[0]``
     - +15.2 ps
     - delay cells for input hold, as at the slice
   * - rte_planner
     - ``ctl_credit[3]`` to ``ctl_credit_q[3]``
     - +15.6 ps
     - the same
   * - rte_planner
     - ``ctl_poison[1]`` to ``ctl_poison_q[1]``
     - +16.0 ps
     - the same
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_valid[2]``
     - +83.0 ps
     - the west-edge input budget of 330 ps and the lookup's request decode
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_row[23]``
     - +84.7 ps
     - the same
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_copy[2]``
     - +89.0 ps
     - the same

Run 12: the top on run 11's slice
---------------------------------

With commit 5f22e42 a spare flop joins the chain only where neither of its
chain neighbours stands across a partition (the nearest place otherwise, with
a warning, which three spare flops of the north channel took). The top was
taken again from placement on run 11's slice and run 10's planner (its
synthesis and floorplan stamps rewritten, since the change is read only at
placement), at six threads to global route and ten from detailed routing on. Global routing had no
overflow, detailed routing ended with no violation, and the post-route repair
(73 nets, 11 tap changes) routed clean.

Sign-off of run 12's top (``signoff run --record -j 13`` at commit 5f22e42,
with the partitions' records of runs 10 and 11 beside it):

.. code-block:: text

   rte  SIGNOFF FAIL: 27 passed; failed: clocks, levels

Every other check passed: slack (setup +60.0 ps in the shift mode and
+66.1 ps in the functional one, hold +8.4 ps), electrical, routing, LVS, grid,
static drop (1.19%), mutants and drc (331 windows, 1,548 s). ``levels`` found
both partitions' runs passing and printed FAIL only for the pending row that
nothing fell under any more, which is removed.

The clock items that failed are one pin each. ``spare_41_sdfhx1`` is one of
four sinks of ``clknet_2_3__leaf_clk_tap_column_264_net`` and stands 132.6 um
from its buffer, while the other three keep the leaf's centre near it, so
neither the common step nor the top's step moves that leaf (clock slew
71.8 ps at the typical corner). ``u_lookup/slice_line[4]`` sits on
``clkleaf_twin_45`` 14.4 um away with two other sinks and comes 59.2 ps after
the mean at the slow corner (port skew limit 47.2 ps); why that twin is late
was not read.

Flat timing of run 12 (``scripts/flat_timing.py``): setup +33.4 ps and hold
+15.1 ps at the slow corner, setup +220.8 ps and hold +3.4 ps at the fast one,
in the functional mode (shift: +60.0 and +22.1 ps, +267.1 and +3.4 ps), so
flat setup and hold are met at both corners in both modes. ``clk_core``
insertion 510.8 ps and skew 99.2 ps at the slow corner, both met; at the fast
corner the skew is 115.6 ps, over the 100 ps that the script also applies
there, from ``spare_74_sdfhx1`` at 245.4 ps, alone on ``clkleaf_twin_13``.
``clk_upd``: 222.4 ps and 22.3 ps. The layout targets passed (spares 12.59%
within 12.5 um, SLVT 6.2% of 3,652 cells). Scan shift through the top's chains (``scripts/scan_shift.py rte``) passed.

``scripts/port_arrivals.sh`` on run 12's fast session put three slice input
groups under their minimum budgets: ``cmd_leaf`` 8.7 ps after the mean (budget
10 ps, at ``u_slice1/cmd_leaf[27]``), ``lk_leaf`` 3.6 ps (budget 10 ps) and
``lk_valid`` -8.2 ps (budget 0 ps). Flat hold is met there all the same, since
the top's repair times the slices' own hold arcs, but the budgets are not a
bound that the top keeps: run 10 held them by 2.5 ps and 1.8 ps, run 12 does
not. The budget stands as the constraints document derives it, and flat timing
remains the check of the boundary.
