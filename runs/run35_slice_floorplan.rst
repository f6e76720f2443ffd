Run 35: merge rate on one block, and the slice floorplan for per-bank write data
================================================================================

Run 35 holds the RTL change of commit 5c64383 (the issue stage's bank hold
and the merge stage's fifth history position) with its tests, and builds of
the slice alone, from synthesis to global routing, on that RTL with the new
floorplan, with ``FLOW_THREADS=8``. No detailed routing was started. The
figures of the builds were read from the stage logs and from
``scripts/stage_figures.tcl``. Timing at global routing was read one corner a
session on the stage's final database, with the level's SDC read after the
clocks were propagated, as the flow's input hold step reads it.

Merge rate on one block after a pause
-------------------------------------

The locked testbench's ``bank_gap`` run, copied again from the
specification's limits, adds 24 bursts of 96 records that all update one
block: two 16-leaf records on one bank of a half, ``upd_tvalid`` low for one
``clk_upd`` cycle, one 16-leaf record on the other bank, then 32-leaf records
on both banks of the half. On the RTL of commit 240dd59 it failed at every
seed tried (1 to 8) in every slice:

.. code-block:: text

   BENCH FAIL cycle 31503: slice 0 merges 575 words per 1,000 cycles from two-bank records on one block after one-bank records on banks 3, 3, 2 and an idle stream cycle, bound 960

A read was held while the operation in the merge register, issued five
cycles earlier, was on its bank and had read nothing or was on the same word,
because that write could not be deferred. In a stream on one block every
operation on a bank is on the same word, so once the pause put one operation
five cycles after the previous one on its bank, each hold set up the next, in
the issue pattern ``1 1* . . 0 0* .`` (four words in seven cycles).

Commit 5c64383 changes two rules. Every operation holds its bank for the next
cycle, whether it read or not, and the merge register's write holds no read.
An operation on the word of the operation in the merge register is issued
without a read and takes that word, with its poison flag, from a fifth
history position, one register after the history register (copy, bank, row,
poison, valid and 112 data bits), so that write is never deferred.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 240dd59
     - Commit 5c64383
   * - ``bank_gap``, RTL, bursts on one block
     - fails at seeds 1 to 8 (575 words per 1,000 cycles)
     - passes at seeds 1 to 10; 1,000 words per 1,000 cycles in all 96
       measurements of each seed
   * - ``bank_gap``, gate-level, synthesized slice (sign-off ``gatesim``,
       seeds 1 to 3 and all ones)
     - fails (575 words per 1,000 cycles)
     - passes (12 of 13 items; no final netlist was built)
   * - ``bank_gap``, other bursts
     - 500 and 1,000
     - 500 and 1,000
   * - ``workload``, seed 1
     - 3,996
     - 3,990
   * - slice bench, top bench (sign-off ``bench``)
     - slice 14 of 15
     - 15 of 15, 16 of 16
   * - bench runs ``bank_gap``, ``same_word``, ``workload``, ``ecc``,
       ``stall``, ``basic``, ``batch``, ``commits`` built with Verilator's
       ``--assert``, seeds 1 to 3
     - not run
     - pass, no assertion fails
   * - issue-stage probe, same-row commands, ``--pairs``
     - fails: 4 of 7 for masks 3 and C (variant f)
     - passes (variant e), 138,608 states
   * - merge model, ``make -C model merge``
     - as expected (old model)
     - 12 of 12 as expected
   * - ``issue/xcheck.py``, seeds 1 to 3, 20,000 cycles
     - not run
     - 0 mismatches

Floorplan
---------

Both copies of a bank now stand side by side with their pins facing each other
across a pin strip, because they share the bank's write data and row. Banks 0
and 1 are placed in the north row, banks 2 and 3 in the south row, and the x
positions and orientations of the four columns are those of the old floorplan.
The pin strips, the floorplan check and its flipped-macro case follow the
columns. For the first two builds the lane pins stood in one row over the two
middle columns. Commit 8616cce put them back on the two strips, where they
stood before and where the top's channels and port budgets expect them.

.. list-table:: Half-perimeter wire length (um) and slack (ps)
   :header-rows: 1

   * - Stage
     - Write data
     - Read data
     - Control
     - Clock
     - Other
     - Setup
     - Hold
   * - run 34, placed (old floorplan)
     - 78,284
     - 102,198
     - not read
     - not read
     - 78,290
     - not read
     - not read
   * - placed, df2b676, lane pins on the strips
     - 23,321
     - 77,393
     - 8,202
     - 2,681
     - 93,595
     - +0.1
     - -0.1
   * - placed, 5c64383, lane pins on the strips
     - 22,397
     - 77,452
     - 785
     - 2,646
     - 106,991
     - +3.5
     - -0.3
   * - placed, 5c64383, lane pins over the middle
     - 22,310
     - 77,543
     - 7,764
     - 2,771
     - 98,501
     - +9.6
     - 0.0
   * - clock tree (flow's own report)
     - 22,298
     - 77,545
     - 7,768
     - 11,410
     - 108,941
     - +0.7
     - -2.2
   * - global routing, first build
     - 21,920
     - 77,545
     - 7,504
     - 11,416
     - 112,996
     - -13.4 (slow)
     - -20.2 (fast)

Setup and hold at placement have ideal clocks. Global routing had no overflow
in any pass (the first pass needed 10 extra iterations), with 20.79% of the
resources in use and 297,043 um of global routes at the end of the stage.

Causes at global routing
------------------------

The setup misses are all at the queue's input registers, fed by ``cmd_*``:

.. code-block:: text

   u_queue/input_plen[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1125.58 1138.94  -13.35 (VIOLATED)

These registers stand on port taps, which are set 25 ps ahead of the mean at
the fast corner. At the slow corner the tap stands 107 ps ahead of the
register that the budget counts from, and the input step's delay cell (a
BUFx2, 18.3 ps) was chosen against a setup room of 16.6 ps measured on routes
that the step's own global route then replaced.

The worst hold miss ran from a queue entry to the issue stage. The issue
stage's leaf buffers hung on ``clkbuf_4_15_0``, which stood in the west strip
about 35 um west and 35 um north of its seven leaves, since the leaves are
moved to their sinks after the tree is built. That wire took 48 ps at the slow
corner, and the issue registers were clocked 95 ps after the queue entries at
the fast corner. The tree stage's own report had no such miss (-2.2 ps, at a
lookup input register).

The queue is placed in the upper halves of both north strips, in two halves
about 50 um apart, with the lane pins on the strips and over the middle alike.

Changes and second build
------------------------

A buffer that drives only leaf buffers now moves to their centre
(``RTE_LEAF_PARENTS``, seven buffers in the slice). The tree stage then read
setup +1.6 ps and hold -0.4 ps. At global routing the issue stage's miss was
gone, but the stage's final routes missed hold by 35.8 ps at queue entry 16,
whose gated leaf in the far strip took 92.3 ps of wire at the fast corner,
and setup stayed at -13.6 ps on the ``cmd_*`` input registers. Global routing
again had no overflow (20.78% in use, 296,139 um). The stage's
repair had met every hold check but the held inputs (-14.0 ps, at
``u_queue/input_static``) before the input hold step routed the whole block
again, which moves the clock routes as well.

A third build repaired hold once more after that step's route, with the
inputs held apart. Its 33 hold buffers left the incremental global route with
congestion, and the stage stopped in the step's first round:

.. code-block:: text

   [INFO RSZ-0032] Inserted 33 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The change was reverted. The branch stands as the second build.

Open
----

Timing at global routing is not met: setup -13.6 ps at the ``cmd_*`` input
registers (slow) and hold -35.8 ps inside the queue (fast). Both follow from
routes that change after the last timing repair, and the queue's gated trees
span both strips, so a floorplan that keeps the queue in one place is the next
step, judged again at global routing. The planner and the top were not rebuilt
with the change to ``flow/common/clock_leaves.tcl``, which acts only where
``RTE_LEAF_PARENTS`` is set. The handling of RSZ-0074 in the repair after
routing was not exercised, because no build reached detailed routing, and the
floorplan check's bad cases need a placed planner, which this build lacks; the
check passed on the placed slice (71 passed) and failed on the flipped macro
as expected.

Queue clock gates for each strip
--------------------------------

Two more builds were made from synthesis to global routing in the worktree of
branch ``queue``, on the RTL of 8616cce with the lane pins on the strips.
Global routing was timed one corner a session on the stage's final database,
with the level's SDC read after the clocks were propagated. Placement and the
clock tree are given as their own stage reports read them, with both corners
loaded.

Every queue entry stores all 53 lane bits, and the placer keeps each bit near
its half of the lane pins, so each entry and its gated tree stand in both
north strips. After global placement, each entry's clock gate now gets a twin
(``u_gate.u_icg_east``) on the same clock, enable and scan enable, which
takes the registers east of the core's middle, and each gate moves to the
centre of its own registers (``flow/rte_slice/gate_clones.tcl``). All 24
gates were cloned. The placement itself is unchanged.

In the first build the tree builder fed some gates from a leaf buffer in the
other strip, and a leaf with a single sink is never moved to it. The gate of
``g_entry[4]`` stood at x = 26.4 um, and its leaf ``clkbuf_leaf_11_clk_core``
at x = 71.9 um:

.. code-block:: text

   1   39.7   14.4   62.9  202.1 ^ clkbuf_leaf_11_clk_core/Y (BUFx6f_ASAP7_75t_L)
   1    3.1   23.6  121.6  323.7 ^ u_queue/g_entry[4].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The input hold step's first round met a hold of -87 ps at the east input
registers (port taps 6 to 9 stood 51 ps after the fast mean on the repair's
routes) and put up to four delay cells in front of each. On the final routes
these inputs read setup down to -25.0 ps (slow). Between the second round's
measurement and the final routes, the inputs that the round left alone moved
by -31 to +36 ps, because the fix session routes the whole block again.

For the second build, a leaf with a single sink moves to it where
``RTE_LEAF_SINGLE`` is set, and the measure sessions of the input hold step
route the whole block as the fix session does where ``RTE_INPUT_HOLD_ROUTE``
is set. Both are set for the slice only. The second round then added no cell,
and the inputs moved by -16 to +17 ps from its measurement to the final
routes. The input registers read at worst +6.8 ps of hold (fast, at
``u_queue/input_leaf[2]``) and -1.9 ps of setup (slow, at
``u_queue/input_leaf[10]``).

.. list-table:: Half-perimeter wire length (um) and slack (ps)
   :header-rows: 1

   * - Stage
     - Write data
     - Read data
     - Control
     - Clock
     - Other
     - Setup
     - Hold
   * - placed, gates cloned
     - 22,389
     - 77,469
     - 785
     - 2,518
     - 108,775
     - +2.7
     - -0.1
   * - clock tree, first build
     - not read
     - not read
     - not read
     - not read
     - not read
     - +1.3
     - -8.1
   * - global routing, first build
     - not read
     - not read
     - not read
     - not read
     - not read
     - -25.0 (slow)
     - -10.9 (fast)
   * - clock tree, second build
     - 22,389
     - 77,471
     - 785
     - 8,305
     - 115,103
     - +4.4
     - -8.4
   * - global routing, second build
     - 22,297
     - 77,471
     - 785
     - 8,307
     - 119,834
     - -10.9 (slow)
     - -21.8 (fast)

The placed figures are those of the second build; the first build's placement
read the same slack, and the same wire length except for the 24 new gate
nets, which it had not marked as clock nets. The hold misses at the tree are
at held inputs, which the grt stage mends. Global routing had no overflow in
any pass of the second build, nor at the end of the first, with 20.12% of
the resources in use at the end of the second. The stage repair's hold buffers fell from 95 in the first build
to 13 in the second.

The queue entries' registers met hold on the second build's final routes, at
worst +9.0 ps (fast, ``u_queue/g_entry[8].word[16]``), where the first build
read -10.9 ps at ``g_entry[4]``.

The second build misses at global routing elsewhere. Setup misses at the
``ctl_*`` outputs and hold misses from the queue entries to the issue stage
and at the SRAM write data (``wd_in``) all hang on ``clkbuf_4_14_0``, whose
net reaches from y = 156 um to the north edge, where its single-sink leaves
(``sram_clkbuf_1``, ``sram_clkbuf_5``, ``clkleaf_twin_8``) stand beside their
sinks. Whether the single-sink move put them there was not checked against a
build without it.

.. code-block:: text

   11   46.3   51.1  109.9  347.4 ^ clkbuf_4_14_0_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)
   ctl_idle (output)                     504.47  515.34  -10.88 (VIOLATED)
   u_issue.command_new_leaf[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  289.82  268.03  -21.80 (VIOLATED)

Open
----

Timing at global routing is not met. The single-sink move should be limited to
clock gates, so that leaves of the register tree stay beside their parent,
and this was not built. The two measure sessions of a round routed the same
database to different totals (448,313 and 448,934 gcell resources in use), so
the measurement still differs from the final routes, and the delay cell table
costs an HB2xp67 29.3 ps of slow setup where the first build's chains took 32
to 34 ps. The north port taps stood 10 to 25 ps before the fast mean at the
tree stage and up to 17.6 ps after it on the repair's routes, and the cause
was not traced. The planner and the top were not rebuilt, and the floorplan was not
changed, so its check was not run.

The clock gate twins add 24 cells to the placed slice. Equivalence,
the scan shift simulation and revision B's ECO on a slice with twins were not
run. With the flow files of commit 1856338, a rebuild of the planner from its
floorplan gave a tree database and a global-routing database identical, byte
for byte, to those built before the change to ``flow/common``. The later
changes to ``flow/common`` act only where the slice's variables are set, and
the planner was not rebuilt with them.

.. image:: layout_rte_slice_run35.png
   :width: 600

The slice of the second build with clock gate twins at global routing
(``scripts/layout_picture.py``). Each queue entry's registers stand in both
north strips, with a clock gate beside each group.
