Revision B
==========

Revision B is revision A with two metal-only changes. The RTL in ``rtl/``
stays that of revision A, so that every make target still builds A, and each
change is kept here as a patch against it. The behaviour of both changes is
given in the Chiastolite-RTE specification, section Revision B, and the new
response bit in the Chiastolite-RTE interface, section Revision B.

=========================  ===============  ===============================================
Patch                      Level            Change
=========================  ===============  ===============================================
``rte_slice_b.patch``      ``rte_slice``    In ``rte_slice_merge``, an equal-length add
                                            onto a static stored leaf writes only a static
                                            leaf. One term is added to ``add_equal`` of
                                            each leaf, and no register is added.
``rte_planner_b.patch``    ``rte_planner``  ``rte_planner_parser`` gains the sticky flag
                                            ``pool_exceeded``, set by a record taken for
                                            the batch with a block pointer at or above the
                                            pool size. The ``reserved`` register of
                                            ``rte_planner_response`` loads the flag in
                                            place of the tie, which stays unloaded, and
                                            ``rte_planner`` wires the two together.
=========================  ===============  ===============================================

``make rtl-b`` writes ``build/eco/rtl_b/`` anew from ``rtl/`` and applies both
patches with ``patch --fuzz=0 -p2``. A hunk whose context does not match
exactly stops make, since revision B is proven against this copy. The patches
carry paths from the repository's root, so ``git apply --check eco/*.patch``
also tests them against ``rtl/``.

A patch is changed by editing a copy of ``build/eco/rtl_b/`` and taking
``diff -u`` against ``rtl/`` with the labels ``a/rtl/FILE`` and ``b/rtl/FILE``.

Metal-only change
-----------------

``flow/eco.py`` (targets ``flow-rte_slice_b-eco`` and
``flow-rte_planner_b-eco``) makes each partition of revision B from revision
A's routed database, each step in an OpenROAD of its own:

#. ``eco/rte_slice_b.tcl`` or ``eco/rte_planner_b.tcl`` wires the spare
   cells, routes the touched nets globally and writes ``6_0_eco.odb`` with
   the list of touched nets.
#. ``eco/access.py`` gives every pin of those nets its access points: a pin
   that had a V1 in revision A keeps the point under that via, a pin that
   revision A reached through its M2 shape keeps that access (the point under
   its VIA23, or where its M2 wire ended), and a pin that had none of these
   gets points on M2 tracks whose V1 pad lies inside the pin on M1.
   A pin of the change whose revision A vias all lie inside it may also take
   another point inside it, since two pins that shared a tie net in revision
   A may now be on nets whose vias would short. Each instance with such a pin
   gets an access class of its own, so that no point meant for one instance
   is offered at another, and a net that the change leaves with one pin (the
   planner's ``reserved`` tie) keeps its revision A via with an M2 stub.
#. ``eco/route.tcl`` routes the touched nets with every other net held as a
   special net, with ``-no_pin_access`` so that the router lands on those
   points only.
#. Up to four later passes: ``eco/route_check.tcl`` checks the design rules
   in every 10 um tile that a routed net crosses and chooses the nets of the
   next pass, ``eco/access.py`` sets their access points, and
   ``eco/route_pass.tcl`` routes them again (10 router iterations).
#. The report and the GDS are written, ``scripts/v1_changes.py --check``
   fails the step on a new V1 whose M1 pad overhangs its pin, and the cones
   of the changed registers are proved against synthesis.

``signoff/rte_slice_b.toml``, ``rte_planner_b.toml`` and ``rte_b.toml`` hold
the sign-off of revision B with a [frozen] table against revision A's final
database, and ``make signoff`` compares every layer below V1 of both
revisions' GDS at each level (``scripts/gds_xor.py``).

The slice is proved against revision A's synthesized netlist with the same
change applied, because against a fresh synthesis of the patched RTL the check
left 121 untouched parity registers undecided; ``flow/eco.py`` proves the 112
changed registers' logic against that fresh synthesis with Yosys.

Vias on M1
----------

A V1 pad of the kit is 18 by 22 nm on M1 and lies inside a pin's vertical
body (18 nm wide) wherever the via stands 11 nm or more from the body's end.
Only a via on a pin's 18 nm horizontal stub or at the end of its body
overhangs, and such a pad changes M1 whether it is added or removed. Up to
run 19, revision B's routing changed M1 in four ways, counted here on run 19's
databases with ``scripts/v1_changes.py`` (the slice's 65 and the planner's 84
agree with the shapes that the layer XOR found):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cause (overhanging pads added / removed)
     - Slice
     - Planner
   * - A net that lost a pin lost its whole wire and was routed anew
     - 1 / 0
     - 0 / 1
   * - A net that gained a spare input was routed in full, after the preferred
       access points of every pin in the block were cleared
     - 3 / 3
     - 9 / 6
   * - The later passes routed held neighbours in full, among them a clock
       leaf net (``clknet_leaf_38_clk_core_regs``, ``clknet_leaf_22_clk_core_regs``)
     - 11 / 12
     - 6 / 5
   * - A spare input's revision A via to its tie net was removed and a new
       one placed elsewhere, and a spare output's new via overhung
     - 26 / 9
     - 37 / 20
   * - Total
     - 65
     - 84

A metal-only change that joins a pin therefore need not change M1, and the
earlier reading that it must was wrong. Since the access points of the second
step, the router lands every pin of the change on revision A's via or inside
the pin, and a neighbour of a marker is routed again only when every pin of it
keeps revision A's access.

Spacing markers
---------------

The router checks no corner spacing or end-of-line rule against special
nets, so the first pass leaves such markers between the change's wires and
held neighbours, which only the check of the later passes finds. A marker
between two nets of which one was routed is the change's, and a marker of one
net alone is left, since revision A's routing has those at the same places.
Of each marker the change's net is routed again, and the held neighbour gets
the marker's place, grown by 5 nm, as a keep-out box in its held copy, so that
the router must clear it by the plain spacing. Where the same pair comes back,
the change's net may be pinned by a via that it cannot leave, so the neighbour
is routed again too, but never a clock net or a net with a pin that revision
A reached in another way than those that ``eco/access.py`` keeps. The
router's own markers in a later pass may stand against keep-out boxes, which
are gone once the held nets have their wires back, so only the check's
markers count, and the database with the fewest is kept.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Slice
     - Planner
   * - 17 (f5436da)
     - markers 18, 19, 9, 18, 23 (kept 9); [frozen] M1 50 new V1 pads
     - markers 5, 2, 1, 0; [frozen] M1 54
   * - 19 (2696c7b)
     - markers 18, 6, 14, 8, 4 (kept 4); M1 XOR 65 shapes
     - markers 5, 3, 0; M1 XOR 84 shapes
   * - 20 (7feaa99)
     - markers 21, 1, 2, 0; M1 XOR equal; SIGNOFF PASS (29 checks)
     - markers 3, 0; M1 XOR equal; SIGNOFF PASS (29 checks)

Run 20 used revision A's databases of run 18 at four threads; its record
gives the first try at commit e416b4e as well. The merge loop keeps 184.8 ps
of setup slack at the slow corner (222.6 ps in revision A).

Earlier ways
------------

These were tried and not kept, each recorded in the run records:

- the check in the same OpenROAD as the router, which found no marker because
  the router's copy of the design keeps the held state it was made in;
- an incremental global route in the later passes, which left the freed nets
  without guides and open (five open nets at the planner, run 15);
- blockages on the markers' places with only the change's nets rerouted,
  where the router could not clear shorts against the blockages at pins that
  the change's nets must reach (5 at the slice and 3 at the planner after 20
  iterations);
- routing both nets of each marker again in full (run 17) and the net with
  fewer pins (run 19), which spread markers along rerouted neighbours of 30 to
  70 pins and moved their vias on M1;
- the router's single steps with every net regular, which changed nothing in
  the mode that rips up only the nets of markers and rerouted the whole block
  in the other;
- freeing every net within 0.3 um of a marker (9 markers became 73);
- a plain detailed route with every other net a regular net, as revision A's
  post-route repair routes its own nets, run to its end on run 18's slice at
  four threads (run 20): 39 minutes, iterations at 337, 189, 188 and 0
  violations, and the whole-block check found the same 206 markers as on
  revision A, so it added none, but the router routed 136 nets again, 97 of
  them (62 clock nets) outside the change, moved V1 vias on 112 nets and left
  155 M1 shapes different in the layer XOR;
- holding every other net as a regular net with a fixed wire type, which the
  router routed again all the same (it stopped on a pin without an access
  point in its first iteration).
