Chiastolite-RTE specification
=============================

Chiastolite-RTE holds the last six-bit stride of every VPC trie in 256 leaf
blocks of 64 leaves and answers one lookup per cycle from the active copy of
that table. Route records arrive as AXI4-Stream packets on the north edge. The
planner logs each record, expands it into word and leaf masks for four slices,
and the slices merge the new leaves into the shadow copy. A commit swaps the
copies, and the planner then replays the committed batch onto the new shadow so
that both copies hold the same table again.

The block is built in ASAP7 at 1.06 GHz as a top with two hardened partition
types: four instances of one slice and one planner. Port and register details
are in the interface document (Chiastolite-RTE interface). This document gives
the behaviour, the sizes and margins, the floorplan and the clocking.

Levels and units
----------------

============================  ===============  ============================  =====================
Level (signoff name)          Module           Instances                     Macros
============================  ===============  ============================  =====================
top (``rte``)                 ``rte``          1                             none of its own
slice (``rte_slice``)         ``rte_slice``    ``u_slice0`` .. ``u_slice3``  8 x ``fakeram_256x128``
planner (``rte_planner``)     ``rte_planner``  ``u_planner``                 2 x ``fakeram_256x64``
============================  ===============  ============================  =====================

The top also holds ``rte_lookup`` (``u_lookup``, request fan-out, tag delay
line and return select) and ``rte_flip`` (``u_flip``, active copy and
generation). These two are not hardened.

Every SRAM sits behind ``rte_sram_256x128`` or ``rte_sram_256x64`` (instance
``u_macro`` inside). Clock gates sit behind ``rte_clock_gate``
(``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``). Two-flop data
synchronizers sit behind ``rte_sync`` and reset synchronizers behind
``rte_reset_sync``. The plan named one wrapper for both, and they were split
so that each file holds one module with one purpose.

Shared widths, formats and the ECC functions are in ``rte_pkg``. The slice's
command-queue depth is ``rte_pkg::CMD_QUEUE_DEPTH`` so that the planner's
credit counters and the slices' queues can never disagree.

Data formats
------------

Leaf
~~~~

A leaf is 28 bits.

=========  ======  =====================================
Bits       Field   Meaning
=========  ======  =====================================
[27]       valid   leaf holds a route
[26]       static  route is static (used by change 1)
[25:20]    plen    prefix length, 0 to 32
[19:0]     nhop    next hop
=========  ======  =====================================

Word
~~~~

A word is 128 bits: leaf 0 in [27:0], leaf 1 in [55:28], leaf 2 in [83:56],
leaf 3 in [111:84], SEC-DED check bits in [119:112], and [127:120] written as
zero and ignored on read.

The check bits follow one rule that is used for both codes of the design (word
and log entry). Data bit ``i`` is given the position ``pos(i)``, the ``i``-th
integer from 3 upwards that is not a power of two (3, 5, 6, 7, 9, ...). Check
bit ``j`` of the Hamming part is the XOR of all data bits whose ``pos(i)`` has
bit ``j`` set. The last check bit is the XOR of all data bits and all other
check bits, so that the whole codeword has even parity.

=============  ========  =================  ==================
Code           Data      Hamming bits       Overall parity bit
=============  ========  =================  ==================
word           112       7 (check [6:0])    check [7]
log entry      53        6 (check [5:0])    check [6]
=============  ========  =================  ==================

On a read the syndrome ``s`` is the XOR of the stored and recomputed Hamming
bits, and ``p`` is the parity of the whole codeword.

========================  ===========================================================
Syndrome                  Outcome
========================  ===========================================================
s = 0, p = 0              clean
p = 1                     single error: bit at position ``s`` is flipped back (s = 0:
                          the parity bit; s a power of two: that Hamming bit; s a
                          data position: that data bit; any other s: uncorrectable)
s != 0, p = 0             uncorrectable
========================  ===========================================================

The all-zero word is a valid codeword, so the reset sweep writes zeros.

A *poisoned* word carries its data with check bits ``encode(data) ^ 8'h03``.
Hamming bits 0 and 1 are inverted, so ``s = 3`` and ``p = 0``, and the word
decodes as uncorrectable for as long as no other bit is disturbed.

Word address
~~~~~~~~~~~~

A lookup's 6-bit index selects the leaf in its block. Index [1:0] is the leaf
in the word, index [3:2] the slice and index [5:4] the bank. The block pointer
is the SRAM row. A slice holds four words of every block, one in each bank, in
each of the two copies.

Route record
~~~~~~~~~~~~

A record is one 64-bit beat. Bits [63:53] are ignored.

=========  ======  ==============================================================
Bits       Field   Meaning
=========  ======  ==============================================================
[52]       op      0 add, 1 delete
[51:44]    block   block pointer (SRAM row)
[43:38]    base    first leaf index
[37:35]    span    covers 2^span leaves, 0 to 6
[34:29]    plen    prefix length of the route, 0 to 32
[28]       static  static bit of an added route
[27:0]     leaf    add: next hop in [19:0], [27:20] ignored; delete: replacement
=========  ======  ==============================================================

A record is *malformed* when span is 7, the low ``span`` bits of base are not
zero, or plen is over 32. A malformed record is consumed and counted as
dropped, and it is neither logged nor expanded.

Log entry
~~~~~~~~~

A log entry is the 53-bit record in [52:0] with its 7-bit code in [59:53].
Bits [63:60] are written as zero. The log macros hold one entry per row, in
record order.

Merge rule
~~~~~~~~~~

For every leaf that the record covers, the slice compares the stored leaf with
the record as two separate signals:

* ``shorter``: the stored leaf is not valid, or its plen is below the record's;
* ``equal``: the stored leaf is valid and its plen equals the record's.

An add writes ``{1, static, plen, leaf[19:0]}`` where ``shorter | equal``. A
delete writes the replacement leaf where ``equal``. Other leaves keep their
stored value. The two terms stay separate nets in the netlist because revision
B edits only the ``equal`` term of the add (see Revision B).

Records of one batch take effect in record order. Two records that cover the
same leaf therefore give the outcome of applying them one after the other.

Lookup path
-----------

Requests arrive on ``lk_req_*`` one per cycle, with no ready signal. A request
sampled at clock edge 0 is answered by registers loaded at edge 10, so
``lk_rsp_valid`` is high exactly 10 cycles after the cycle in which
``lk_req_valid`` was high. The result ports other than ``lk_rsp_valid`` are
undefined while it is low. The latency is the same for
every request and never changes with traffic, flips or updates.

=======  ================  =====================================================
Edge     Unit              Register
=======  ================  =====================================================
0        ``rte_lookup``    request, copy bit and generation
1        slice             request at the slice's south edge
2        slice             SRAM address and chip enable
3        SRAM              row read of the copy and bank selected
4        slice             read data after copy and bank select
5        slice             syndrome
6        slice             corrected leaf and error flag
7        ``rte_lookup``    transport register in the south channel
8        ``rte_lookup``    capture in the west strip
9        ``rte_lookup``    return select
10       ``rte_lookup``    result at the west pins
=======  ================  =====================================================

The request carries the copy bit sampled at edge 0, so a flip never changes the
copy of a request already in flight. Lookups never touch the shadow copy. The
result is the leaf at the request's index in the copy that was active when the
request was sampled, with the generation of that copy and the request's tag.

An uncorrectable word gives ``lk_rsp_err = 1`` and a leaf of zero. A single
error is corrected and not reported. While a slice is in reset or in its reset
sweep it returns a leaf of zero with ``lk_rsp_err = 0``.

A slice drives zeros on ``lk_rsp_leaf`` and ``lk_rsp_err`` in every cycle in
which it has no lookup, so ``rte_lookup`` selects the returning slice by an OR
of the four, qualified by the delayed slice index.

Update path
-----------

Packets
~~~~~~~

Packets are sequences of 64-bit beats ended by ``upd_tlast``. The first beat is
a header, formatted in the interface document. The types are RECORDS (a header
and one or more records), COMMIT, CONFIG and STATUS, each of the last three one
beat long. Every packet that the core side completes gets one response packet
of two beats, in packet order.

Planner
~~~~~~~

In ``clk_upd`` the planner holds the stream input registers, the write side of
a 16-entry ingress FIFO of beats, the read side of an 8-entry response FIFO of
whole response packets, and the output register. Everything else runs on
``clk_core``: the parser, the batch counter, the log, the expander, the lane
credits, the pool size, the status counters and the response builder.

The parser takes one beat a cycle from the ingress FIFO. For a RECORDS packet
it checks each record, writes a well-formed one to the open log macro, and
hands it to the expander. The expander turns one record a cycle into one
command for each slice that the record covers, and sends it once every such
lane has a credit.

===============  ====================================================================
Span             Commands
===============  ====================================================================
0 to 2           one slice (base[3:2]), bank base[5:4], leaf mask of the covered leaves
3                two slices (base[3:2] and base[3:2] + 1), one bank, leaf mask 4'hF
4                four slices, bank base[5:4], leaf mask 4'hF
5                four slices, banks base[5:4] and base[5:4] + 1, leaf mask 4'hF
6                four slices, all banks, leaf mask 4'hF
===============  ====================================================================

Each command carries the copy that it writes, which is the shadow copy at the
time it is sent. The planner keeps one credit counter per lane, reset to
``CMD_QUEUE_DEPTH``. Sending a command takes a credit, and ``ctl_credit`` from
the slice returns one.

Batches and the log
~~~~~~~~~~~~~~~~~~~

The open batch holds at most 256 records. The two log macros are used in turn:
the open batch is written to one while the other holds the last committed
batch. Records beyond 256 in one batch, in the same or a later RECORDS packet,
are consumed up to ``tlast`` but neither logged nor expanded, and counted as
dropped. The packet's response then carries the OVERFLOW status and the batch
count of 256. Back-pressure would hang the port here, since the COMMIT that
frees the log is queued behind the remaining records.

The response to a RECORDS packet is built after its last record has been
sent to the lanes.

Commit, flip, drain and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A COMMIT runs these steps in order.

1. The parser stops taking beats. Every record before the COMMIT has already
   been expanded, since the parser works in packet order.
2. The planner waits until every lane holds all ``CMD_QUEUE_DEPTH`` credits
   and every slice reports ``ctl_idle``.
3. The planner raises ``flip_req`` for one cycle.
4. ``rte_flip`` toggles the active copy and increments the generation at the
   next edge, and ``flip_valid`` is high with the new generation in the cycle
   that follows it. The first request sampled after that edge is the first one
   that uses the new copy.
5. ``rte_flip`` raises ``flip_grant`` for one cycle, in the cycle after edge
   F + ``FLIP_DRAIN_CYCLES`` (4), where F is the edge at which the copy
   toggles. The request sampled at F is the last one on the old copy.
   ``FLIP_DRAIN_CYCLES`` must be at least the edge of a lookup's SRAM read (3),
   and 4 keeps one edge for a request transport register.
6. The planner builds the COMMIT response, swaps the log macros (the batch just
   committed becomes the replay source, the other becomes the open log, and
   the batch count returns to zero), and replays every entry of the committed
   log into the lanes in record order, with the new shadow copy.
7. The parser takes beats again once every entry of the committed log has
   been replayed or skipped. Records of the next batch queue behind the replay
   in every lane, so the slices apply them after it. Diverged is latched at
   the skip, so it is set before the next COMMIT is taken. A COMMIT while
   diverged is answered DIVERGED at once, without waiting at step 2 and
   without ``flip_req``. The protocol model shows both orders safe.

The planner never raises ``flip_req`` again before ``flip_grant``. A second
COMMIT waits at step 2 until the replay's credits have come back. An
entry that is uncorrectable during replay is skipped and counted, and the
planner then latches *diverged*. While diverged is set, a COMMIT is answered
with the DIVERGED status and does not flip, because the copies no longer agree
and a flip would make the stale copy active. A refused COMMIT leaves the open
batch as it is. Only a core reset clears diverged.

Slice
~~~~~

The slice queues commands in ``CMD_QUEUE_DEPTH`` entries. The issue stage splits
the head command into word operations, one per bank in its bank mask, and
issues at most one a cycle. An operation takes the bank of the previous
cycle's operation when that is the same word, and otherwise the first bank of
the command, round robin from the bank after the last one issued, that the
rules below do not hold. An operation issued at edge t runs:

=======  ==========================================================
Edge     Step
=======  ==========================================================
t        issue register (bank, row, copy, leaf mask, record fields)
t+1      SRAM read of the shadow copy's bank
t+2      read data captured
t+3      syndrome and correction
t+4      merge
t+5      encode
t+6      SRAM write
=======  ==========================================================

A bank is busy at t+1 and t+6. Because the read-to-write distance of five is
odd and not a multiple of four, round-robin issue over the four banks never
collides, and neither does issue to one bank every second cycle. Under a
stream of full-block records the four slices write at least 3,600 words per
1,000 core cycles. The issue stage enforces:

* an operation on the same word (copy, bank and row) as the operation issued in
  the previous cycle is issued without a read, and its merge uses the merge
  register's own result (the one-cycle merge loop);
* otherwise an operation waits while the previous cycle's operation is on the
  same bank, whether that operation read or not, so two operations on one
  bank are at least two cycles apart unless they are on one word. Same bank
  here and below means the same bank index, since every operation in the
  pipeline writes the shadow copy;
* an operation on the same word as the operation issued five cycles earlier,
  which writes that word in the cycle of this read, is issued without a read
  and takes the earlier operation's merged word from the fifth history
  position.

No write holds a read. A same-word operation of the previous cycle is never
held, so back-to-back merges of one word issue in consecutive cycles. When the operation issued five
cycles earlier is on the same bank and another word, the read goes ahead and
that write is deferred to t+7, from the history register. The bank is free of
reads at t+7, because the operation that read it at t+6 holds it for a cycle.
A write from the encode register in that cycle is on another bank, each bank
having its own write data and row, or on the same word by a same-word
operation, whose merged word replaces the deferred one, and the deferred write
is then dropped. The slice does not report ``ctl_idle`` while a deferred write
is pending.

A read therefore never waits for a write. Once the queue is full, a slice
issues one operation a cycle for commands of two or more banks in any mix, on
one block or many, and for one-bank commands whose banks go round three or
four banks in turn, and one every second cycle for any mix of one-bank
commands, whatever gaps came before. A gap or a hold costs its own cycles and
leaves no repeating pattern behind it. The issue-stage probe of the model
notes, whose search includes commands on the previous command's row, finds no
reachable cycle below these rates.

The bank hold sets the merge rate within a bank and keeps a deferred write off
reads. The protocol model shows that each rule, the deferral and every history
position is needed.

The merge stage keeps the merged words of the operations issued two to five
cycles earlier, with their copy, bank, row and poison flag, in the merge,
encode, history and fifth history registers, shifted every cycle, bubbles
included. The operation of the previous cycle is merged through the loop. An
operation takes the youngest matching entry in place of its read data and in
place of its read's error status, so a poisoned entry passes its poison on.
The entries of the operations issued two to four cycles earlier are written
after this operation's read, and the fifth in the cycle of the read that the
operation does not make.

A word whose read is uncorrectable is not merged. It is written back poisoned
with its data as read (no bit corrected), ``ctl_poison`` pulses, and later operations that take it
from the history stay poisoned. A command is dequeued, and ``ctl_credit``
pulses, when its last word is written.

After a core reset the slice writes zero words to all eight macros, one row a
cycle (256 cycles). Every slice ends its sweep on the same edge, 256 cycles
after its synchronizer releases. ``ctl_ready`` rises when the sweep ends, and the planner
sends no command before all four slices are ready. ``ctl_idle`` is high when
the queue is empty, no operation is in the pipeline and the sweep is over. It
rises one cycle after the ``ctl_credit`` of the last command. A lookup whose
edge-2 register loads before the sweep has ended returns zero. While the reset
is held the sweep stays at row 0. A command's bank mask is never zero.

A lookup and a merge never address the same macro in one cycle, because merges
write only the shadow copy and a flip waits for both the idle slices and the
drain. If they ever did, the lookup would win. An assertion in the slice
reports the case in simulation. The design never depends on what a macro
returns when one row is read and written in one cycle (the kit's model returns
the old data).

Flip controller
~~~~~~~~~~~~~~~

``rte_flip`` holds the active copy bit and the 8-bit generation, both 0 after a
core reset. The generation wraps from 255 to 0.

Clocks
------

=============  ============  ==========  ================================
Clock          Port          Period      Domain
=============  ============  ==========  ================================
``clk_core``   clk_core      0.943 ns    lookup, planner core side, slices
``clk_upd``    clk_upd       1.25 ns     planner stream side
=============  ============  ==========  ================================

The clocks are asynchronous. Either clock may run at any period at or above
its own, at any ratio to the other. ``clk_core`` runs without a break.
``clk_upd`` may stop only while no beat is offered, every response has been
accepted and both resets are high. In the ``shift`` mode both run at 10 ns with
``scan_en`` high. Setup uncertainty is 30 ps for ``clk_core`` and 25 ps for
``clk_upd``. Hold uncertainty is 8 ps. Every target holds at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, and hold is also checked at the fast corner.

``clk_core`` enters at the middle of the south edge and ``clk_upd`` on the north
edge beside the stream pins. The core tree is budgeted at 280 ps from the port
to each partition's clock pin and 240 ps inside a partition, both without
derate. With the 5% late derate and about 25 ps of port driver this is about
571 ps, under the cap of 590 ps. Skew across all levels is at most 100 ps.

The planner's tree is built of one buffer, BUFx6f from LVT, at the root, in
the trunk and at the leaves, with clock wires estimated on M5. A leaf drives up
to 24 sinks within 30 um. Its load is then about 12 fF of clock pins (0.49 fF
each) and 50 to 60 um of wire at about 0.17 fF/um, some 22 fF in all. There
BUFx6f gives an output slew of 33 ps at the typical corner from a 10 ps input,
and 62 ps only at 46 fF, so the 60 ps limit at the clock pins leaves room for
the routed wire's resistance and a slower input. BUFx4f would give 46 ps at
the same load. A trunk stage drives two to four BUFx6f inputs of 1.25 fF and
up to about 60 um of wire, which stays within that load. Release 1.1 built
the trees of BUFx12f and BUFx16f on leaves of 12 sinks, and the planner's 349
BUFx16f then drew 1.73 of its 1.77 mW of clock power (run 22) at about eight
flops each.

The slice keeps release 1.1's trunk of BUFx12f and BUFx16f on clusters of 12
sinks within 30 um, and its leaf buffers are BUFx6f, whose 12 sinks and about
35 um of wire make some 12 fF. Its port taps are built on that trunk. On the
planner's tree the slice's taps stood after the mean at the fast corner and
53 ps before it at the slow one (run 24), and without taps its north input
registers came about 80 ps after the mean at the slow corner (run 25). The
top's own registers keep release 1.1's tree, to which its trunk and taps are
balanced.

The tree builder's dummy loads are kept, because on release 1.1's placement
the planner's ``clk_core`` registers spread over 37.6 ps with them and
49.1 ps without (run 23, slow corner, placement parasitics). Every SRAM clock
pin is taken off its net while the tree is built and then gets a buffer of its
own beside the pin, driven from the parent of the nearest register leaf, so
that the SRAMs are clocked with the registers rather than on a macro tree
ahead of them. A leaf that spans more than 40 um or drives more than 28 clock
pins (14 in the slice and the top) is halved onto a twin of its buffer on the
same parent.
Hold repair may use the HB delay cells, with a margin of 10 ps.

Port budgets count from the mean arrival at a partition's registers, and the
tree reaches the far edges last: run 4's slice clocked its north input
registers up to 33 ps after the mean at the slow corner. After the tree is
built, every group of input registers (those that an input port other than a
clock, reset or scan port reaches) that is not clocked 25 ps ahead of the mean
at the fast corner, and as far ahead in proportion at the slow corner, moves to
a port tap of its own. The tap starts from the nearest net of the ungated tree
that is early enough, runs through a BUFx16f repeater every 45 um to a BUFx12f
leaf at the group, and BUFx4f delay buffers in front of the leaf bring the
group up to that point at whichever corner reaches it first, since delay
buffers gain more at the slow corner than the tree's wires do. The taps are
measured again on global-route parasitics and padded further where needed. An
input path keeps over 100 ps of setup slack for this, and the budgets'
reference register, the register nearest the mean at both corners, stood up to
24 ps from the mean in run 5. Groups behind a clock gate keep their gated
leaf. Spare flops move to the nearest leaf buffer of their clock where that
is over 5 um nearer. The planner has no port taps, since its tree reaches the
input registers close to the mean.

Wire delay is the same at every corner while the tree's delay is mostly in
cells, so a tap stands at a different offset from the mean at each corner, and
with the 5% derates a register at the mean still needs about 20 ps on the data
side at the fast corner. After global routing, every register input that an
input port reaches is timed at each corner in a session of its own, and delay
cells go in front of each one that misses 15 ps of hold at either corner, as
far as the slow corner's setup slack less 10 ps allows. The step runs twice,
the second time on the global routes that the first leaves, with margins of
8 ps and 5 ps, since in run 9 those routes moved a slice input from -2.3 ps to
-21.0 ps at the fast corner, and sign-off then read -19.8 ps. The delay cells
are SLVT (HB2xp67, BUFx2), which add about 0.52 ps of hold at the fast corner
for each ps of setup that they cost at the slow corner, against 0.41 to 0.45
for the RVT cells. The flow's multi-corner repair keeps off these nets, because with both
corners loaded OpenSTA times an input delay that has a reference pin against
the other corner's arrival. The slice's ``cmd_*`` and ``lk_leaf[*]`` inputs
carry a minimum budget of 10 ps, derived from the top's shortest paths in the
constraints document (Partition budgets); every other input budget has 0 ps.

A leaf buffer that stands over 10 um from the centre of its sinks is moved
there after the tree is built, with the tree builder's dummy loads: run 6's
slice had five gated leaves whose buffers stood 15 to 30 um from their 15
sinks, and the trunk to the cluster broke the clock slew limit. The root
buffer of a clock gate's tree, where it drives further buffers and stands more
than 10 um from its gate, moves beside the gate, since the ICGx1 is the weaker
driver: in run 26's slice one gate drove 13.1 fF to its root at 208 ps of slew
and clocked its queue entry about 120 ps after the register nearest the mean at
the slow corner.

The top's ``clk_core`` tree is laid out by hand, because a partition closes M1
to M6 and M7 runs vertically, so no horizontal clock wire can cross a slice.
A root buffer at the port drives three trunk buffers in the south channel (west,
middle and east). Each partition clock pin gets a buffer of its own below it.
The top's registers are split by the channel or strip that holds them (the
west strip, each channel between partitions, the column below the planner, the
north channel, and the south channel in three stretches of a third of the die's
width each), and each group hangs on a tap that the tree builder grows within
that channel. On one tap the south channel's tree spanned 400 um, and run 13
clocked the lookup registers at its west end 86 ps after those at its east end
at the slow corner. The north channel's tap is reached over the
planner on M7. A tap wire longer than 60 um gets repeaters along the channel. After the trees are built, buffers in front of the taps bring
every group of registers, and every partition's registers (the pin's arrival
plus the tree inside the partition, which the abstract gives), to the latest
of those arrivals. Once the top is routed, the taps are measured again on the
extracted wires, and a tap that stands more than 8 ps from the mean of all taps
loses or gains delay buffers by the delay of its own last one. That mean is
the slow corner's; a tap's delay is wire and buffers in proportions that
differ from tap to tap, so taps balanced at the slow corner part at the fast
one (run 14: flat skew 94.9 ps at the slow corner and 113.8 ps at the fast
one, where the top's channel registers came first). Each tap's earliest and
latest sink are therefore measured at both corners, one corner a session, and
the plan is refined one buffer at a time while the wider of the two corners'
windows narrows, each tap within three buffers of its mean plan (run 15: 92.5
and 97.9 ps).

In the top's sparse channels the common step still left leaves far from their
sinks: run 9 clocked three lookup registers 98 to 128 um from their leaf
(70.5 ps of slew at the typical corner) and a spare flop 149 um from a split
leaf's twin (113.3 ps), and a lookup register alone on a twin 58 um off came
21 ps after every other sink. After the common step, a lone sink more than
40 um from its leaf joins a leaf of the same clock whose sinks stand within
20 um of it, and its buffer is removed; any other leaf more than 40 um from its
sinks' centre moves there, with a BUFx16f (SLVT) repeater every 60 um between
its old place and the new one.

Three further top steps follow, since run 12 still clocked a spare flop
132.6 um from a leaf whose other three sinks held the leaf's centre near it
(71.8 ps of slew), and a lookup register on a twin that had inherited an
82.9 um wire from its parent 59.2 ps after the mean of the top's port registers
at the slow corner (port skew limit 47.2 ps). Before those moves, a sink that
stands more than 40 um from the centre of its leaf's other sinks is split off
onto a leaf buffer of its own on the same parent, which the moves above then
join or repeat out. After them, every register of the top is timed at the
slow corner on placement parasitics: one clocked more than 30 ps after the
median or 40 ps before it moves to a leaf whose sinks stand within 20 um
(35 um for a spare flop), whose own sinks are clocked within 15 ps of the
median and which keeps under 14 sinks; a leaf of one sink that none takes
hangs, at the head of its repeaters, from the clock buffer within 60 um that
brings it nearest the median, if that gains 15 ps, where only buffers that
drive nothing but clock buffers qualify. Leaf buffers and repeaters left
without loads are removed.

Crossings
~~~~~~~~~

====================================  =======================  =======================
Signal                                From                     Scheme
====================================  =======================  =======================
ingress FIFO write pointer (Gray)     clk_upd                  ``rte_sync``
ingress FIFO entries                  clk_upd                  qualified by the pointer
response FIFO write pointer (Gray)    clk_core                 ``rte_sync``
response FIFO entries                 clk_core                 qualified by the pointer
ingress and response read pointers    the reader               ``rte_sync``
core ready                            clk_core                 ``rte_sync`` into clk_upd
update in reset                       clk_upd                  ``rte_sync`` into clk_core
====================================  =======================  =======================

Resets
------

``rst_core_n`` and ``rst_upd_n`` are asynchronous and active low. Each feeds only
``rte_reset_sync`` instances, one per domain and partition, which assert at once
and release on the second rising edge of their clock. Their flops
(DFFASRHQNx1) are outside the scan chains, and in the shift mode ``scan_en``
bypasses them so that the raw reset pin controls the reset nets. The logic
behind them uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset.

A domain learns of the other domain's reset only through ``rte_sync``, which
synchronizes both edges, so that running logic never sees an asynchronous
reset edge.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for at least 27 ``clk_core`` cycles and 20 ``clk_upd``
cycles, with both clocks running (25.5 ns at the rated periods). The length covers the synchronizers
of both domains (three cycles each), the delayed clearing of the FIFO pointers
(four cycles of the resetting domain) and the other domain's halt.

Core reset alone
~~~~~~~~~~~~~~~~

* Lookup acceptance stops at once, and results of lookups in flight are
  dropped. A result at the pins when the reset asserts stays there until the
  next ``clk_core`` edge, since ``lk_rsp_valid`` is a flop output. Lookups
  during the reset give no result.
* The tables, the batch, the log state, the counters, the pool size, the
  diverged flag, the active copy and the generation return to their reset
  values, and each slice sweeps its macros.
* The update side sees the reset through ``rte_sync``. ``upd_tready`` falls
  within three ``clk_upd`` cycles. Beats accepted in those cycles are
  discarded, but they still set or clear the mid-packet flag. A response beat that is being presented is held until it is
  accepted and its packet is finished, and no further response is sent until
  the core side is ready again.
* After the release, the update side discards beats up to and including the
  next ``tlast`` only if the last beat that it accepted before the reset was
  not a ``tlast``. A ``clk_upd`` flop that no core reset clears keeps this
  mid-packet state. A packet that was not cut is therefore never discarded.
* Every packet not fully taken by the parser before the reset gets no
  response. A response already waiting in the response FIFO may be lost or
  may still be sent whole, because it can reach the output stage in the edges
  before the update side sees the reset.

Update reset alone
~~~~~~~~~~~~~~~~~~

The upstream master and the response receiver share ``rst_upd_n``, and the
master starts again at a packet boundary after the release.

* ``upd_tready`` and ``rsp_tvalid`` fall at once, and the stream registers, the
  mid-packet flag and both FIFOs empty.
* The core side sees the reset through ``rte_sync``. The parser and the
  response builder return to a packet boundary, and a packet that was cut
  counts in the cut-packet counter. Only a packet whose header the parser had
  taken without its ``tlast`` counts as cut, and packets still whole in the
  ingress FIFO are lost uncounted. Records of the cut packet that were already
  taken stay in the batch. Every packet fully taken before the reset completes
  its action (a COMMIT still flips and replays) but loses its response.
* The FIFO pointers of the resetting side clear four cycles after its own
  reset asserts, after the running side has stopped using the FIFO.
* Tables, batch, log, generation and counters keep their values.

Release to first transfer
~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in rising edges of the port's clock after the reset pin rises, with the
release away from an edge. A release within the synchronizer's setup window can
add one edge.

===================  =====================  =============================================
Port                 After                  First transfer
===================  =====================  =============================================
``lk_req``           ``rst_core_n``         first accepted request is the one sampled at
                                            the 3rd ``clk_core`` edge
``upd_t*``           ``rst_upd_n``          ``upd_tready`` high after the 3rd ``clk_upd``
                                            edge, if the core side is ready (its reset
                                            sweep is over), so the first beat moves at
                                            the 4th; otherwise as after ``rst_core_n``
``upd_t*``           ``rst_core_n``         ``upd_tready`` high at most 300 ``clk_core``
                                            cycles plus 4 ``clk_upd`` cycles after release
``rsp_t*``           ``rst_upd_n``          first response after the first packet
``rsp_t*``           ``rst_core_n``         a response presented or waiting at the
                                            reset may come first (Core reset alone),
                                            then as after ``rst_upd_n``
===================  =====================  =============================================

Lookups accepted during the sweep return a leaf of zero.

Sizes
-----

The first synthesis of every level, with the planned queue depth of 20, gave
far fewer cells than the planned 109,000 (run 1 in the run table).

=========  =================  ======================  ===========================
Level      Planned (cells)    First synthesis, 20     Corrected plan (depth 24)
=========  =================  ======================  ===========================
slice      20,000             10,200 (8 macros in)    about 10,700
planner    20,000             11,093 (2 macros in)    about 11,100
top own    9,000              1,623                   about 1,600
total      109,000            53,516                  about 55,500
=========  =================  ======================  ===========================

The queue depth that brings the total nearest the planned size is therefore the
largest accepted, and ``CMD_QUEUE_DEPTH`` is 24. The design is neither padded
nor cut to reach the old figure. Each queue entry holds one command of 53 bits
and costs about 110 cells. The placed totals are in the run table.

Floorplan
---------

The top is 579.204 x 269.19 um. From west to east it holds a 24 um strip for
``rte_lookup`` and ``rte_flip``, ``u_slice0`` and ``u_slice1``, a column with the
planner against the north edge and top logic below it, then ``u_slice2`` and
``u_slice3``. Channels between partitions and along the north and south edges
are 12 um. Top routing uses M1 to M7, partitions M1 to M6, and M8 and M9 carry
power only.

A slice is 108 x 245.16 um at 52% utilization. Its macros stand in four
columns, banks 0 and 1 in a row at the north edge and banks 2 and 3, mirrored,
in a row at the south edge. The two copies of a bank share its write data and
row, so they stand side by side with their pins facing each other across one
of the two pin strips (banks 0 and 2 in the west strip, 1 and 3 in the east
strip). The 75 um central band holds the read capture, both ECC decoders, the
merge loop and the lookup select. Lane pins are on the north edge, lookup pins
on the south edge.

The planner's outline follows its first synthesis at 54%, and the column in
the top is exactly its width.

Outlines
~~~~~~~~

Each outline is derived from the cells that the level measured after clock
tree synthesis, hold repair and routing, at its target utilization, by
``scripts/outline.py``. Cell area counts the SRAMs and the tap cells, and fill
is left out. The slice keeps its width and the planner its height. The slice's
core height is 8n + 4 rows, so that the north macros stand on the 0.048 um
grid that ``place_macro`` snaps them to, flush with the core's top. Release 1.1
widened the planner from 59.994 to 67.338 um, because its chains took a hold
buffer on almost every link; with the chains stitched in tree order and the
smaller trees, run 24 measured the cells below, and the outlines followed.

=============  ===================  ===================  ===============  ==============
Level          Die (um)             Core (um)            Cell area (um2)  Target
=============  ===================  ===================  ===============  ==============
rte_slice      108.000 x 245.160    105.840 x 243.000    13,320.6         52%
rte_planner    62.640 x 103.680     60.480 x 101.520     3,315.5          54%
rte            579.204 x 269.190    578.124 x 268.110    partitions       2:1, 12 um
=============  ===================  ===================  ===============  ==============

The slice comes to 51.79% and the planner to 54.00% on run 24's cells. The
slice's central band is 75.0 um. The top's outline follows from the
partitions, the 24 um strip and the 12 um channels, with a ratio of 2.15.
Release 1.1's outlines were 108.000 x 247.320 um, 67.338 x 103.680 um and
583.902 x 271.350 um.

Timing budgets
--------------

At the slow corner a 943 ps cycle leaves about 870 ps after uncertainty and
derates. The SRAM clock-to-output of 218 ps becomes 240 ps with the 10% derate
for its typical-only view. The read capture is about 360 ps, the syndrome and
correction about 400 ps and the merge loop about 280 ps. The merge loop keeps
at least 150 ps of setup slack in revision A, because change 1 adds a gate and
a detour to a spare cell. The longest top path, 560 um from the west strip to
``u_slice3``, is about 450 ps with repeaters. Every SRAM input needs about 50 ps
of hold at every corner.

Port budgets at the top are 330 ps on the west edge and 500 ps on the north
edge, counted from the mean clock arrival at the level's registers.

Power and test
--------------

Partitions have M1 and M2 rails and M5 and M6 straps, with M5 straps over the
macros to their M4 supply pins, and supply pins on M6. The top has an M8 and M9
mesh that reaches the partitions through M7. The 3% static drop is shared as 1%
in a partition and 2% in the top. Macros count 1.5 mW (256x128) and 1.0 mW
(256x64).

Every flop but the reset synchronizers is a scan flop. Chains hold at most
about 1,000 flops of one clock domain. They are stitched by location after
placement, so that placement and its repairs see their wires, and stitched
again in a partition once the tree is built. A link needs no hold buffer in the
shift mode when the launching flop's clock-to-QN covers SI hold, the 8 ps of
uncertainty and the flow's 10 ps margin. That holds where both flops hang on one
leaf, or on two leaves of one parent buffer, since the derates then act only on
a short stretch of clock path that the two do not share. The second stitch
therefore walks each clock's tree from the root: the flops of a leaf in
nearest-neighbour order, and the subtrees below each buffer latest arrival
first. The walk is cut into the level's chains of equal length, and each chain
takes the ports whose pins lie nearest its ends. A chain's first and last flops
are port registers, whose clock sign-off holds within 5% of the period of the
mean arrival, and the tree order puts a chain's latest flop first and its
earliest last. An end more than 15 ps from the mean at the fast corner
therefore changes places with the flop nearest the mean, which costs a hold
buffer on one link. Stitched by location after placement alone, 63% of the
planner's links took a hold buffer in run 22.

=============  ======================  ========================
Level          Chains                  Top ports
=============  ======================  ========================
each slice     4 (``clk_core``)        scan_in / scan_out [15:0]
planner        3 ``clk_core``, 1 upd   [19:16]
top            2 (``clk_core``)        [21:20]
=============  ======================  ========================

Slice ``n`` uses the top's scan ports [4n+3:4n] and the planner [19:16], where
[19] is its ``clk_upd`` chain. Chains are not corrected for the inverting
output of the SDFH flop, so a chain with an odd number of flops delivers its
input inverted. In the shift mode both clocks run at 10 ns, in phase or not,
since no chain holds flops of both.

The planner's update chain holds 1,264 flops with its spare flops, because the ingress FIFO alone
is 1,040 flops. It is kept as one chain. The 1,000 flops of the plan set no
test time of their own: a load takes as many shift cycles as the longest chain
at the level, and at the 10 ns shift period the planner's update chain takes
1,264 cycles (12.6 us) against 546 (5.5 us) for its longest core chain (run 31). A
second update chain would need a scan port pair that the top does not have.

Spare cells are 2% of the instances at every level, so that every standard
cell has spares within 15 um. In a partition they stand in clusters of NAND2,
NOR2, INV, XNOR2, AOI22, OAI22, BUF and one scan flop. At the top they stand in
sites of three cells about 27 um apart on the channel centre lines, with a scan
flop at every third site. At the top these sites come to 10.2% of the
top's cells, since the top holds far fewer cells than planned and the 15 um
reach sets the count. Spare sites are added where a cell has none within reach
after detailed placement, after the tree and the repairs that follow it, and
after the repair at global routing, which in run 9 buffered the top's north
channel's long nets 37 um from the nearest site. Every spare flop is on the clock tree and a
chain of its own clock domain. The slice and the top have ``clk_core`` alone.
The planner's spare flops use the clock of their domain: a site's flop takes
the clock of the register nearest to it, and sites are added until every cell
of each domain has a spare flop on that domain's clock within 15 um. A
register is in the domain of its clock; a logic cell is in the domains of the
registers that launch into it, or, with none, of those whose D input it
feeds. Spare flops on ``clk_upd`` join the ``clk_upd`` chain.

RTL freeze
----------

The RTL of revision A was frozen at commit 1876454. Since then it has
changed in these modules:

* ``rte_lookup``: ``lk_rsp_valid`` is the result flop's output, no longer gated
  by the synchronized core reset, so that it moves only at ``clk_core`` edges;
* ``rte_slice_issue``, ``rte_slice_merge`` and ``rte_slice``: the slice's issue
  rules, the deferred write and the fifth history position (see Slice).

The run records give the reasons. The first full pass
(runs 3 and 4) asked for no change to it: its one failure in gate-level
simulation came from the testbench's reset at time zero, and every timing
fault left lies in the clock trees. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, recorded in the run records.

Revision B
----------

Revision B changes the merge rule of the slice and adds a sticky status flag
to the planner. Both changes are made in metal on the routed databases of
revision A. The new logic is placed on spare cells, no cell is added, moved or
removed, and every register of revision A keeps its name and function. The RTL
of revision B is the RTL of revision A with two patches, one for
``rte_slice_merge`` and one for ``rte_planner_parser``,
``rte_planner_response`` and ``rte_planner``.

Merge rule
~~~~~~~~~~

In revision B the ``equal`` term of an add also requires that the stored leaf
is not static or that the record is static. A static leaf therefore gives way
at equal length only to another static route. The ``shorter`` term and the
delete are unchanged, so a longer prefix still replaces a static leaf and a
delete of equal length still removes it. The table lists the outcome for a
leaf that the record covers, in a word that is not poisoned.

=======  ===================  =============  ==========  ==========  ==========
Record   Stored leaf          Stored static  New static  Revision A  Revision B
=======  ===================  =============  ==========  ==========  ==========
add      not valid            any            any         written     written
add      plen below record's  any            any         written     written
add      plen equal           0              0           written     written
add      plen equal           0              1           written     written
add      plen equal           1              0           written     kept
add      plen equal           1              1           written     written
add      plen above record's  any            any         kept        kept
delete   plen equal           any            any         replaced    replaced
delete   not valid            any            any         kept        kept
delete   plen not equal       any            any         kept        kept
=======  ===================  =============  ==========  ==========  ==========

"New static" is bit 28 of the record. A delete writes its replacement leaf as
it stands, whatever its static bit.

The stored static bit is taken from the same source as the stored valid bit
and plen, which is the merge register on the one-cycle same-word loop, a
history position or the read data. Records that meet on one word therefore
still give the outcome of applying them in record order, whatever their
distance. Replay follows the same rule, so both copies agree after a commit.

The term is one AND per leaf on the add's ``equal`` term, behind a per-leaf
select of the stored static bit. It takes three or four spare cells per leaf
(an AOI22 for the select, an OAI22 and an inverter for the AND, and an
inverter for the inverted select where the netlist has none), which comes to
12 to 16 cells in a slice. The merge loop kept at least 150 ps of setup slack
in revision A for this detour (see Timing budgets).

Pool-exceeded flag
~~~~~~~~~~~~~~~~~~

The parser holds a sticky flag, ``pool_exceeded``. It is set at the edge that
takes a record for the batch if the record's block pointer, widened to nine
bits, is greater than or equal to the pool size held at that edge. A record is
taken for the batch when it is well formed and the batch holds fewer than 256
records, which is the condition that logs and expands it.

========================================================  ==========
Event                                                     Flag
========================================================  ==========
record taken for the batch, block pointer >= pool size    set
record taken for the batch, block pointer < pool size     unchanged
malformed record                                          unchanged
record dropped past 256 in the batch                      unchanged
replayed log entry                                        unchanged
COMMIT, STATUS, or CONFIG with any pool size              unchanged
update reset alone                                        unchanged
core reset                                                cleared
========================================================  ==========

With the pool size at its reset value of 256 the flag cannot be set, since a
block pointer is at most 255. The clear is synchronous, like that of every
other core register.

The response builder samples the flag into the reserved bit of beat 0 when it
builds a response, together with the other fields. A RECORDS response is built
only after its last record has been sent to the lanes, at least one cycle after
the edge that set the flag. Every response built after that edge carries the
bit until a core reset, beginning with the response to the packet that holds
the record. The bit then moves with its response
through the response FIFO and the output register, so a beat that is presented
and stalled keeps its data while the flag changes. A response built before a
core reset and still waiting in the response FIFO keeps the bit that it was
built with. The bit position is given in the interface document
(Chiastolite-RTE interface, Revision B).

The flag is one spare scan flop on ``clk_core``, without an asynchronous reset.
The compare ``{1'b0, block} >= pool size`` reads the beat register in front
of the parser and the pool-size register. With an XNOR2, an inverter and an
AOI22 per bit, and the carry alternating in polarity, it takes about 23 spare
cells, and the set, hold and clear take five more. The tie cell ``u_reserved_tie``, which
drives the reserved bit in revision A, stays in place with its output
unloaded, because a metal-only change removes no cell. The RTL keeps it too,
so that the netlist of revision B holds it as the layout does.
