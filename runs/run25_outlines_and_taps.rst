Run 25: new outlines, the slice's port taps, and a crash at global route
=======================================================================

Run 25 took the planner and three variants of the slice to global routing at
the outlines that run 24 gave (commits d11bba5 and 890ef25), each at six
threads. None went on to sign-off. The slice's variants each ran in a clone
of its own, with the change named below in its working tree.

Planner: a crash in OpenSTA
---------------------------

The planner's grt stage stopped twice, both times as the repair hook read the
level's SDC again over the tree stage's SDC, first with ``[ERROR ORD-2018] Pin
is not ITerm or BTerm or modITerm`` and then with signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``. The same crash came at once
in a small session that loaded a tree stage's database and SDC and removed the
input delays (``unset_input_delay -clock``): an input delay with a reference
pin that is replaced or removed leaves OpenSTA a stale pin, which the next
timing update reads. Release 1.1 and run 24 passed the same reads, so the
stale pin does not always crash. Since then a session reads the level's SDC
once, over the placement SDC, which has no reference pin. The repair after
global routing runs in a session of its own (``flow/common/grt_session.tcl``),
which routes the block globally again; the tree stage and the repair after
global routing time the port taps against the placement SDC with the sign-off's
arrival procedures, and read the level's SDC after them; the sessions after
routing load the placement SDC.

Slice: port taps and the trunk
------------------------------

The slice's input registers stand at its north edge, farthest from the clock
pin. The figures below are the worst register input that an input port
reaches, timed one corner a session on global routes before each round of
the input hold repair (``input_hold_CORNER_ROUND.txt``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Change against run 24
     - Round
     - Hold, fast (ps)
     - Hold, slow (ps)
     - Setup, slow (ps)
   * - run 22
     - release 1.1
     - 1 / 2
     - -16.3 / -11.0
     - -8.2 / +13.3
     - +9.5 / +9.2
   * - run 24
     - BUFx6f tree, taps of BUFx16f
     - 1 / 2
     - -12.0 / -28.1
     - +9.6 / +1.6
     - +3.3 / +6.8
   * - sa
     - BUFx12f trunk, taps as run 24
     - 1 / 2
     - -57.2 / +8.9
     - -62.2 / +29.0
     - +3.3 / -0.6
   * - sc
     - BUFx12f trunk, taps of BUFx6f from the source, 20 ps ahead
     - 1
     - -14.8
     - -44.6
     - +7.9
   * - sd
     - BUFx12f trunk, no taps
     - 1 / 2
     - -78.6 / -29.7
     - -84.8 / not read
     - +7.3 / not read

Without taps the input registers came about 80 ps after the mean at the slow
corner, more than the port skew limit of 47.15 ps allows, and the first round
put 231 delay cells in front of 71 inputs and still left 68 short of the
margin. Variant sa left no setup room at the slow corner for the hold that the
second round needed. Variant sc was stopped in detailed routing and sa and sd
after global routing, once the next variant was chosen.

The slice was then given back release 1.1's trunk of BUFx12f and BUFx16f on
clusters of 12, to which its taps were built, with BUFx6f as the leaf buffer.
On release 1.1's placement that tree (trial s9, ``scripts/tree_trial.sh``)
drew an estimated 1.640 mW of clock power against 2.42 mW, spread the
registers' arrivals over 151.2 ps against 181.8 ps and put the taps 2.3 to
30.7 ps ahead of the fast mean, as in release 1.1. Run 26 builds it.
