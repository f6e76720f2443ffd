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

``eco/rte_slice_b.tcl`` and ``eco/rte_planner_b.tcl`` wire the spare cells of
revision A's routed database (``flow/eco.py``, targets ``flow-rte_slice_b-eco``
and ``flow-rte_planner_b-eco``), route the touched nets (``eco/route.tcl``,
with the procedures of ``eco/route_procs.tcl``), repair the spacing markers
beside them in later passes (``eco/route_pass.tcl``) and stream the GDS.
``signoff/rte_slice_b.toml``, ``rte_planner_b.toml`` and ``rte_b.toml`` hold
the sign-off of revision B with a [frozen] table against revision A's final
database. ``scripts/gds_xor.py`` compares the GDS of both revisions on every
layer below V1, and ``tests/cases/gds_xor/run.sh`` shows it failing on a
changed copy.

Both scripts were run on run 4's databases. No cell was added or moved (39 nets
rerouted in the slice, 61 in the planner), and equivalence passed at both
partitions. The slice is proved against revision A's synthesized netlist with
the same change applied, because against a fresh synthesis of the patched RTL
the check left 121 untouched parity registers undecided; ``flow/eco.py`` proves
the 112 changed registers' logic against that fresh synthesis with Yosys. The
[frozen] check failed on layer M1 (32 nets in the slice, 47 in the planner):
rerouted pin connections move V1 vias whose M1 pads overhang their pins, and
the layer XOR found 45 and 74 differing M1 slivers (0.0088 and 0.0144 um2).
Every other layer below V1 was equal. The routing check failed on 14 and 9
corner-spacing and end-of-line markers, because the touched nets are routed
while every other net is held as a special net, against which the router does
not check those rules. The merge loop kept 178.3 ps of setup slack at SS after
change 1 (213.5 ps in revision A, OpenSTA on the final SPEF).

Both scripts were run again on run 9's partitions, which are not signed off
(the slice misses input hold, the planner hold at one scan input). The slice
rewired 49 pins, and the cones of the 112 changed registers equalled the fresh
synthesis. Its sign-off (``signoff/rte_slice_b.toml``) passed equivalence and
LVS and failed as before on the [frozen] M1 layer (32 new V1 pads, of which the
spare-cell exception covers 5) and on 7 corner-spacing markers on M2 and M3
beside the new wires; slack and electrical carry revision A's misses. The merge
loop kept 179.5 ps of setup slack at SS (210.6 ps in revision A), measured by
``scripts/merge_loop.tcl`` on each sign-off run's layout and parasitics. The
planner's sign-off failed in the same way (45 new V1 pads against 8 allowed, 6
corner-spacing markers). The layer XOR of run 9's GDS found M1 (layer 19/0)
the only layer below V1 that differs: 55 slivers at the slice, 77 at the
planner and 297 at the top, which is the slices' and the planner's added
together. The top of revision B passed its [frozen] check (27 items) in a run
without drc.

Run 10, the first ``make signoff`` from an empty build, ran both scripts on its
partitions: the slice rewired 49 pins (112 registers' cones equal the
synthesis of the patched RTL), the planner 55 pins (2 registers). Equivalence
and LVS passed at both. Besides [frozen] M1 (33 and 49 new V1 pads) and the
routing markers beside the new wires, the sign-off's drc, run on the B
partitions for the first time, found the same places as corner-to-corner
spacing (M3.S.6 twice at the slice; M2.S.6 once and M3.S.6 four times at the
planner), and the top of revision B showed them again in its streamed GDS; it
passed [frozen]. The layer XOR of run 10's GDS (``scripts/gds_xor.py``) again
found M1 the only layer below V1 that differs: 53 slivers at the slice, 75 at
the planner and 287 at the top. Every pin of the kit's cells is on M1, so a
metal-only change that joins any pin adds a V1 whose M1 enclosure changes M1;
the [frozen] M1 item therefore stays open (``signoff/pending``).

Run 11 ran the slice's script again on run 11's slice, which signed off. Its
sign-off was SIGNOFF OPEN with 26 checks passed and [frozen] M1 (33 new V1
pads), routing (18 markers beside the new wires) and drc (9) open. The merge
loop kept 185.0 ps of setup slack at the slow corner after change 1 (222.6 ps
in revision A), above the 150 ps kept for it.

Routing passes
--------------

The detailed router does not check corner spacing or end-of-line rules
against the held nets, which it sees as special nets, so the first pass
leaves such markers between the new wires and their neighbours (run 15: 18 at
the slice, 5 at the planner, the router itself reporting none). Since commit
f5436da, ``flow/eco.py`` runs ``eco/route_pass.tcl`` after the first pass,
each pass in a fresh OpenROAD, up to four times:

- the design rules are checked (``drt::check_drc``) in every 10 um tile that
  a rerouted net crosses, by another OpenROAD on the database file; a marker
  between two nets of which one was rerouted is the change's, and a marker
  of one net alone is left, since revision A's routing has those at the same
  places;
- both nets of each such marker lose their wires and are routed again with
  every other net held; a held neighbour gets back the global guides that it
  had in revision A (saved by the first pass with their pin flags), so that
  it keeps to its own corridor, and the change's nets keep their guides;
- the database with the fewest markers is kept, since rerouting a neighbour
  can make markers against other held nets in turn.

Three ways were tried before this one, on run 15's partitions, and were not
kept: the check in the same OpenROAD as the router, which found no marker
because the router's copy of the design keeps the held state it was made in;
an incremental global route in the later passes, which gave the freed nets
no guides on a database that keeps guides only for the last routed nets, so
that the router left them open (five open nets at the planner's sign-off);
and blockages on the markers' places with only the change's nets rerouted,
where the router could not clear shorts and end-of-line markers against the
blockages at pins that the change's nets must reach (with blockages 5 nm
beyond the markers, 5 at the slice and 3 at the planner after 20 iterations;
with 40 nm, 8 at the slice after ten).

On run 15's partitions (run 16's, byte for byte) at four threads, as
``make signoff`` runs it, the planner's markers went 5, 2, 1 and 0 over three
passes (69 nets rerouted in all, against 61 before), and the slice's 18, 19,
9, 18 and 23 over four, so the slice keeps the database of the second pass
with 9 markers (90 nets rerouted over all passes, 66 in the kept database).
The sign-off of those databases (commit f5436da, run 17 in the run
records): the planner passes routing and drc, and stays open on [frozen] M1
alone (54 new V1 pads against 49 before, since its rerouted neighbours get
new pin vias too); the slice is SIGNOFF OPEN with 27 checks passed, open on
[frozen] M1 (50 against 33), routing (9 corner-spacing markers, 1 on M2 and 8
on M3) and drc (M2.S.6 once, M3.S.6 seven times). The merge loop keeps
185.6 ps of setup slack at the slow corner (185.0 ps before the passes,
222.6 ps in revision A, ``scripts/merge_loop.tcl`` on run 16's and run 17's
sign-off folders). The top of revision B, streamed with both, shows three of
the slice's markers (M3.S.6) in the windows that its drc drew.

Most of the markers that the slice's later passes made stood beside buffered
nets of 30 to 70 pins (13 of the second pass's 19 markers in run 17 were on
one net of that kind), which a pass had freed as the neighbour of a marker and
routed again along their whole length. Since commit 2696c7b, a pass routes
again only the net of each marker that has the fewest pins, and both nets
only when the same pair comes back from an earlier pass (``eco_pairs.txt``).
On the same revision A databases at four threads (run 19 in the run
records), the slice's markers went 18, 6, 14, 8 and 4, and the database with
4 is kept (against 9); the planner's went 5, 3 and 0 (against 5, 2, 1, 0).
The sign-off of those databases: the slice is SIGNOFF OPEN with 27 checks
passed, open on [frozen] M1 (49 new V1 pads), routing (4 corner-spacing
markers on M3) and drc (M3.S.6 twice in the 55 windows that the deck drew);
the planner is open on [frozen] M1 alone (51). The merge loop keeps
185.1 ps. The four markers that are left stand between two buffered nets that a
pass rerouted in full (``u_merge/net2130``,
36 pins, in three of them; ``u_merge/net2807``, 61 pins), and held
neighbours, where the router does not see them. More passes of the same
kind were not tried, since the counts do not fall from pass to pass.


Four more ways to clear the slice's markers were tried on run 17's slice
(the database with 9 markers) in a checkout of their own, at three threads,
and none was kept:

- the router's single steps (``detailed_route -single_step_dr`` and
  ``drt::step_dr``) with every net a regular one, so that it would check
  every rule against every neighbour: in its mode that rips up only the nets
  of markers, it starts from an empty marker list on a routed database and
  changed nothing; in the mode that rips up every net of each window it
  routes the whole block again, and with no maze iterations it left every
  net open (DRT-0206);
- a plain detailed route with every net regular, only the markers' nets
  without wires: its first iteration worked through every window of the
  block for 16 minutes and reported 401 violations, as a route of the
  whole block does, where the held passes route a few nets in two or three
  minutes; stopped in its second iteration, so the nets that it changed
  were not counted;
- the same with the ``do not touch`` flag on every net that was to stay:
  the first iteration again took the whole block and reported 466
  violations; stopped likewise, the changed nets not counted;
- freeing every net with a wire within 0.3 um of a marker, besides the
  marker's two nets: 163 nets were freed for 9 markers, and the next check
  found 73; stopped.
