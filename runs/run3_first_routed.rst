Run 3: clock trees, the first routed partitions and the top's global route
==========================================================================

Run 3 took the slice and the planner from placement through clock tree
synthesis, global and detailed routing, the final report and GDS, wrote their
abstracts one corner a session, and ran the sign-off command on both. The top
was placed on those abstracts and stopped at global routing. The RTL was that
of commit 1876454, with six threads for each partition and eight for the top.

Clock tree
----------

The stock tree builder put the SRAMs and the queue's 24 clock gates on a
macro tree of their own and used BUFx24 throughout. On the slice (placement
parasitics, slow corner, late arrival) the flops were clocked between 306 and
381 ps and the SRAMs up to 430 ps, and hold repair stopped at the buffer limit
(``RSZ-0060 Max buffer count reached`` after 3,129 hold buffers).

==================================================  ===========  ===========  ==========
Tree (slice, before routing)                        Flops (ps)   SRAMs (ps)   Hold WNS
==================================================  ===========  ===========  ==========
stock, BUFx24                                       306 to 381   286 to 430   -95.8
BUFx12f and BUFx16f, clusters of 12 in 30 um        285 to 347   270 to 413   -79.1
the same, SRAMs on a buffer from the leaf's parent  281 to 342   330 to 348   -87.4
==================================================  ===========  ===========  ==========

The tree now uses BUFx12f and BUFx16f with M5 wire estimates. Every SRAM clock
pin is taken off before the tree is built and gets a buffer of its own, placed
beside the pin and driven from the parent of the nearest register leaf. Hold
repair may use the HB delay cells, which the platform bars by name.

Results
-------

=============================  ======================  ======================
Figure                         rte_slice               rte_planner
=============================  ======================  ======================
detailed route                 32 min, 0 violations    22 min, 0 violations
setup WNS (final report)       +4.4 ps                 +3.0 ps
cells, final                   14,366                  14,655
hold buffers                   2,095 (at the tree)     2,727 (2,556 on SI)
utilization, final             52.2% (target 52%)      62.0% (target 54%)
SLVT                           17.9%                   15.9%
spare cells                    1.63%                   1.53%
=============================  ======================  ======================

The planner's sign-off passed slack, clocks, electrical, DRC, LVS, routing,
equivalence, power, IR drop and coverage. It failed ``gatesim`` (an RTL
assertion judged in the first cycle from a random start state, mended in the
bench), ``structure`` (``rsp_tdata[21:9]``, which the response format holds at
zero), ``crossings`` (no entry was listed yet) and ``record``.

The slice failed, besides its crossing entry:

* ``clocks``: ``slew/func/TT: 119.15 ps (at most 60),
  u_queue/g_entry[1].word[51]$_DFF_P_/CLK; 72 of 2529 pins over``. The gated
  subtrees of the command queue were clustered by the buffer's load limit, up
  to 15 sinks over about 60 um of wire a leaf.
* ``slack``: ``hold/func/FF: -0.044443 ns, cmd_valid to
  u_queue/input_valid$_SDFF_PN0_/D; 68 of 6090 endpoints miss``, and
  ``output_setup/func/SS: -0.01314 ns, u_sweep.done to ctl_ready``. The port
  registers at the north and south edges are clocked 30 to 76 ps after the mean
  arrival, and hold repair left them (``RSZ-0064``).
* ``electrical``: ``scan_in[2], scan_in[3]`` meet a flop with no buffer, and
  two pins of one net reach 348 ps of slew against 320 ps.

Nearly all hold buffers sat on scan paths (QN to SI), because a margin of 20
ps asked for one on almost every chain link. They raised the planner's
utilization by 8 points and brought spare cells under 2%.

The top's global route failed with 2,138 overflows on M4 and M6
(``GRT-0116``), all on three nets of the top's clock tree
(``clknet_1_0_1_clk_core_regs``, ``clknet_3_0_1_clk_core_regs``,
``clknet_3_2_1_clk_core_regs``) whose horizontal segments cross a slice at
y = 181 and 254 um. The abstracts closed M1 to M6 over every partition, and M7
is vertical, so no horizontal layer crossed a partition.

Changes for run 4
-----------------

* Partitions route signals on M2 to M5. M6 holds only their straps, which the
  abstract shows as supply pins, and the abstract's M6 obstruction is dropped,
  so the top crosses partitions on M6.
* Clock leaves over 24 um or 10 sinks are halved onto twins of their buffer.
* The hold margin is 10 ps, and a last round puts a delay cell in front of any
  pin that repair left failing while its setup slack exceeds 60 ps.
* Scan inputs get a buffer when the chains are stitched.
* Spare cells are sized at 2.4% of the placed instances, so that they stay at
  2% of the final count.

Not checked in run 3: flat timing, scan shift and four-state simulation of the
final netlists, and any figure of the top beyond placement.
