Run 34: the deferred write and release 1.2's make signoff
==========================================================

Merge rate after a pause in the stream
--------------------------------------

The locked testbench's ``bank_gap`` run, copied again from the
specification's limits, sends two new kinds of burst: one to six one-bank
records with ``upd_tvalid`` low for one cycle, then 184 two-bank records that
alternate between banks 0-1 and 2-3; and, with ``clk_core`` at 1.6 ns, 192
one-word records whose bank goes round the four banks, with ``upd_tvalid`` low
for one or two cycles after the first few. Each slice must merge 960 words per
1,000 cycles once the burst has started. On the RTL of commit 50b824a it
failed at every seed tried (1 to 4), in RTL and in gate-level simulation of
the synthesized slice (sign-off ``gatesim``, seeds 1 to 3 and all ones):

.. code-block:: text

   BENCH FAIL cycle 25770: slice 0 merges 875 words per 1,000 cycles from two-bank records on alternating halves after 3 one-bank records, bound 960
   BENCH FAIL cycle 31192: slice 0 merges 666 words per 1,000 cycles from one-word records on the banks in turn after a pause in the stream, bound 960

A read was held while the operation in the merge register, issued five
cycles earlier, wrote the same bank. Once a gap or a hold had delayed one
operation by a cycle, the next operation on each bank fell five cycles after
the previous one on that bank and was held in turn, and the pattern repeated
as long as the queue stayed full. Holds alone could not mend it: in the
issue-stage probe's model, 42 variants of extra holds after an idle or a held
cycle, at distances of two to four cycles, each left some stream in turn or
some single-bank stream below its bound, and the rule of commit ec72c71 leaves
one-bank commands round three banks at three operations in six cycles.

Commit 65ffc4b lets the read go ahead and defers the write by one cycle, from
the history register, in the cycle after the read, when the bank is free
because a bank is never read twice in a row. The write still holds the read
when the operation in the merge register read nothing or is on the same word.
A deferred write that meets an encode write of its bank is dropped, since that
write is a same-word operation's and carries the newer word. Each bank gets
its own write data and row. The three-cycle hold of commit ec72c71 is
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 50b824a
     - Commit 65ffc4b
   * - ``bank_gap``, RTL, seeds 1 to 10
     - fails at seeds 1 to 4 (875 and 666 words per 1,000 cycles)
     - passes at every seed; 1,000 words per 1,000 cycles in every slice in
       every burst across banks, 500 within one bank
   * - ``bank_gap``, gate-level, synthesized slice
     - fails from seeds 1, 2, 3 and all ones
     - passes (12 of 13 items; the final netlist was not built yet)
   * - ``workload``, seed 1
     - 3,993
     - 3,996
   * - issue-stage probe, record masks, ``--pairs``
     - fails: streams in turn at 3 of 6 and 4 of 6
     - passes, 224,570 states
   * - merge model, every check
     - as expected
     - as expected, with ``merge_deferral`` added (``model/README.rst``)
   * - slice after synthesis
     - 10,955 cells
     - 12,773 cells
   * - mutants, ``rte`` / ``rte_slice`` / ``rte_planner``
     - 29 of 30 by the twelve runs / 29 of 30 / 30 of 30
     - 30 of 30 / 28 of 30 (survivors 8, 28, 93) / 30 of 30

The make signoff
----------------

Run 34 is ``make -j2 signoff FLOW_THREADS=6`` in a fresh clone of commit
545ad62 (the deferred write and the router retry below) with an empty
``build/``, started at 21:44 UTC. It ended after 3 h 21 min, with status 2,
in the slice's repair after routing. The planner's revisions were complete;
the slice had no final database, so neither slice revision nor either top
was built, and no sign-off step of ``make signoff`` ran.

The planner, whose RTL did not change, was signed off by hand on run 34's
build with ``signoff run CONFIG -j 3`` into folders outside ``build/``,
without ``--record``. As in run 33, ``record``, which compares against
release 1.1, is the only check that fails:

.. code-block:: text

   rte_planner:   SIGNOFF FAIL rte_planner (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   rte_planner_b: SIGNOFF FAIL rte_planner_b (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Setup +5.703 ps and hold +8.584 ps (revision B +6.047 ps and +8.399 ps)
equal runs 30 to 33. Power is 11.271 mW (revision B 11.273 mW) on the
sign-off workload of the new slice RTL; revision B's ``frozen`` (9 of 9),
``equiv`` and ``lvs`` pass. ``lock`` has nothing to compare in a clone
outside the project's folder.

The slice
---------

The slice's stages took 4 min to the tree, 1 h 15 min in global routing with
its repair and two rounds of input hold, and 1 h 50 min in detailed routing
(304,912 um of wire, against 220,440 um in run 27's sign-off). The routed
database, timed with the flow's extraction, was far from the earlier runs'
(run 33: setup +10.4 ps, hold -0.7 ps):

.. code-block:: text

   [INFO FLW-0950] extracted: 15 slew, capacitance and fanout misses, setup -81.3 ps, hold -93.5 ps
   ctl_ready (output)                    480.55  561.86  -81.31 (VIOLATED)
   g_copy[0].g_bank[1].u_ram/u_macro/wd_in[74] (fakeram_256x128) 1163.56 1177.27  -13.72 (VIOLATED)
   u_issue.command_new_leaf[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  334.92  241.44  -93.48 (VIOLATED)
   clkbuf_leaf_69_clk_core_regs/A        320.0  374.4  -54.4 (VIOLATED)

The repair's ``repair_timing`` then stopped on the sweep flop's net, before
any detailed routing, so the router retry of commit 545ad62 was not reached:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_sweep.done$_SDFF_PN0_/QN' and net 'g_copy\[0\].g_bank\[0\].u_ports.sweep_active' at grid (78375, 172425): found route to 1 pins, expected 2

The cause is the write data that commit 65ffc4b gives each bank. Both copies
of a bank share it, and the floorplan puts copy 0 in the top row of macros
and copy 1 in the bottom row, so each of the four 120-bit buses spans the
slice's height, where one bus had served all eight macros before. Half-
perimeter wire length at detailed placement, by nets that reach a macro pin
(``hpwl.tcl`` in the run's scratch folder, not committed):

.. list-table::
   :header-rows: 1

   * - Nets
     - Commit 50b824a (scratch placement)
     - Run 34 (commit 545ad62)
   * - macro write data
     - 412 nets, 29,605 um
     - 1,024 nets, 78,284 um
   * - macro read data
     - 960 nets, 102,636 um
     - 960 nets, 102,198 um
   * - other signal nets
     - 10,869 nets, 74,836 um
     - 12,457 nets, 78,290 um

Global routing needed its extra iterations and took the non-default rule off
clock nets to remove overflow beside the queue (x 22 to 27 um, y 155 to
171 um), and after detailed routing the trunk net
``clknet_3_7__leaf_clk_core_regs`` (a BUFx16f driving 23 leaf buffers)
reached its leaf buffers at up to 374 ps of slew against 320 ps. That late
branch gives the hold misses at the issue stage's registers. The write data's
gating by ``ctl_ready`` after each bank's select put 480 loads on the sweep
flop that also drives the ``ctl_ready`` port.

.. image:: layout_rte_slice_run34.png
   :width: 600

The routed slice of run 34 (``scripts/layout_picture.py``). The light grey
top-level cells hold each bank's write select.

Commit df2b676 takes the ``ctl_ready`` gating off the write path (the encode
register is loaded with zero during the sweep) and decides each bank's data
select a cycle early in a flop. It does not shorten the buses.

Two scratch builds of the slice, outside ``make signoff``, judge the next
steps at placement and global routing:

.. list-table::
   :header-rows: 1

   * - Build
     - Macro write data (HPWL)
     - Other signal nets (HPWL)
     - Worst setup
   * - run 34, commit 545ad62
     - 78,284 um
     - 78,290 um
     - -25.6 ps after the tree (``ctl_ready``); +5.2 ps at global routing;
       -81.3 ps routed
   * - commit df2b676
     - 78,300 um
     - 82,878 um
     - +2.1 ps after the tree; -94.8 ps at global routing
   * - commit df2b676, both copies of a bank facing each other across a pin
       strip (banks 0 and 1 in the north row, 2 and 3 in the south row)
     - 36,721 um
     - 95,033 um
     - +0.2 ps after the tree; -8.3 ps at global routing

At global routing the build of commit df2b676 has no overflow, but its worst
path runs from the queue's ``read_pointer[2]`` at 513.6 ps of clock latency
to ``u_issue.command_new_leaf[20]`` at 280.0 ps, a skew of 233.6 ps that the
tree of run 34 did not have at that stage. The placement trial halves the
write data's wire but moves the encode and history words out to four bank
selects at the strips' ends, so all signal nets together fall from 269,100 um
to 238,000 um, against 213,500 um before the deferred write. At global routing the trial has no overflow, 19.8% of the routing
resources in use (run 34: 23.1%) and 286,019 um of global routes (run 34:
330,859 um). It changes ``flow/rte_slice/macros.tcl`` only in the scratch
copy, and was not routed.

Next: a slice floorplan and tree that carry the per-bank write data with
timing met at global routing, judged there before any detailed routing, then
the clean ``make signoff``.
