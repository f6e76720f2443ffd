Run 32: release 1.2's make signoff, fourth attempt
==================================================

Run 32 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
2a0b0ea with an empty ``build/``, started at 01:20 UTC. Against run 31 it
carries two changes, both first tried on run 31's databases.

The top's north channel
-----------------------

Run 31 failed port skew (132.1 ps at ``u_flip/flip_gen[7]``) and flat
``clk_core`` skew (211.8 ps) at the top's north edge. The one north tap
stood above the port at x = 289.6 um while 6 of its 8 sinks lay at x = 81 to
104 um. The tree builder's clock net repair cloned the tap beside them
(``clone_1_clk_tap_north``) and fed the clone, through two wire buffers, from
the rise ahead of the tap, so the balance buffers put in front of the tap
missed those 6 sinks. The tap and clone were traced in run 31's tree
database.

Commit 5ab3a5f splits the north channel's sinks where a gap wider than 60 um
opens, puts each group on a tap at its middle, and feeds each tap up the
nearest free column and then along the north channel. The balance now stops
the stage (``FLW-0997``) when any cell hangs on a tap's feed ahead of its
delay buffers.

On run 31's placed top, the tree stage gave three north taps (6, 1 and 1
sinks) and no clone, and the outlier step found the top's registers clocked
from 454.5 to 497.5 ps at the slow corner with placement parasitics, where
run 31 had 368.0 to 504.7 ps. With the previous ``flow/rte/clock_tree.tcl``
the new check stopped the same stage with "wire1287 hangs on net1287, the
feed of clk_tap_north, ahead of its delay buffers".

The top was then built through routing and the final stage on run 31's
partitions at three threads (76 minutes, a scratch build that is not run 32).
There the sign-off command's clocks and slack checks passed (10 of 10 and 36
of 36 items): port skew 35.3 ps against 47.15 ps, clock slew 17.9 ps, setup
+61.8 ps at the slow corner, hold +10.0 ps at the fast corner.
``scripts/flat_timing.py`` passed: ``clk_core`` insertion 523.1 ps and skew
99.1 ps at the slow corner (earliest at ``u_slice2/u_queue/input_leaf[0]``),
350.1 ps and 88.3 ps at the fast corner; ``clk_upd`` skew 31.9 ps and
16.4 ps; flat setup +44.2 ps, hold +10.0 ps.

The slice's merge rate after a stream gap
-----------------------------------------

The locked testbench, copied again at the start of this session, holds a new
run, ``bank_gap``: a burst into one bank of a slice, or into two banks of
every slice, after one idle stream cycle, which must merge at least 480 or
960 words per 1,000 cycles. On the RTL of run 31 it failed at seed 1:

.. code-block:: text

   BENCH FAIL cycle 488: slice 0 merges 333 words per 1,000 cycles into one bank after an idle stream cycle, bound 480
   BENCH FAIL cycle 1239: slice 3 merges 666 words per 1,000 cycles into two banks after an idle stream cycle, bound 960

This misses the requirement that a slice merges one word per cycle across
banks and one per two cycles within a bank. The issue stage held a read only
for the previous cycle's read of its bank and for the write of the operation
issued five cycles earlier. Reads of one bank three cycles apart meet neither
rule, so after a gap a greedy issue settled into one read every third cycle
in a bank. Commit 2a0b0ea also holds a read of a bank that was read three
cycles earlier, which keeps a bank's reads within five cycles an even
distance apart. It is an RTL change after freeze, made because the
requirement above was missed.

With it, ``bank_gap`` measured 500 and 1,000 words per 1,000 cycles in all 24
trials at seeds 1 to 6. On the RTL, the slice's sign-off design, bench,
coverage and mutants passed (29 of 30 and 20 of 20, survivor 26 as before),
the workload's merge figure is 3,986 words per 1,000 cycles (run 31: 3,995),
``scripts/reset_x.py`` passed, and the merge model with the rule passed all
eleven merge checks (``model/README.rst``). The bench holds thirteen runs for
revision A and the sign-off takes twelve, so the slice's configurations run
``bank_gap`` in place of ``malformed``.

The stop
--------

Run 32 stopped after 91 minutes (make exit status 2) in the slice's repair
after routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue/g_entry\[19\].word\[0\]$_DFF_P_/D does not have access point
   Error: route_eco.tcl, 88 DRT-1231

The repair had found hold at -18.1 ps on scan links of the queue and added
28 hold buffers and 3 spare sites. The detailed route of the repaired
database stopped in its third iteration. The flop named is an old cell; the
repair neither moved it nor rewired any of its nets, and no new cell stands
within 1.5 um of it (read in a scratch copy of the stage).

Commit 011aa16 ran a stopped route again in another rip-up order
(``-or_seed`` 17, then 29), and run 32 was resumed with it on the same
``build/`` at 03:38 (make exit status 2 after 4,319 s). The planner's repair
and final stages ran again, since their scripts changed, and its revision B
stayed up to date. The slice's route stopped on the same pin in the third
iteration of all three orders, with 367, 600 and 832 violations after the
first iteration of each, and the stage ended with ``FLW-0958``. The cause
inside the router was not found. The route stage itself starts with no
signal wires and had routed the same cells, so commit bf0b48e starts a
stopped route once more with every signal wire removed. That route, run
directly on run 32's repaired slice in a scratch copy of the stage at six
threads (``FLW-0958``: 13,093 signal nets lose their wires), ended with 0
violations after 5 iterations in 2,384 s, and the stage kept the repaired
database. The slice's timing after it was not read; the next
``make signoff`` gives it.

CI's floorplan check then failed on the slice placed with the new issue
rule: a cell 15.1 um from the nearest spare site, against 15 um. Commit
ab60f1f tops up spare sites after detailed placement as well. The placed
slice then got 12 sites and its farthest cell is 12.4 um from a site; the
planner got none and its placement is unchanged; the floorplan check passed
its 5 cases.

Results
-------

The planner of run 32 was signed off on its own, without ``--record``, in
output folders outside ``build/`` (``signoff run signoff/rte_planner.toml -j 3``
and the same for ``rte_planner_b``), started at 03:21 from the build as
run 32 left it. The resumed run rewrote the planner's repair and final
results between 03:38 and about 04:00, while these sign-offs were reading
them:

.. code-block:: text

   rte_planner:   SIGNOFF FAIL rte_planner (not signed off): 28 passed; failed: record
   rte_planner_b: SIGNOFF FAIL rte_planner_b (not signed off): 29 passed; failed: record
     fail cell_area_um2: 1917.7, recorded as 2149.8 (within 43)
     fail die_area_um2: 6494.5, recorded as 6981.6 (within 140)
     fail power_mw: 11.215, recorded as 12.14 (within 0.243)
     fail wire_length_um: 65242, recorded as 62361 (within 1.25e+03)

``record`` compares against release 1.1's recorded figures, which release
1.2 changes by design; ``make signoff`` runs the command with ``--record``.
The planner's slack equals runs 30 and 31 to the digit (setup +5.703 ps,
hold +8.584 ps; revision B +6.047 ps and +8.399 ps), with port skew 18.8 ps
and clock power 0.858 mW. Its power is 11.215 mW where run 31 had
11.249 mW; the workload's activity changed with the slice's issue rule.
``signoff run --only frozen`` passed 9 of 9 items at ``rte_planner_b`` with
the except list of commit f68637b.

The slice's revision A and B, both tops and the project's own checks were
not reached in run 32.

The top of commit 5ab3a5f on run 31's partitions (scratch build, drawn by
``scripts/layout_picture.py``):

.. image:: layout_rte_run32_top_on_run31.png
   :width: 600

CI
--

``.ci/run`` on a clean clone of commit ab60f1f, with an empty ``HOME`` on
all 15 cores, passed in 963 s. On a clean clone of commit 011aa16 it had
failed in 968 s on the floorplan check of the placed slice (see above).
