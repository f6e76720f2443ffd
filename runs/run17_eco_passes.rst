Run 17: revision B's routing passes
====================================

Run 17 reran revision B's ECO steps with the routing passes of commit
f5436da on revision A's databases of run 15, which run 16 rebuilt byte for
byte from an empty ``build/``, and ran the sign-off command on revision B's
three configurations and the project's own checks of revision B. It was run
by hand in a checkout of its own, stage by stage with ``flow/eco.py`` at four
threads (its default in ``make signoff``), not by ``make signoff``.

What changed
------------

Revision B's spare wiring is routed with every other net held as a special
net, and the detailed router checks no corner spacing or end-of-line rule
against special nets: run 15's sign-off found 18 markers beside the slice's
new wires and 5 beside the planner's, where the router had reported none.
``flow/eco.py`` now runs up to four later passes (``eco/route_pass.tcl``),
each in a fresh OpenROAD: the design rules are checked in every 10 um tile
that a rerouted net crosses, both nets of each marker of the change are
routed again with every other net held (a held neighbour on the global guides
that revision A gave it), and the database with the fewest markers is kept.
Revision B, section Routing passes, gives the details and the three ways that
were tried first and not kept.

Results
-------

.. code-block:: text

   markers found by the passes' checks, pass by pass
   rte_planner   5, 2, 1, 0             (3 passes; 69 nets rerouted)
   rte_slice     18, 19, 9, 18, 23      (4 passes; the database checked
                                         third, with 9, is kept; 66 nets
                                         rerouted in it)

   rte_planner_b  SIGNOFF FAIL: 27 passed; failed: routing, drc; open: frozen
                  (routing and drc failed only because the pending rows
                  for them matched nothing; with those rows removed, a
                  second run on the same databases:)
                  SIGNOFF OPEN: 29 passed; open: frozen
   rte_slice_b    SIGNOFF OPEN: 27 passed; open: frozen, routing, drc
   rte_b          SIGNOFF FAIL: 28 passed; failed: record; open: drc,
                  levels (drc: M3.S.6 three times, all in slice instances;
                  record: this run had no --record, which make signoff
                  gives, and without passing partition runs its power
                  counts the top's own cells alone, 4.3 mW against the
                  186.28 mW recorded for revision A's top)

   own checks of revision B: layout targets at every level, flat timing,
   scan shift at every level and the four-state reset check on RTL and final
   netlists, every one passed (run one by one as scripts/signoff.sh runs
   them, on the same folder pattern)

============================================  ============  ============
Revision B                                    Run 16        Run 17
============================================  ============  ============
slice routing markers (sign-off)              18            9
slice drc markers (sign-off)                  9             8
slice [frozen] M1 changes                     33            50
planner routing markers (sign-off)            5             0
planner drc markers (sign-off)                5             0
planner [frozen] M1 changes                   49            54
flat setup, slow, functional (B)              +29.4 ps      +29.4 ps
flat hold, fast (B)                           +3.4 ps       +3.4 ps
flat ``clk_core`` skew, slow (B)              92.6 ps       92.8 ps
flat ``clk_core`` skew, fast (B)              98.0 ps       98.1 ps
merge loop setup slack, slow                  185.0 ps      185.6 ps
slice setup SS, hold FF (sign-off)            +10.7, +3.3   +10.6, +3.3
planner setup SS, hold FF (sign-off)          +15.1, +3.1   +15.1, +3.1
============================================  ============  ============

The slice's passes rerouted neighbours of the new wires, among them the
clock leaf net ``clknet_leaf_38_clk_core_regs``, whose rerouted wire moves
the latest slice sink at the slow corner by 0.2 ps in flat timing (509.4 to
509.6 ps at ``u_slice3``). The clock tree's cells, places and sinks are
unchanged (the [frozen] item ``clock_tree`` passed). Each rerouted net adds
new V1 pads on M1, so the [frozen] M1 count grows with the passes: 50 changes
at the slice and 54 at the planner against 33 and 49.

What is left
------------

The slice keeps 9 markers (Corner_Spacing: 1 on M2, 8 on M3). Rerouting a
held neighbour in full makes new markers along its length against other held
nets, so the count does not fall from pass to pass at the slice, whose merge
logic stands densest. The planner's rows for routing and drc are removed from
``signoff/pending``; its [frozen] M1 row stays, as does the slice's. Not tried yet: rerouting the
change's net alone, with a blockage on the marker, where the marker stands
away from that net's pins, and the neighbour only where it stands at them.
