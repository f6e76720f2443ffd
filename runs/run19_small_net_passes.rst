Run 19: revision B's passes on the net with fewer pins
======================================================

Run 19 reran revision B's ECO steps of both partitions at commit 2696c7b on
revision A's databases of run 16 (equal to run 18's), and ran the sign-off
command on revision B's two partitions. It was run by hand, after run 18 and
beside its ``--release`` runs, in a checkout of its own, stage by stage with
``flow/eco.py`` at four threads (its default in ``make signoff``), not by
``make signoff``. The top of revision B was not signed off on it: the two
``--release`` runs of the tops held the memory that a third top run needs.

What changed
------------

Run 17's later passes freed both nets of each marker. Most of the markers
that they made in turn stood beside buffered nets of 30 to 70 pins (13 of
the slice's 19 markers in its second pass were on ``u_merge/net2136``),
which a pass had freed as a marker's neighbour and routed again along their
whole length, against other held nets that the router does not check for
corner spacing. Commit 2696c7b routes again only the net of each marker with
the fewest pins, and both nets only when the same pair comes back from an
earlier pass. Revision B, section Routing passes, gives the details and four
other ways that were tried on run 17's slice and not kept.

Results
-------

.. code-block:: text

   markers found by the passes' checks, pass by pass
   rte_planner   5, 3, 0                (run 17/18: 5, 2, 1, 0)
   rte_slice     18, 6, 14, 8, 4        (4 passes; the last database, with
                                         4, is kept; run 17/18: 18, 19, 9,
                                         18, 23, the third kept with 9)

   rte_slice_b    SIGNOFF OPEN: 27 passed; open: frozen, routing, drc
                  (frozen: 49 new V1 pads on M1; routing: Corner_Spacing
                  4 on M3; drc: M3.S.6 twice in the 55 of 275 windows
                  that the deck drew)
   rte_planner_b  SIGNOFF OPEN: 29 passed; open: frozen (51 new V1 pads)

   own checks of revision B: layout targets of both partitions, flat timing
   (the top of revision A with both B partitions), scan shift at every
   level and the four-state reset check on the final netlists, run one by
   one as scripts/signoff.sh runs them: every one passed

============================================  ============  ============
Revision B                                    Run 18        Run 19
============================================  ============  ============
slice routing markers (sign-off)              9             4
slice drc markers (sign-off)                  8             2
slice [frozen] M1 changes                     50            49
planner routing, drc markers (sign-off)       0, 0          0, 0
planner [frozen] M1 changes                   54            51
flat setup, slow, functional (B)              +29.4 ps      +29.4 ps
flat hold, fast (B)                           +3.4 ps       +3.4 ps
flat ``clk_core`` skew, slow (B)              92.8 ps       92.8 ps
flat ``clk_core`` skew, fast (B)              98.1 ps       98.1 ps
merge loop setup slack, slow                  185.6 ps      185.1 ps
slice setup SS, hold FF (sign-off)            +10.6, +3.3   +9.8, +3.3
planner setup SS, hold FF (sign-off)          +15.1, +3.1   +15.1, +3.1
============================================  ============  ============

The same ECO steps had been run before commit 2696c7b, from a draft of the
same rule that differed only in comments and in not stopping on a missing
pairs file, at three threads in another checkout: their netlists, SPEF
(but for ``*DATE``) and GDS (but for header dates) equal run 19's, and the
two partitions' sign-off verdicts above were read from that draft's run,
on those same databases (sign-off folders ``exp-so`` beside the checkout,
without ``--record``). ``scripts/merge_loop.tcl`` read the merge loop from
the slice's sign-off folder.

Not done on run 19: the sign-off of the top of revision B (``rte_b``),
``--release`` on the B partitions, and the views of revision B's top. The
drc windows are drawn at random, so drc's count of 2 is of 55 windows and
not of the whole slice; routing's 4 is of the whole slice.
