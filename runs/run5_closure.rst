Run 5: closure of run 4's violation classes
===========================================

Run 5 took every level from synthesis to GDS again with the flow of commit
b69c811 (partitions) on the RTL of commit 1876454, seven threads for the slice,
four for the planner and eight for the top. It addressed run 4's classes at
their causes: the late port registers of the slice, clock slew at the gated
leaves, the slice's static drop, the top's V6 spacing, signal slew after
routing, the top's skew between partitions and the spare cells' reach.

Port registers and the budgets' reference
-----------------------------------------

Run 4's slice clocked its north input registers 30 to 76 ps after the mean
arrival that the port budgets count from. The fix moves input registers onto
port taps of their own, fed from the tree and padded with delay buffers to a
point ahead of the mean. Three attempts were made, each on a new cause that
the one before showed.

The first attempt padded the taps to 10 ps ahead of the mean at the slow
corner on placement estimates. After global routing the same registers stood
22 ps after the budgets' reference at the fast corner, and 68 endpoints missed
hold by up to 23.9 ps. Two causes were found. The SDC that the flow writes
after the tree fixes the reference register (``at_mean_arrival`` picks the
register nearest the mean at both corners), and the flow's own repair after
global routing kept timing against it while the mean moved by 70 ps. And the
chosen register stood 24 ps after the mean at the slow corner and 16 ps before
it at the fast one, so a register at the mean still meets the inputs 16 ps
late at the fast corner. The flow's repair after global routing was replaced
by one that reads the SDC again (``flow/common/grt_repair.tcl``).

The second attempt padded to 25 ps ahead at the fast corner, and padded again
on global-route parasitics. The north registers then held, but the lookup
registers at the south edge, on a tap of ten BUFx4f delay buffers, stood at
the mean at the slow corner while 20 ps ahead at the fast one, because delay
buffers scale more between corners than the tree's wires. Hold at the slow
corner missed by 32.7 ps after global routing and by 51.5 ps after routing.

The third attempt selects and pads on both corners, and stops padding at the
first corner that reaches its target. It is the flow of record. The slice's
routed database still missed hold at the lookup registers by 35.1 ps at the
slow corner, and the post-route repair could not close it without breaking
setup (RSZ-0064), so the class stays open with that figure (see below).

Other classes
-------------

Clock leaves are now found by what they drive, not by the clock-net flag,
which the tree builder's own nets lack inside the session, so the queue's gated
leaves are split as well. The slice's drop came from a row end beside an SRAM
halo fed from one side only, 4.5 um from the nearest M5 pair, where three clock
cells stood; such row ends get a pair of their own (on a copy of run 4's
database the drop fell from 1.89% to 0.38%). The top's M2-to-M7 via arrays take
the 0.078 um cut pitch. Spare logic sites are added after the tree and the
repairs where a cell has no spare within reach, and until the spares reach 2.1%
of the instances; spare flops move to the nearest leaf of their clock.

A new stage, ``repair``, extracts the routed database, times it with the SDC
read again, repairs slew, capacitance, fanout, setup and hold in place (and at
the top trims the taps by their measured arrival), and routes only the touched
nets while every other net is held as a special net. On the slice the router
left five markers (one short on M2) after routing 143 touched nets. A repair
that the router cannot finish clean is now dropped and the routed database
kept (commit after b69c811); run 5's slice was built before that rule.

Results
-------

Partitions of run 5, from their final databases (``scripts/check_floorplan.py``)
and the sign-off command (``signoff run --record``, slack at SS unless named):

=================================  =======================  =======================
Figure                             rte_slice                rte_planner
=================================  =======================  =======================
utilization, final                 52.1% (run 4: 52.0%)     54.2% (run 4: 54.0%)
cells, final (scan flops and all)  13,845                   14,119
SLVT                               18.2%                    16.6%
spare cells                        2.65% (run 4: 2.05%)     2.16% (run 4: 1.95%)
farthest cell from a spare         12.3 um (run 4: 19.1)    12.0 um (run 4: 15.7)
setup WNS, sign-off                +17.4 ps (run 4: -1.6)   not run to its end
hold WNS, sign-off                 -37.2 ps SS, -15.0 FF    not run to its end
clock slew at TT                   151.7 ps (run 4: 105.8)  not run to its end
routing, sign-off                  1,396 markers            not run to its end
grid                               210 spare pins open      80 spare pins open
verdict                            FAIL                     FAIL (grid)
=================================  =======================  =======================

Setup at the slice now passes, and the spare targets pass at both partitions.
Hold, clock slew, routing, LVS and the grid do not. Two of these failures came
from run 5's own new steps. The spare sites added after the tree were placed by
a session in which ``global_connect`` did not reach them, so their supply pins
stayed open; the top-up now joins them by name. The post-route repair routed
the 143 nets that it touched while every other net was held as a special net,
and the router does not check corner spacing against special wires, which
left 1,396 markers that only sign-off saw; the stage now measures and reports
unless ``RTE_ROUTE_REPAIR`` is set. The clock slew at the queue's gated leaves
grew, and the leaf splitting again added 25 twins as in run 4, so it did not
reach those nets; the cause is not yet found. Neither change after run 5 has
been run.

The top of run 5 was taken through global routing on these partitions with the
V6 cut pitch, the repair after global route on a re-read SDC (setup +14.4 ps,
hold +10.0 ps in the flow's own view) and 53 spare sites added for reach, which
bring the top's spares to 13.9% of its 2,939 instances. It was stopped in
detailed routing once the slice's sign-off had failed, to free the machine for
run 6.

Not run: the planner's sign-off to its end (it printed the grid check and no
verdict),
the top's sign-off, flat timing, scan shift and the four-state reset check on
run 5's netlists, and ``make signoff`` end to end from a clean checkout.

Run 6, started
--------------

The partitions were started again on the flow that follows run 5 (commits
385aa64 to 08fb912: supplies of the added spare cells joined by name, the
post-route repair reporting only, the gated leaves' dummy load left on the
first half of a split leaf). After the clock tree the slice split 52 leaves
(run 5: 25) and its spares came to 2.64% of 13,611 instances. After global
routing, in the flow's own view on the SDC read again, the slice stood at
setup +1.9 ps and hold -12.7 ps, the planner at setup +0.9 ps and hold
+8.8 ps. The run was stopped in detailed routing by the end of the session, so
nothing of run 6 was signed off or routed to its end.
