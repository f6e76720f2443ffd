Run 26: both partitions at their new outlines
=============================================

Run 26 took the planner (commit f0eb967, with the SDC read once a session) and
the slice on release 1.1's trunk with BUFx6f leaf buffers (the same commit) to
their final databases at six threads, made revision B of the planner with its
own scripts (``make flow-rte_planner_b-abstract``) and ran the sign-off command
on all three. The planner's stages ran from a working tree that held, beside
that commit, a version of ``flow/common/port_taps.tcl`` that the planner does
not read; its stamps were then written again from the commit's files.

Planner
-------

At 62.640 x 103.680 um the planner passed every check but ``record``, whose
figures (cell, core and die area, power, wire length) differ from release
1.1's by design. Revision B's ECO routed its change in two passes after the
first with no spacing marker left, and its sign-off passed but for ``record``
and ``[frozen]``, whose except list still named release 1.1's nets. The list
was then written from the run's ``eco_touched.txt``: of its 34 nets other than
the change's own and the spare ties, those 28 whose M1 vias move. With it,
``signoff run signoff/rte_planner_b.toml --only frozen`` passed, and
``scripts/except_check.py`` finds every name among the touched nets.

.. code-block:: text

   signoff run signoff/rte_planner.toml -j 3
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  record       13 of 18 items passed
     fail die_area_um2: 6494.5, recorded as 6981.6 (within 140)
   figures: setup_slack_ns=0.004303 hold_slack_ns=0.006869 die_area_um2=6494.5
   scripts/block_metrics.py --check: run 26 rte_planner: targets met
     (10 of 2,879 links with a hold cell, clock power 0.828 mW)

   signoff run signoff/rte_planner_b.toml -j 3
   FAIL  frozen       7 of 9 items passed
     fail layer/M1: 7 changes: _0387_ (VIA12 new at 30.429 68.895), ...
     fail listed: 4 frozen.except names that match no change: _1644_, pool_size\[2\], ...

Slice
-----

The slice failed ``slack`` and ``clocks``. Its queue entry 6 was clocked about
120 ps after the register nearest the mean at the slow corner, because the
root buffer of the entry's gated tree stood far from its clock gate, and the
ICGx1 drove 13.1 fF to it at 208 ps of slew (entry 7: 7.7 fF; release 1.1 at
most 2.6 fF). The tree order had also put that entry's flop
``g_entry[6].word[11]`` first on chain 1, so it was both the port register of
``scan_in[1]`` and late.

.. code-block:: text

   signoff run signoff/rte_slice.toml -j 4
   FAIL  slack        40 of 42 items passed
     fail hold/func/SS: -0.018191 ns, scan_in[1] to u_queue/g_entry[6].word[11]$_DFF_P_/SI; 4 of 6096 endpoints miss
   FAIL  clocks       8 of 10 items passed
     fail port_skew/func/SS/clk_core: 0.10017 ns (at most 0.04715), u_queue/g_entry[6].word[11]$_DFF_P_/CLK at 0.3915, mean 0.2913
     fail port_skew/func/TT/clk_core: 0.062143 ns (at most 0.04715)

The flow's own timing of the routed slice, both corners in one session, read
the same misses (hold -18.0 ps) and kept the database, since the slice did not
set ``RTE_ROUTE_REPAIR``.

Fixes that followed (run 27): a clock gate's tree root that drives further
buffers and stands over 10 um from its gate moves beside it (nine in the
slice, none in the planner, whose gates stood at most 2.8 um from their
roots); a chain end more than 15 ps from the mean arrival at the fast corner
changes places with the flop nearest the mean; the routed slice is repaired in
place where its extraction misses timing.
