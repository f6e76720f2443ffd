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
columns. The lane pins were moved from the two strips to one row over the two
middle columns.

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
