Design review
=============

The plan was reviewed before design work, and again later by reading the plan
and the requirements. Each finding below is a failing case worked through the
plan, with the fix that the specification now carries and the test or run that
covers it. Bench runs are named as in the test plan (Chiastolite-RTE test
plan), with the check inside the run where one run covers several findings.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two adds to one word arrive together in one bank. Reads of one bank are
       two cycles apart, so the second merge came two cycles after the first
       and the merge register's own-result bypass never fired.
     - high
     - An operation on the same word as the previous cycle's is issued without
       a read and merges on the merge register's result.
     - bench ``same_word`` (gaps 1 to 5), model ``merge.m``
   * - DR-2
     - An update reset after 40 of 100 records left the core-side parser
       expecting records, so the next header was merged as record 41. After a
       core reset alone, the resumed packet's record beat was decoded as a
       header.
     - high
     - An update reset returns the parser and response builder to a packet
       boundary and counts the cut packet. After a core reset alone, beats are
       discarded up to the next ``tlast`` only when a packet was cut.
     - bench ``reset_upd``, ``reset_core``
   * - DR-3
     - Synchronized reset assertion let ``upd_tready`` stay high for up to
       three cycles of a reset, and a lookup in the first cycle after release
       entered a register still in reset.
     - high
     - Reset synchronizers assert at once and gate their own domain's
       handshakes. The specification gives the edges from release to the first
       accepted transfer on each port. The other domain's reset reaches a
       port only through a flop, with the outcome of the beats in between
       defined (see case 3 of the second review).
     - bench ``reset_core``, ``reset_upd``, ``reset_both``
   * - DR-4
     - Change 2 drove a stream bit from a free-running synchronizer, so the bit
       changed under a stalled beat.
     - high
     - The reserved bit runs from a tie cell in the response builder through
       the response FIFO to the output register as kept flops. Revision B
       rewires only the tie.
     - bench stall assertion in every run; revision B bench case
   * - DR-5
     - A double-bit error read for a merge was rewritten with fresh check bits,
       and lookups later returned the damaged leaves without an error.
     - high
     - An uncorrectable word is written back poisoned and counted. An
       uncorrectable log entry in replay is skipped and counted.
     - bench ``ecc``
   * - DR-6
     - 2% of the top's 9,000 cells cannot cover the channels in eight-cell
       clusters within 15 um.
     - medium
     - The top uses sites of three cells about 27 um apart on the channel
       centre lines, with a scan flop at every third site.
     - spare-cell script at every level
   * - DR-7
     - 300 ps at the top and 250 ps in a partition give about 603 ps with
       derate and the port driver, over the 590 ps cap.
     - medium
     - 280 ps at the top and 240 ps in a partition, about 571 ps in all.
     - flat insertion and skew script at the slow corner
   * - DR-8
     - The planner's outline was sized from a cell count its units may not
       reach.
     - medium
     - The planner's outline follows its first synthesis at 54%, and the
       column is exactly its width.
     - first synthesis counts, floorplan check of channel widths
   * - DR-9
     - The record fields added up to 53 bits, not 54, and the lookup map's text
       contradicted its table.
     - low
     - Both texts corrected.
     - interface document, ``FIGURE lookup_latency`` in every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a core reset between packets, the update side discarded the next
       whole packet, which got no response.
     - high
     - A ``clk_upd`` mid-packet flag that only an update reset clears decides
       whether anything is discarded.
     - bench ``reset_core``
   * - 2
     - An update reset reached running core flops asynchronously, so for one
       cycle a record beat could decode as a COMMIT header.
     - high
     - Each domain sees the other's reset only through a two-flop
       synchronizer, and the resetting side clears its FIFO pointers four
       cycles after its own reset, once the running side has stopped.
     - bench ``reset_upd``, ``reset_both``
   * - 3
     - A core reset alone dropped ``rsp_tvalid`` and ``upd_tready``
       asynchronously on a live stream port.
     - high
     - Both handshakes come from ``clk_upd`` flops. A presented response packet
       is finished, and beats accepted before ``upd_tready`` falls are
       discarded with their packet.
     - bench ``reset_core``
   * - 4
     - A skipped replay entry left the copies different, and the next commit
       made the stale copy active without an error.
     - high
     - A skipped entry latches *diverged*, and later COMMITs are answered with
       DIVERGED and no flip until a core reset.
     - bench ``ecc``
   * - 5
     - The pool size had no defined width or boundary, so a pool of 256 or a
       pointer equal to the size was judged wrongly.
     - medium
     - Nine-bit block count of 1 to 256, reset to 256. Change 2 flags a pointer
       greater than or equal to it.
     - bench ``malformed`` (CONFIG bounds)
   * - 6
     - The 257th record of an open batch had no defined outcome, and
       back-pressure would hang the port.
     - medium
     - Records beyond 256 are consumed up to ``tlast``, neither logged nor
       expanded, counted, and answered with OVERFLOW and a count of 256.
     - bench ``batch``

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - Same-word operations at t, t+4 and t+5. A write reservation that also
       held operations issued without a read stalled the third one, so the
       back-to-back merge was not forwarded in one cycle.
     - high
     - The reservation holds only an operation that reads.
     - model ``merge_reserve_all``, bench ``same_word``
   * - L-2
     - A full-block stream with a one-cycle gap. With banks issued in
       ascending order, the five-cycle write rule locked a slice into two
       operations every three cycles, and the credits held the other slices
       to the same pace (2,923 to 3,146 merge words per 1,000 cycles at four
       seeds).
     - high
     - The issue stage takes the same-word bank, else the next free bank
       round robin from the last one issued.
     - bench ``workload`` (asserts 3,600), seeds 1 to 9
   * - L-3
     - The slice's tree reached 322.6 ps against its 240 ps share and clocked
       the north input registers 30 to 76 ps after the mean arrival that the
       port budgets count from, so hold at those inputs missed by up to 40 ps
       at the fast corner (run 4).
     - high
     - Input registers that are not clocked 25 ps ahead of the mean at the
       fast corner move to port taps of their own, padded to that point after
       the tree and again on global-route parasitics. The share itself is
       not met and stays listed.
     - run 5, sign-off ``clocks`` and ``slack``
   * - L-4
     - The stock H-tree of the top crossed the slices, which close M1 to M6,
       and global routing overflowed at 2,138 places (run 3).
     - high
     - The top's ``clk_core`` tree is a scripted trunk in the south channel
       with a buffer per partition pin and one tap per channel, balanced to
       the partitions' abstracts, and trimmed after routing.
     - runs 4 and 5, ``scripts/flat_timing.py``
   * - L-5
     - The top grid's M2-to-M7 via arrays had no cut pitch, and the V6 cuts
       stood 34 nm apart against 45 nm (35,490 DRC markers, run 4).
     - high
     - The connection takes a cut pitch of 0.078 um, as the partition grid's
       M6-to-M7 one does.
     - run 5, sign-off ``drc``
   * - L-6
     - Spare sites were chosen before the tree and hold repair, which then
       placed cells up to 19.1 um (slice) and 66.4 um (top) from a spare.
     - medium
     - Logic-only spare sites are added after the tree and the repairs
       wherever a cell has no spare in reach, and until the spares reach
       2.1% of the instances. Spare flops move to the nearest leaf.
     - run 5, ``scripts/check_floorplan.py``
   * - L-7
     - A row end beside an SRAM halo lay 4.5 um from the nearest M5 pair and
       was fed from one side only; three clock cells there dropped VSS by
       1.89% against the partition's 1% (run 4).
     - high
     - Such a row end gets an M5 pair of its own. On a copy of run 4's
       database the drop fell to 0.38% (VSS) and 0.39% (VDD).
     - run 5, sign-off ``ir``
   * - L-8
     - The SDC written after the tree fixes the budgets' reference register,
       which on global-route parasitics stood 24 ps after the mean at the
       slow corner and 16 ps before it at the fast one, so the flow repaired
       against a moved reference.
     - medium
     - The flow's own repair after global route is replaced by one that
       reads the SDC again first, and the routed database is timed and
       repaired once more on extracted wires.
     - run 5
   * - L-9
     - The post-route repair routed only the nets that it touched, with every
       other net held as a special net, and the router does not check corner
       spacing against special wires: run 5's slice kept 1,396 markers and a
       short that only sign-off found.
     - high
     - The stage measures and reports, and repairs in place only when asked,
       until a routing method is found that the router checks in full. The
       revision B scripts route their spare wiring the same way and show the
       same kind of marker (4 to 7 per partition on run 4's databases;
       row L-24).
     - run 5, sign-off ``routing`` and ``lvs``
   * - L-10
     - Spare sites added in the clock tree's session were left without supply
       connections, since ``global_connect`` there did not reach them
       (210 pins in the slice, 80 in the planner, run 5).
     - high
     - The top-up joins each new cell's supply pins by name.
     - run 6 and run 9, sign-off ``grid`` met at both partitions
   * - L-11
     - The post-route stage extracted the routed database and then wrote it,
       after the extraction had dropped the router's patches: run 6 reached
       sign-off with 8,390 minimum-area markers on M2 at the slice while the
       router had reported none.
     - high
     - The stage copies the routed database when it repairs nothing, and
       repairs in a session of its own that reads the measuring session's
       SPEF.
     - run 9, sign-off ``routing``, ``lvs`` and ``drc`` met at both partitions
   * - L-12
     - With both corners loaded, OpenSTA times an input delay that has a
       reference pin against the other corner's arrival, and a port tap
       stands at a different offset from the mean at each corner, so the
       flow's own repair could not close input hold at the slice.
     - high
     - Input hold is timed one corner a session after global routing and
       mended by delay cells within the slow corner's setup room, and the
       multi-corner repair keeps off the input nets. The slice still misses
       by 19.8 ps at the fast corner, where the room runs out.
     - run 9, sign-off ``slack``; open
   * - L-13
     - Leaf buffers placed beside their parent 15 to 30 um from their sinks
       broke the clock slew limit at the slice's gated leaves (99.7 ps in
       run 6).
     - medium
     - Such a buffer moves to its sinks' centre, at most 40 um, since a longer
       move at the top left a port register 67 ps late.
     - run 9, sign-off ``clocks``: slice 34.7 ps, top port skew met
   * - L-14
     - Held-net routing after a repair left markers that the router does not
       check; the plain incremental router checks every rule.
     - medium
     - The top repairs after routing with the plain incremental router (12
       hold buffers, 33 nets, no router violation in run 9). At the
       partitions the same router left 253 and 303 spacing violations after
       its first passes, so it stays off there.
     - run 9, top sign-off ``slack`` and ``electrical`` met
   * - L-15
     - With a minimum input budget of 0 ps, the slice's command inputs missed
       hold by 19.8 ps at the fast corner (run 9), while a delay cell gives
       about 2.4 times at the slow corner what it gives at the fast one and
       the slow corner had 51 ps of setup room. The top delivered the
       command inputs 12.8 ps or more after the slice's mean at the fast
       corner, and its repair times the slice's hold arcs.
     - high
     - The slice's ``cmd_*`` and ``lk_leaf[*]`` inputs carry a 10 ps minimum
       budget, derived in the constraints document from
       ``scripts/port_arrivals.sh``; the input hold step runs a second round
       on its own final routes, with SLVT delay cells.
     - run 10 and run 11, slice sign-off ``slack``: no input register misses
       hold; run 10's top delivered the inputs 12.5 ps (``cmd_*``) and 11.8 ps
       (``lk_leaf``) after the mean at the fast corner
   * - L-16
     - The 40 um bound on leaf moves, made for the top, kept three gated
       queue leaves and one split leaf of the slice 41 to 50 um from their
       sinks (run 10: clock slew 87.6 ps at 29 pins, against 60).
     - medium
     - The bound is the top's alone (``RTE_LEAF_REACH_MAX``); the slice moves
       its leaves however far, as in run 9.
     - run 11, slice sign-off ``clocks``: slew 40.8 ps, port skew 46.2 ps
   * - L-17
     - In the top's sparse channels leaves stood up to 149 um from their
       sinks (run 9: 113.3 ps of clock slew at a spare flop), and a register
       left alone on a split leaf came 21 ps after every other sink, which
       made most of the flat skew over 100 ps.
     - medium
     - A lone far sink joins a leaf of its clock beside it; other leaves over
       40 um from their sinks move there behind SLVT repeaters every 60 um.
       Run 10 still left a lone register 34 um from its leaf (port skew
       57.6 ps), so lone sinks join from 10 um (commit 34f107b, not yet routed).
     - runs 10 and 12, top sign-off ``clocks``: run 10 slew 30.5 ps, port
       skew open at one register; run 12 one pin each of slew (71.8 ps) and
       port skew (59.2 ps); run 13 slew 40.6 ps (L-21, L-22)
   * - L-18
     - Buffers that the top's repair put on long nets after global routing
       stood up to 37.1 um from a spare site (run 9).
     - low
     - Spare sites are topped up again after that repair.
     - run 10, ``scripts/check_floorplan.py`` on the top: 14.4 um
   * - L-19
     - A spare flop joins the chain after its nearest scan flop, whose
       successor may stand across a partition: run 11's top overflowed 186
       gcells along one row of ``u_slice0``, all on that one scan net.
     - high
     - A spare flop joins the chain only where neither chain neighbour
       stands across a partition, the nearest place otherwise (three spare
       flops of the north channel, with a warning).
     - run 12: global route with no overflow, detailed route clean
   * - L-20
     - The tree stage left a spare flop alone on a copy of the north tap's
       buffer, 175 ps before the latest sink (run 10's flat skew 175.1 ps).
     - medium
     - None made for it. Runs 13 and 14 have no copy of any buffer
       (no instance named ``clone*`` in run 14's top), and ``spare_20_sdfhx1``
       hangs on a leaf of the north tap; why the tree stage made the copy in
       run 10 was not read.
     - run 14, ``scripts/flat_timing.py`` (the row's spare is not the
       earliest sink)
   * - L-21
     - The top still clocked a spare flop 132.6 um from a leaf whose other
       sinks held the leaf's centre near them (run 12: clock slew 71.8 ps),
       and a lookup register on a twin that had inherited an 82.9 um wire
       from its parent 59.2 ps after the port registers' mean.
     - medium
     - Far sinks are split off their leaves before the moves; the top's
       registers are timed after the tree, and one far from the median moves
       to a leaf beside it clocked near the median, or its lone leaf hangs
       from a nearer clock buffer (commit 2a37044).
     - run 13, top sign-off ``clocks``: slew 40.6 ps, the two registers
       within the limits
   * - L-22
     - One tap served the whole south channel, 400 um long, and its tree
       clocked the lookup registers at the west end 86 ps after those at the
       east end (run 13: port skew 50.6 ps against 47.2, flat skew 107.3 ps
       against 100 at the slow corner).
     - high
     - The south channel is split in three stretches, each on a tap of its
       own that the trunk feeds and the trim balances (commit 21733bf).
     - run 14, top sign-off ``clocks`` (port skew 25.8 ps) and
       ``scripts/flat_timing.py`` (94.9 ps at the slow corner; 113.8 ps at
       the fast one, row L-23)
   * - L-23
     - The taps were trimmed after routing to the slow corner's mean alone,
       and a tap's wire and buffer delay scale apart between corners: run 14
       clocked the top's channel registers first at the fast corner (flat
       skew 113.8 ps there, 94.9 ps at the slow corner).
     - medium
     - Each tap's earliest and latest sink are measured at both corners, one
       corner a session, and the trim's plan is refined while the wider of
       the two windows narrows (commit 0afd680).
     - run 15, ``scripts/flat_timing.py``: 92.5 ps at the slow corner,
       97.9 ps at the fast one
   * - L-24
     - Revision B's spare wiring is routed with every other net held as a
       special net, and the router checks no corner spacing or end-of-line
       rule against special nets: the sign-off found 18 markers beside the
       slice's new wires and 5 beside the planner's (run 15), where the
       router had reported none.
     - medium
     - Later routing passes check the change's tiles in an OpenROAD of
       their own and route both nets of each marker again, a held
       neighbour on its revision A guides, keeping the database with the
       fewest markers (commit f5436da; Revision B, Routing passes).
     - run 17, sign-off ``routing`` and ``drc``: planner clean, slice 9
       and 8 markers (run 16: 18 and 9)

   * - L-25
     - Revision B's later routing passes freed both nets of each marker, and
       the buffered nets of 30 to 70 pins among them, routed again along
       their whole length, made new markers against other held nets: the
       slice's counts went 18, 19, 9, 18, 23 (run 17, repeated by run 18).
     - medium
     - A pass routes again only the net of each marker with the fewest
       pins, and both nets only when the pair comes back (commit 2696c7b;
       Revision B, Routing passes).
     - run 19, sign-off ``routing`` and ``drc``: slice 4 and 2 markers,
       planner clean; the slice's rows stay in ``signoff/pending``
   * - L-26
     - Revision B changed M1 although a metal-only change need not: a V1 pad
       inside a pin's body leaves M1 as it was, and only pads on a pin's
       stub or at its end overhang. The routing removed and added such pads
       in four ways, counted on run 19 (slice 65, planner 84): nets that
       lost a pin routed anew (1 and 1), nets that gained a pin routed in
       full after every pin's access points were cleared (6 and 15), held
       neighbours and a clock leaf net routed again by the later passes
       (23 and 11), and spare pins whose tie vias moved (35 and 57). The
       documents had called the M1 change a property of the kit.
     - high
     - Each pin that the change routes keeps only the access point under
       its revision A via, new pins get points inside the pin, the router
       runs with those points alone, a net left with one pin keeps its via,
       the passes never route a clock net or a neighbour whose access to
       its pins they could not keep, and the ECO step fails on a new
       overhanging V1 (commits f8b35d9 and 7feaa99; Revision B, Vias on M1).
     - run 20, ``scripts/gds_xor.py``: every layer below V1 equal at both
       partitions and at the top; [frozen] M1 passes, and both partitions
       are SIGNOFF PASS; run 22 (release 1.1, ``make signoff`` from a clean
       checkout): the same, with the XOR run by ``make signoff`` at every
       level
   * - L-27
     - The top delivered ``lk_bank``, ``lk_row``, ``lk_copy`` and
       ``lk_valid`` to ``u_slice1`` up to 17.6 ps before the slices' 0 ps
       minimum budget at the fast corner (runs 14 to 18), since its hold
       repair times a slice input by the view's hold arc, which is weaker
       than the budget; each slice was signed off against an arrival that
       the top did not give, and no pending row said so.
     - medium
     - The slice's views carry each input's budget, with a 5 ps margin, as
       a floor under its hold constraint, and ``make signoff`` fails when
       ``scripts/port_budgets.py`` finds an arrival under a budget (commits
       e416b4e and 0ce57dd; the constraints document, Partition budgets).
     - run 21, ``scripts/port_budgets.py``: every slice input within its
       budget at both corners (``lk_bank`` from +20.56 ps at the fast
       corner), flat timing passes; run 22 (release 1.1): the same figures,
       checked by ``make signoff`` at both revisions
