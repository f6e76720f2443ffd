Run 23: scan order and clock trees, trials at the tree
======================================================

Run 23 rebuilt the partitions' clock trees from release 1.1's placed
databases (run 22's ``3_place.odb``, commit 8bff8ae) with the flow's tree
stage (``do-cts``) at four threads, once per trial, and read each result at
the slow corner on placement parasitics with the tools' default activity.
A trial is repeated by ``scripts/tree_trial.sh LEVEL BUILD OUT`` with the
trial's ``CTS_ARGS`` (and ``RTE_LEAF_SINKS``) on the command line, where BUILD
holds run 22's flow results; ``scripts/tree_figures.tcl`` reads the figures.
p8 was repeated so from the committed scripts with the same figures. p1's
walk of leaves by arrival was replaced by p2's tree order and is not kept.
The figures are estimates for comparison between trials: sign-off reads
power at the typical corner on the workload's activity and the tree on
extracted wires. Nothing was routed in this run.

Release 1.1 stitched the chains by location before the tree, in a serpentine
over 6 um bands. The tree then hung chain neighbours on different leaves, and
at the fast corner in the shift mode, with 8 ps of hold uncertainty and the
flow's 10 ps margin, the flow's hold repair put an HB cell on most links.

Scan order
----------

Read from run 22's planner after its tree, a link between two flops of one
leaf kept 16 to 19 ps of hold slack beyond the difference of their clock
arrivals (median of 626 links), a link between leaves 14.5 ps (median of
445). The first trial (p1) ordered the leaves by arrival with a nearest-leaf
walk. Its 189 buffered links were all between leaves, and of the links
between two leaves of one parent buffer none took a buffer (74 links), while
185 of the 216 links between leaves of different parents did. The derates act
on the clock path that two flops do not share, so the order has to follow the
tree. The second trial (p2) walks each clock's tree from the root, the flops
of a leaf in nearest-neighbour order and the subtrees below each buffer latest
arrival first (``flow/common/scan_order.tcl``).

Clock trees
-----------

The trials p3 to p8 and s3 to s8 changed the tree builder's buffers and
clusters; every one of them uses the second stitch. Leaves of 24 sinks
within 30 um on BUFx6f (p6) drew as little as BUFx4f leaves of 16 (p7), and
BUFx12f in the trunk (p3) gained nothing. Without the tree builder's dummy
loads (p6) the planner's ``clk_core`` registers spread over 49.1 ps, and with
them (p8) over 37.6 ps, for 0.05 mW more. The flow keeps the p8 and s8
settings: BUFx6f at root, trunk and leaves, 24 sinks within 30 um, dummy
loads on, leaves split above 28 sinks.

.. list-table:: Planner, slow corner, placement parasitics
   :header-rows: 1

   * - Trial
     - Scan order
     - Tree
     - Links with a buffer
     - HB cells
     - Clock cells
     - Clock power (mW)
     - ``clk_core`` spread (ps)
     - Clock pin slew (ps)
   * - run 22
     - by location
     - BUFx16f, 12 sinks
     - 1,808 of 2,879
     - 1,869
     - 349 BUFx16f, 158 dummy
     - 1.51
     - 39.3
     - 20.5
   * - p1
     - leaves by arrival
     - as run 22
     - 189
     - 255
     - as run 22
     - not read
     - not read
     - not read
   * - p2
     - tree order
     - as run 22
     - 17
     - 81
     - as run 22
     - 1.52
     - not read
     - not read
   * - p3
     - tree order
     - BUFx12f trunk, BUFx6f leaves of 24, no dummy
     - 13
     - 83
     - 232 BUFx12f, 60 BUFx6f
     - 0.757
     - 42.2
     - 52.8
   * - p6
     - tree order
     - BUFx6f, leaves of 24, no dummy
     - 16
     - 83
     - 292 BUFx6f
     - 0.684
     - 49.1
     - 53.5
   * - p7
     - tree order
     - BUFx4f, leaves of 16, no dummy
     - 22
     - 83
     - 323 BUFx4f
     - 0.678
     - 41.2
     - 55.0
   * - p8
     - tree order
     - BUFx6f, leaves of 24, dummy loads
     - 14
     - 83
     - 292 BUFx6f, 162 dummy
     - 0.738
     - 37.6
     - 53.5

.. list-table:: Slice, slow corner, placement parasitics
   :header-rows: 1

   * - Trial
     - Scan order
     - Tree
     - Links with a buffer
     - HB cells
     - Clock power (mW)
     - ``clk_core`` spread (ps)
     - Clock pin slew (ps)
   * - run 22
     - by location
     - BUFx16f, 12 sinks
     - 1,363 of 2,533
     - 1,440
     - 2.42
     - 181.8
     - 28.8
   * - s2
     - tree order
     - as run 22
     - 27
     - 110
     - 2.43
     - 181.8
     - 28.8
   * - s6
     - tree order
     - BUFx6f, leaves of 24, no dummy
     - 18
     - 55
     - 1.28
     - 131.3
     - 48.7
   * - s8
     - tree order
     - BUFx6f, leaves of 24, dummy loads
     - 21
     - 64
     - 1.34
     - 126.8
     - 48.8
   * - s9
     - tree order
     - run 22's trunk, BUFx6f leaves of 12, dummy loads
     - 20
     - 54
     - 1.64
     - 151.2
     - 38.1

Trial s9 was run after run 25, from commit 890ef25, and chose the slice's
tree of run 26. The slice's spread includes its port taps, which clock the input registers
early on purpose. "Links with a buffer" counts SI pins that a buffer or
delay cell drives, the scan-in buffers included; "HB cells" counts every HB
cell of the level after the tree's hold repair. The clock pin slew is the
slow corner's, where sign-off judges 60 ps at the typical one.

Not read: clock arrivals, slew and power of p1 and p2 before the counting
script read them, and the trials' setup slack, which the stage does not
repair at the slow corner until global routing.
