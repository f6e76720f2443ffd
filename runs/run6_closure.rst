Runs 6 to 9: partitions after run 5
====================================

Runs 6 to 9 took the partitions again on the RTL of commit 1876454, six
threads a partition, each on the flow of the commit named. Run 6 went to GDS
and sign-off; runs 7 and 8 were judged at global route and stopped there.

Run 6: patches lost after extraction
------------------------------------

Run 6 used the flow of commit 08fb912 (the flow that follows run 5). The
detailed router finished both partitions with no violation, yet sign-off found
thousands of markers:

.. code-block:: text

   rte_slice    fail rules/Min_Area/M2: 8390 ... Corner_Spacing/M3: 898 ...
   rte_planner  fail rules/Min_Area/M2: 8775 ... Corner_Spacing/M3: 549 ...
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The post-route stage extracts the routed database to report its timing and
then wrote the database out, after the extraction had dropped the router's
patches. It now copies the routed database when it repairs nothing, and writes
before extracting when it does (commit d56a24e). On run 6's databases, with
only that stage and the final one run again, ``signoff --only
routing,lvs,drc`` passed routing and LVS at both partitions, the four and one
database wires that the GDS had missed included.

With that fix the remaining sign-off misses of run 6 were these:

=====================  ==========================================  ==================================
Item                   rte_slice                                   rte_planner
=====================  ==========================================  ==================================
setup                  +12.8 ps                                    +18.9 ps
hold                   -13.4 ps SS, -7.6 ps TT, -13.0 ps FF,       -3.4 ps SS, one endpoint
                       62 endpoints at FF, all input registers     (``generation_q[7]``)
port skew              51.9 ps SS against 47.2, 12 registers       met
clock slew             99.7 ps TT against 60, 52 pins              met
grid, IR drop          met                                         met
=====================  ==========================================  ==================================

The slice's grid and drop passed, so the M5 pair at the row ends and the
supplies of the added spare cells work as intended. The hold misses sit at
registers on port taps. Measured one corner a session on sign-off's
parasitics, a tap with long repeated wires (``port_tap_10``) stood 20 ps ahead
of the mean at the slow corner but 8 ps ahead at the fast one, and one of
delay buffers (``port_tap_6``) stood 7 ps ahead at the slow corner, 16 ps at
the fast one. Wire delay is the same at every corner and the tree's delay is
mostly in cells, so neither kind of tap follows the tree between corners, and
with the 5% derates a register at the mean still needs about 20 ps on the data
side at the fast corner. The flow's own repair could not add it: with both
corners loaded, OpenSTA times an input delay that has a reference pin with the
other corner's arrival, so the flow read -31 ps where a session of the fast
corner alone read -6 ps, and its delay cells went where sign-off saw no miss.

The clock slew sat on five gated leaves of the command queue, each a BUFx16f
with 15 sinks over only 9 x 19 um, under the split's bound, but placed 15 to
30 um from them beside its parent. The trunk to the cluster made the slew.
Leaf buffers farther than 10 um from their sinks' centre now move there with
the tree builder's dummy loads (commit d56a24e).

Run 7: taps 10 ps ahead
-----------------------

Run 7 (commit d56a24e) aimed the taps 10 ps ahead of the mean instead of 25,
so that the input paths keep setup room for a delay cell. After global routing
a session of the fast corner alone put ``u_queue/input_leaf[8]`` at -32.2 ps
of hold on ``port_tap_4``, a repeater fed from a level-3 net whose wire grew
to 82 fF, while the slow corner read -7.0 ps. The run was stopped at global
route.

Run 8: no taps, input hold mended one corner a session
------------------------------------------------------

Run 8 (commits 4120965 and 2ba4135) dropped the taps and added a step after
global routing (``flow/common/input_hold.tcl``): a session of each corner
alone writes the hold and setup slack of every register input behind an input
port, and a third session puts delay cells in front of each pin that misses
8 ps of hold at either corner, as far as the slow corner's setup allows. The
multi-corner repair keeps off the input nets. On the planner the step worked
as meant (misses of 12 to 15 ps at the fast corner). On the slice, with the
port registers back on the tree, they stood about 50 ps after the mean and
missed hold by 62 to 73 ps at both corners, with 73 to 84 ps of setup room, so
the step left 68 pins short. The run was stopped at global route.

Run 9
-----

Run 9 (commit 6278c8e; the input hold step there wrote a database without
global routes, so the full global route that commit 11c71fd adds to the step
was run once by hand on it, and the stamps were written again) keeps the slice's taps at 25 ps ahead, as in run 6, and
mends the rest with the one-corner step, whose setup margin is 10 ps (the
flow's setup at global route read 11 to 18 ps under sign-off's in run 6). The
planner has no taps. The planner's first pass missed hold by 1.5 ps at
``scan_in[2]``, which the step had left out with the other scan ports, so the
planner was taken again from global routing with the scan inputs in (commit
50be96b).

The slice's sign-off (flow results of run 9, ``build/signoff/rte_slice``):

.. code-block:: text

   OPEN  slack   hold/func/FF: -0.019766 ns, cmd_leaf[13] to
                 u_queue/input_leaf[13]$_DFF_P_/D; 54 of 6096 endpoints miss
   FAIL  electrical  slew/func/SS: 2 pins over; worst place2627/A 0.3586 ns
   PASS  clocks  slew/func/TT 34.739 ps (at most 60); port_skew/func/SS
                 0.031743 ns (at most 0.04715)
   PASS  drc, routing, lvs, grid, ir (0.46%)

=====================  ====================  ====================
rte_slice              Run 6                 Run 9
=====================  ====================  ====================
setup (SS)             +12.8 ps              +7.5 ps
hold FF / TT / SS      -13.0 / -7.6 /        -19.8 / -12.1 /
                       -13.4 ps              -3.8 ps
port skew (SS)         51.9 ps               31.7 ps
clock slew (TT)        99.7 ps               34.7 ps
signal slew            met                   2 pins, 358.6 ps
routing, DRC, LVS      patches lost          met
static drop            met                   0.46%
=====================  ====================  ====================

The leaf buffers moved to their sinks took the clock slew to 34.7 ps, and the
port registers now stand within the port skew limit at every corner. Input hold
is the slice's one timing miss left. At global route the one-corner sessions put
the tapped registers 18 to 26 ps short of hold at the fast corner with 46 to 57
ps of setup room at the slow one, and the delay cells that fit (about 50 ps at
the slow corner for 20 ps at the fast one) could not cover the fast corner.
The two slew pins are SRAM input buffers whose nets the step's closing global
route laid anew after the stage's repair; the step now repairs on its own
routes (commit 51adcfc), which was not run.

The planner's sign-off on run 9 passed every check but slack (27 checks):
setup +11.5 ps, hold -2.1 ps at the fast corner and -0.3 ps at the typical one,
at one endpoint (``scan_in[2]`` to ``u_cut_counter.count[3]`` SI). The
one-corner step had read +9.0 ps there on global-route parasitics, above its
8 ps margin, and routing took 11 ps. Scan shift passed at both partitions, and
the layout targets (``scripts/check_floorplan.py``) passed: slice 52.1%,
spares 2.65% within 12.3 um, SLVT 18.2%; planner 54.1%, 2.16% within 12.0 um,
16.5%.

Repair after routing
--------------------

The post-route repair now loads the routed database in a session of its own,
reads the SPEF that the measuring session wrote, repairs, destroys the wires of
the touched nets and routes them with the incremental global router and the
plain detailed router (``flow/repair/route_eco.tcl``). On run 6's top this
rerouted 51 nets, finished with no router violation, and the top's sign-off
then passed slack (36 of 36, from 5 hold endpoints at -19.5 ps) and electrical
(from 2 slew pins at 327 ps), so the top runs it. On run 9's partitions the
same step left 253 M1 and M2 spacing violations at the planner and 303 at the
slice after first passes of about 10 minutes each on three threads, so it was
stopped there and stays off at the partitions.

Top of run 9
------------

The top was taken from its floorplan on the flow of commit 1bf7e84 with run 9's
partition views (eight threads): the post-route repair on, and leaf buffers
moved at most 40 um. Run 6's top, on the flow before that cap, had left
``u_lookup/lk_row[8]`` 67 ps after the mean at the slow corner, on a split leaf
of the south channel whose buffer had moved 107 um from its parent. The routed
top of run 9 read hold -2.7 ps in the flow's view; the repair inserted 12 hold
buffers, rerouted 33 nets and finished with no router violation. Its stage
stamps were written against the partitions' views of run 9 while those were
briefly rebuilt by the trial above, so a later build reruns the top.

The sign-off was run without drc, as a partial run (``signoff run
signoff/rte.toml --only`` every check but drc):

.. code-block:: text

   PASS  slack        setup and hold, both modes, three corners
   PASS  electrical   no slew, capacitance or fanout miss
   OPEN  clocks       slew/func/TT: 113.25 ps (at most 60), spare_26_sdfhx1/CLK;
                      4 of 689 pins over
   PASS  routing, grid, placement, equiv, gatesim, bench, sdc, constrained
   SIGNOFF FAIL rte (not signed off): 24 passed; failed: slack, electrical;
         open: clocks, levels

Slack and electrical failed only on their rows in ``signoff/pending``, under
which nothing failed any more; the rows were removed.

=======================  =======================  ==============================
rte                      Run 4                    Run 9
=======================  =======================  ==============================
setup, hold              +46.3 ps, -4.9 ps FF     met
signal slew              26 pins, 386 ps          met
clock slew (TT)          103.6 ps, 3 pins         113.3 ps, 4 pins (spare flops)
port skew                met                      met
routing                  0 router; V6 35,490      met (drc not run)
flat setup, hold         +34.7 ps, -16.7 ps       met at both corners
flat clk_core skew (SS)  103.7 ps                 114.1 ps
spares, reach            7.93%, 66.4 um           11.53%, 37.1 um
=======================  =======================  ==============================

Flat timing (``scripts/flat_timing.py``) passed setup and hold at both corners
in both modes (slowest +35.2 ps setup, fastest +2.6 ps hold) and insertion
(``clk_core`` 501.2 ps, ``clk_upd`` 223.4 ps at the slow corner), and failed
skew: ``u_lookup/capture_leaf[90]`` in the west strip is clocked at 387.1 ps
against the latest sink at 501.2 ps. The four-state reset check passed on the
final netlists of every level, and scan shift passed at every level (the top in 989 s of simulation).

Worst setup paths at the slow corner
------------------------------------

From run 9's sign-off (the planner's first pass), functional mode (the top's shift mode reads +48.3 ps,
``rst_upd_n`` to ``rsp_tvalid``, a reset input bounded by ``set_max_delay``).

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
     - Limited by
   * - rte_slice
     - ``cmd_plen[1]`` to ``u_queue/input_plen[1]``
     - +7.5 ps
     - delay cells for input hold, put in up to the slow corner's setup room less 10 ps
   * - rte_slice
     - ``cmd_leaf_mask[3]`` to ``u_queue/input_leaf_mask[3]``
     - +7.6 ps
     - the same
   * - rte_slice
     - ``cmd_leaf_mask[2]`` to ``u_queue/input_leaf_mask[2]``
     - +8.1 ps
     - the same
   * - rte_planner
     - ``ctl_poison[0]`` to ``ctl_poison_q[0]``
     - +11.5 ps
     - delay cells for input hold, as at the slice
   * - rte_planner
     - ``ctl_credit[3]`` to ``ctl_credit_q[3]``
     - +11.6 ps
     - the same
   * - rte_planner
     - ``ctl_poison[1]`` to ``ctl_poison_q[1]``
     - +11.8 ps
     - the same
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_leaf[4]``
     - +77.6 ps
     - the west-edge input budget of 330 ps and the lookup's request decode
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_valid[2]``
     - +78.5 ps
     - the same
   * - rte
     - ``lk_req_index[3]`` to ``u_lookup/lk_row[23]``
     - +79.9 ps
     - the same

The slice's sign-off was run again on the final files after the partitions'
last rebuild (the databases unchanged, the GDS written anew): SIGNOFF OPEN, 26
checks passed, slack and electrical open under their rows in
``signoff/pending``.

Planner, run 9b
---------------

The planner was taken once more from global route with the input hold step's
margin raised from 8 to 15 ps, since routing had moved ``scan_in[2]`` to
``u_cut_counter.count[3]`` from +9.0 ps to -2.1 ps. The step put 168 delay
cells in front of 92 register inputs. Sign-off: SIGNOFF PASS, 28 checks, setup
+11.2 ps, hold +4.9 ps, drop 0.37%; layout targets 54.1%, spares 2.17% within
12.0 um, SLVT 16.6%. The top of run 9 and revision B's planner were built on the
first pass's planner and were not run again.
