Chiastolite-RTE test plan
=========================

The top-level testbench ``rte_tb`` drives ``rte`` through its ports only and
checks every lookup result and every response beat against a reference model
written from the Chiastolite-RTE specification and the Chiastolite-RTE
interface. It runs under Verilator (``--binary --timing``) on RTL and on
netlists. It uses no DPI, writes no files, overrides no parameter and reads
nothing inside ``dut``.

Testbench
---------

============================  ======================================================
File                          Contents
============================  ======================================================
``tb/rte_tb.sv``              top module ``rte_tb``: clocks, port drivers, monitors,
                              checks and the twelve runs
``tb/rte_model_pkg.sv``       class ``rte_model``: tables of both copies, ECC, merge
                              rule, parser, batch and log, responses, resets, and
                              the revision switch
``tb/rte_stimulus_pkg.sv``    class ``rte_stimulus``: random numbers and records
``tb/rte_tb_sram_pkg.sv``     fault rules and write counters shared with the SRAMs
``tb/fakeram_256x128.sv``     SRAM model of the word macros
``tb/fakeram_256x64.sv``      SRAM model of the log macros
============================  ======================================================

The package files must be compiled in the order ``rte_tb_sram_pkg``,
``rte_model_pkg``, ``rte_stimulus_pkg``, then the SRAM models and ``rte_tb``.

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` runs at the period given by ``+period_ns`` and ``clk_upd`` at
1.25 ns. The first ``clk_upd`` edge comes 0.313 ns after the first
``clk_core`` edge, so the phase between the clocks walks through every value
in the course of a run. Periods are rounded to whole picoseconds.

Inputs change at falling edges and outputs are sampled 20 ps after rising
edges, so the bench needs no delay in the design and works on zero-delay RTL
and netlists alike. A transfer at a rising edge is decided from the values
sampled after the edge before it. The reset pins move only at times at least
60 ps away from every edge of both clocks.

Reset pulses last the specification's minimum (section Minimum length),
25.461 ns at the rated periods,
except in the cases with a stalled response and the longer resets named below.

The upstream stream master shares ``rst_upd_n``. An update reset drops the
packet in progress and every packet the master had queued, and the master
starts again with a new packet after the release. A core reset leaves the
master running, so it keeps presenting its beats.

Reference model
~~~~~~~~~~~~~~~

The model keeps every word of both copies as its 120-bit codeword. The check
bits come from the bench's own implementation of the specification's code
rule, not from ``rte_pkg``. A record is applied word by word to the shadow
copy: a clean or corrected word is merged and encoded again, and an
uncorrectable word is stored back poisoned with its read data and counted. A
lookup decodes the word of the active copy, so injected single errors are
corrected and double errors and poisoned words return an error with a leaf of
zero.

The model does not predict when the planner takes a packet. A packet is taken
into the model when its response arrives, or when a flip shows that the
planner has taken the COMMIT behind it. Flips are taken from ``flip_valid``:
a request sampled at the edge that raises ``flip_valid`` still reads the old
copy, and every later request reads the new one. The replay is applied to the
new shadow copy after the flip, ahead of any record of the next batch.

Response beats are compared bit for bit, with one exception. The poisoned
count depends on when the slices write, so a response must show at least the
events of every record and replay before the latest flipping COMMIT and at
most the events of every record up to its own packet and of every earlier
replay. For a COMMIT both bounds are the same, so the count is exact there.

Resets leave some outcomes open, and the model accepts each outcome that the
specification allows.

* After a core reset the model returns to its reset state. Responses of
  packets taken before the reset may still arrive and must then match, but
  none is required, except that a response beat being presented must finish
  its packet.
* After an update reset the packets not yet answered are open. The first
  response after the reset decides how many of their beats the parser took:
  the model tries every prefix of those beats, and every field of the
  response must fit one of them. A flip in between shows that the packets up
  to its COMMIT were taken. Each run sends a STATUS packet first after an
  update reset and waits for its response.

SRAM models and faults
~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x128`` and ``fakeram_256x64`` have the kit's ports. A read
registers ``mem[addr_in]`` at the clock edge, and ``rd_out`` holds while
``ce_in`` is low. A write stores ``wd_in`` exactly and leaves ``rd_out``
random until the next read. The specification lets the design depend on
nothing that a macro returns when a row is read and written in one cycle, and
random data makes any such use fail a run. The random words come from
``$urandom``, so they follow ``+verilator+seed`` and not ``+seed``. With these
models the sign-off gate-level check passes on the netlists of run 4 of the
slice and the planner.

Each model finds its place from its own instance name (``%m``), reduced to
letters and digits so that hierarchical, escaped and flattened names give the
same result. The numbers after ``slice``, ``copy``, ``bank`` and ``log`` name
the slice, copy, bank and log macro (``u_slice2.g_copy[1].g_bank[3]`` is slice
2, copy 1, bank 3). The bench arms a fault in ``rte_tb_sram_pkg`` in one of two
ways:

* in place, as an XOR mask on one row of one macro, applied at that macro's
  next clock edge;
* on a write, as an XOR mask on the first write (or on every write) whose data
  carries a marker next hop in bit 19 to bit 0 of a leaf or of a log entry.

The bench checks that every armed fault landed. The models also count the
writes to the word macros, in all, by copy and by slice, for the merge-words
figure and the same-word merge rate.

Packet headers carry random values in their ignored bits ([43:9], and [8:0]
outside CONFIG). These values come from a random stream of their own, so the
records and lookups of a seed do not depend on them.

Checks
------

=========================  ============================================================
Check                      Rule
=========================  ============================================================
lookup result              every result has a request with its tag, leaf, error and
                           generation as the model predicts, exactly 10 cycles after
                           its request, in request order; every accepted request gets
                           a result
lookup acceptance          after ``rst_core_n`` rises, requests at the first and
                           second ``clk_core`` edges get no result and the request at
                           the third does; during a core reset no result appears
result ports on edges      ``lk_rsp_valid`` and ``flip_valid`` change only within
                           20 ps of a ``clk_core`` rising edge, in a core reset too
flip                       ``flip_valid`` only for a COMMIT that the planner took,
                           with the generation that follows; never during a core
                           reset; a COMMIT is answered only after its flip
response                   two beats, ``tlast`` on the second only, in packet order,
                           fields as the model predicts
stalled response           while ``rsp_tvalid`` is high and ``rsp_tready`` low,
                           ``rsp_tvalid``, ``rsp_tdata`` and ``rsp_tlast`` hold (a
                           procedural check and the property
                           ``stalled_response_holds``, in every run)
update reset               ``upd_tready`` and ``rsp_tvalid`` low while ``rst_upd_n``
                           is low; ``upd_tready`` low at the first and second
                           ``clk_upd`` edges after the release and high at the third
                           when the core side was ready
core reset, update side    ``upd_tready`` low from the third ``clk_upd`` edge after
                           ``rst_core_n`` falls; high again within 300 ``clk_core``
                           plus 4 ``clk_upd`` cycles after the release; a response
                           being presented finishes; no new response starts from the
                           third ``clk_upd`` edge until ``upd_tready`` is back
same-word merge rate       in ``same_word``, a burst of 240 span-4 records on one
                           word of each slice is merged in every slice faster than a
                           two-cycle loop allows, fed by the stream and then by the
                           replay
merge-words target         in ``workload``, at least 3,600 words per 1,000 cycles in
                           the full-block window
end of the sweep           in ``reset_core``, an uncorrectable word that the sweep
                           has already written reads as zero without an error until
                           the sweep ends and as an error from then on, and the first
                           request that reads it is sampled at the same edge after
                           the release in every slice
=========================  ============================================================

A slice without the one-cycle merge loop handles one operation on a word every
second cycle, that is 500 words per 1,000 cycles. The stream feeds one record
per ``clk_upd`` cycle (754 per 1,000 ``clk_core`` cycles at 0.943 ns) and the
replay one log entry per cycle. Each bound lies midway between 500 and the
rate of its feed, 627 for the stream and 750 for the replay. The RTL reaches
733 and 1,000 in every slice. A span-4 record gives one command to each lane,
so every slice sees the full feed.

The end of the sweep is found with a lookup in every cycle on a word of block 0
that was damaged with a double error 128 cycles after the release, once per
slice in four core resets. The RTL's first read is at edge 257 after
``rst_core_n`` rises.

Figures
-------

============================  =========  ======================================================
Figure                        Run        Measured as
============================  =========  ======================================================
``lookup_latency``            every run  cycles from a request to its result (the same for all,
                                         since any other distance fails the run)
``lookups_per_kcycle``        workload   results per 1,000 ``clk_core`` cycles, over the whole
                                         run with a request every cycle while records,
                                         commits and flips run
``merge_words_per_kcycle``    workload   words written by the four slices per 1,000 cycles,
                                         over 600 cycles of a batch of 256 full-block
                                         records, starting after its first 400 words
============================  =========  ======================================================

The targets are a fixed latency of at most 12 cycles, 1,000 lookups and at
least 3,600 merge words per 1,000 cycles. The latency and the merge-words
target are checked by the runs, and the lookup rate follows from the lookup
result check, since every cycle carries a request.

Runs
----

Each run is selected by ``+test=NAME``. ``+seed=N`` changes the random
stimulus (default 1) and ``+verbose`` prints every response and flip. Each run
has a watchdog on simulated time. The slice's twelve runs together took 7.9 s of
simulation on RTL at commit ec72c71. Revision B has twelve runs of its own (see Revision B). The
bench holds thirteen runs for revision A and the sign-off takes twelve, so the
slice's configurations run ``bank_gap`` in place of ``malformed``, whose
records are dropped in the planner before any reaches a slice.

==============  ==========================================================================
Run             Covers
==============  ==========================================================================
workload        sustained traffic: a lookup every cycle, records of every span, STATUS,
                commits and flips, one batch of 256 full-block records; the throughput
                figures, the merge-words target and the activity for power
basic           the add and delete rules on single leaves, nested prefixes, every span at
                its last aligned base, ignored record bits, worked examples checked
                against the model, random records over overlapping blocks, a lookup of
                the whole table
same_word       pairs of operations on one word at gaps of 1 to 5 cycles behind a full
                queue, in every slice, for add, delete and chains of three; dense random
                records on two words of each slice; the same-word merge rate in every
                slice
commits         COMMITs back to back, a COMMIT behind 256 full-block records and another
                during its replay, records queued behind a COMMIT, 257 empty COMMITs
                (generation wrap), a lookup every cycle through every flip
batch           256 records then one more, 257 in one packet, 200 then 100 without a
                commit, a malformed record with a full batch, the count after a commit
malformed       every unknown type with one and three beats, RECORDS without a record,
                one-beat types with extra beats, malformed records (span 7, unaligned
                base, plen over 32) among good ones, CONFIG 0, 1, 256, 257 and 511,
                ignored header bits, the dropped count saturating, the pool size after a
                core reset
ecc             single errors in a data, Hamming, parity and unused bit, and double errors,
                in the lookup, merge and replay paths; a single error in each leaf of a
                word, in every slice, with every leaf looked up; a single error at each of
                the 120 code positions in every slice, and odd errors with a syndrome of
                120 to 127, met by merges that keep the stored leaves and then made active;
                a poisoned word merged again from the history and from the SRAM; log
                entries with one error (in a delete's replacement leaf, a plen bit and a
                Hamming bit) replayed and made active by a second flip, and with two
                errors; diverged and the refused COMMIT; a core reset clearing diverged;
                skipped and poisoned counts saturating
stall           a slow and a stopped response reader, the ingress FIFO and response FIFO
                filling until ``upd_tready`` falls, a record beyond the pool size under a
                stalled response beat
reset_core      core resets in mid-traffic at several phases, in mid-packet, between
                packets, with the next header waiting through the reset, with beat 0 or
                beat 1 of a response stalled, the end of the sweep in each slice, and a
                longer reset
reset_upd       update resets in mid-traffic at several phases, after 40 records of a
                packet once the parser has taken them, between packets, with a stalled
                response, just after a COMMIT, and a longer reset
reset_both      eight rounds of random traffic, each followed by both resets together,
                both with the core reset up to 10 ns later, the core reset alone or the
                update reset alone, all at the minimum length
bank_gap        a burst of one-word records into one bank of a slice, or of two-bank records
                into every slice, after one idle stream cycle at random clock phases; at
                least 480 or 960 words per 1,000 cycles must be merged once it starts.
                Then four bursts of 256 full-block records on consecutive blocks, in which
                two records repeat the block of the record before them, with the stream
                idle in no cycle or in one of ten; from four records past the second
                repeat the four slices must merge at least 3,600 words per 1,000 cycles.
                Then four bursts of one to six one-bank records, with ``upd_tvalid`` low
                for one cycle after one of them, followed by 184 two-bank records that
                alternate between banks 0-1 and 2-3 (two of the bursts end the one-bank
                records on banks 3, 0 and 1). Last, with ``clk_core`` at 1.6 ns, eight
                bursts of 192 one-word records whose bank goes round the four banks,
                with ``upd_tvalid`` low for one or two cycles after the first one to
                four. In both, each slice must merge at least 960 words per 1,000 cycles
                once it has written 48 words of the burst. Last, 24 bursts of 96
                records that all update one block: two 16-leaf records on one bank of a
                half, ``upd_tvalid`` low for one cycle, one 16-leaf record on the other
                bank, then 32-leaf records on both banks of the half, a quarter of them
                deletes. Each slice must merge at least 960 words per 1,000 cycles over
                120 cycles once it has written 51 words of the burst
reset_sweep     each reset at 40 offsets, 0.25 ns apart, from the acceptance of the first
                beat of a packet, which covers the beat crossing into ``clk_core``, the
                parser and the response crossing back
==============  ==========================================================================

Every run checks the first access after each reset it applies: a lookup is
presented in every cycle, and the stream master presents its next beat from
the first cycle after the release.

Extra benches
~~~~~~~~~~~~~

The planner's and the top's configurations name extra benches, which the
coverage and mutants checks run beside the twelve runs; the bench check and a
release judge the twelve runs alone.

``rte_ingress_reset_tb`` (``tests/bench/``, planner and top) is a second
bench of ``rte``. Its one run, ``ingress_reset``, cuts a RECORDS packet after
its header with an update reset alone and then, with no beat in between,
applies a core reset alone. The update reset clears the mid-packet flag, so
nothing may be discarded after the core reset: the next two STATUS packets
must be answered with their sequence numbers. ``rte_tb`` has no core reset
right after an update reset in mid-packet, so a flag that the update reset
left set changed none of its runs.

``rte_tb`` with ``+test=bank_gap`` (top only) is the slices' ``bank_gap`` run
in the whole block, which the top's twelve runs leave out.

Review findings
---------------

===========  ===============  ================================================================
Finding      Run              Check
===========  ===============  ================================================================
DR-1         same_word        gaps 1 to 5 give the model's leaves; same-word merge rate
DR-2         reset_upd,       after an update reset in mid-packet the batch holds exactly the
             reset_core       taken records, one cut packet is counted and the next STATUS is
                              answered; after a core reset in mid-packet the rest is discarded
                              and the next packet answered
DR-3         reset_core,      lookup acceptance and stream handshakes around every reset,
             reset_upd,       first access after each release
             reset_both,
             reset_sweep
DR-4         every run,       stalled response check and property; the reserved bit reads
             stall            zero under a stalled beat around an out-of-pool record
DR-5         ecc              poisoned words stay uncorrectable in lookups, the poisoned and
                              skipped counts
DR-6         none             checked by the spare-cell script
DR-7         none             checked by the insertion and skew script
DR-8         none             checked by the synthesis counts and the floorplan check
DR-9         every run        ``FIGURE lookup_latency``; bits 63 to 53 of records set in
                              ``basic`` and ``ecc`` are ignored
case 1       reset_core       a core reset between packets, the next packet answered
case 2       reset_upd        an update reset in mid-packet, the next header answered as STATUS
case 3       reset_core       ``rsp_tvalid`` and data hold through a core reset until the
                              response packet is finished
case 4       ecc              an uncorrectable log entry, then DIVERGED with no flip and the
                              batch kept
case 5       malformed        pool size 256 after reset, CONFIG 1 and 256 written, 0, 257 and
                              511 refused with CONFIG
case 6       batch            the 257th record dropped and counted, OVERFLOW, count 256
===========  ===============  ================================================================

The protocol models' counterexamples map onto bench cases as follows. Three
of them cannot be reached through the ports of the RTL, because the RTL fixes
the parameter that the variant changes.

=======================  ==============  =======================================================
Counterexample           Run             Case
=======================  ==============  =======================================================
commit_drain2            commits         lookups every cycle on the words that the replay
                                         writes first; the RTL's lane and slice registers
                                         already hold the replay back, so this case passes
                                         even with a shorter drain
commit_read4_drain3      none            the RTL reads at edge 3
commit_replay_credits    commits         a COMMIT during the replay of 256 full-block records
commit_parser_wait       commits         records queued directly behind a COMMIT cover the
                                         replayed words
commit_diverged          ecc             COMMIT while diverged
commit_flip_edge         commits         the request at the flip edge reads the old copy
merge_forwarding         same_word       same-word merge rate
merge_reserve_all        same_word       same-word merge rate
merge_reservation        same_word       gap 5 in the same bank
merge_history0 to 3      same_word       gaps 1 to 4
merge_poison             ecc             a poisoned word merged again in the next cycle
=======================  ==============  =======================================================

Planted faults
--------------

Each fault below was planted in a copy of the RTL, and the named runs were
repeated on it. The standing measure is the sign-off mutants check, and this
table only shows that each class of check can fail.

===========================================================  ================  ===============================
Fault                                                        Run that failed   First failure
===========================================================  ================  ===============================
same-word operation issued with a read                       same_word         same-word merge rate
history registers ignored in the forwarding match            same_word,        lookup leaf
                                                             workload
merge register loop ignored                                  same_word         lookup leaf
poisoned word written with fresh check bits                  ecc               poisoned count in a COMMIT
equal term of the add rule removed                           basic             lookup leaf
RECORD ranked above OVERFLOW                                 batch             response status
batch full at 255 records                                    batch             response count and status
pool size reset to 255                                       malformed         response pool size
CONFIG accepting 257                                         malformed         response status
cut packet not counted                                       reset_upd         no outcome fits the response
parser left inside a packet by an update reset               reset_upd         response missing
discard after every core reset                               reset_core        response missing
mid-packet flag not cleared by the update reset              ingress_reset     response missing
                                                             (extra bench)
new response loaded under a stalled beat 1                   stall             stalled beat changed
COMMIT flips while diverged                                  ecc               flip without a COMMIT
generation advanced by 2                                     commits           ``flip_gen``
``upd_tready`` not gated by the core side                    reset_core,       responses missing
                                                             reset_sweep
slice 0 reset synchronizer releasing one edge early          reset_core        end of the sweep
corrected-leaf select 12 bits apart instead of 28            ecc               lookup leaf
malformed flag set by beats that are not taken               every run         response status
same-word match ignoring the row                             same_word         same-word merge rate
read spacing applied to every bank                           workload          merge-words target
lookups not held back during the sweep                       reset_core,       lookup leaf
                                                             reset_both,
                                                             reset_sweep
uncorrectable log entry replayed as well as counted          ecc               none
drain of 1 cycle                                             commits,          none
                                                             workload
===========================================================  ================  ===============================

The last two change nothing that the ports can show. With diverged set the
shadow copy never becomes active again before a core reset, so a damaged
replay entry stays out of sight. The lane and slice registers keep every
replay write behind the last lookup on the old copy even without the drain,
as the protocol model's ``commit_lane4_drain0`` shows.

Surviving mutants
-----------------

The sign-off mutants check draws its own mutants at each level. The partitions
are mutated in one instance each (``u_slice0``, ``u_planner``) and judged by
the top's bench. The figures come from ``signoff run signoff/LEVEL.toml --only
mutants`` at the default seed, on the RTL and benches of commit 65ffc4b with
the extra benches. At ``rte`` every mutant is caught by the twelve runs of
``rte_tb`` alone.

=============  ============  ============  ==================
Level          All           Control       Survivors
=============  ============  ============  ==================
rte            30 of 30      20 of 20      none
rte_slice      28 of 30      19 of 20      8, 28, 93
rte_planner    30 of 30      17 of 20      97, 98, 104
=============  ============  ============  ==================

Three mutants of these draws are caught only by cases of the ``ecc`` run that
make a corrected or poisoned word visible after a flip.

===============  =============================================  ==========================================
Mutant           Change                                         Caught by
===============  =============================================  ==========================================
rte_slice 14     merge-path correction of data bit 96 stuck     lookup leaf after the merges over a single
                 at 0                                           error at every code position
rte_slice 99     merge-path syndrome over 119 with odd parity   poisoned count in the COMMIT response,
                 taken as correctable                           lookup error
rte_planner 16   replay correction of log entry bit 26          lookup leaf of a replayed delete after the
                 disabled                                       second flip
===============  =============================================  ==========================================

Three more are caught only because the SRAM models return random data after
a write (see SRAM models and faults). Each raises a write enable in a cycle in
which the RTL reads the macro, so the merge or the replay takes random data.
With a model that returns the old row, as the kit's does, these three
survived before the slice's runs took ``bank_gap`` in place of ``malformed``, because the row written by mistake is rewritten, or never read
again, before its content is used.

===============  =============================================  ============  ==========================================
Mutant           Change                                         Run           First failure
===============  =============================================  ============  ==========================================
rte 23           ``we_in`` of ``u_planner.u_log1.u_macro``      malformed     the STATUS after the replay shows skipped
                 held at 1                                                    entries and diverged
rte_slice 100    write enable of ``g_copy[0].g_bank[1]``        workload      poisoned count in a response
                 raised on every merge read
rte_slice 103    write enable of ``g_copy[1].g_bank[2]``        workload      poisoned count in a response
                 raised on every merge read and while the
                 macro is not enabled
===============  =============================================  ============  ==========================================

No rule of the specification tells the four survivors that remain apart at the
ports of ``rte``, so no test can catch them. Each of them changes a register
only in cycles in which nothing reads it.

Survivors 97 and 98 of ``rte_planner`` load a lane field register
(``cmd_bank_mask`` of lane 3, ``cmd_plen`` of lane 0) in every cycle rather
than only when the lane sends. The field then follows the head of the record
queue while ``cmd_valid`` of the lane is low, and holds the RTL's value in
every cycle in which ``cmd_valid`` is high. The slice registers the lane fields
in every cycle, but it writes a queue entry and checks the bank mask only while
the registered ``cmd_valid`` is high. The interface document gives the lane
fields no meaning while ``cmd_valid`` is low, whereas the mutants check counts
the planner's outputs in every cycle.

Survivor 104 of ``rte_planner`` loads ``cmd_copy`` of lane 0 only in cycles in
which the lane does not send. A command then carries the shadow copy as it was
in the last cycle before the lane's current run of sends, which differs from
the RTL's value only if the active copy changed during that run. The active
copy changes only at a flip and at a core reset. A flip is requested only once
the record queue is empty and every credit is back (step 2 of a COMMIT), and
the queue stays empty through the drain and the grant until the first replayed
entry has been read from the log, so lane 0 sends nothing while the planner's
copy of ``active_copy`` changes. After a core reset no command is sent before
every slice has ended its sweep, and a refused COMMIT does not flip.

Survivor 28 of ``rte_slice`` enables the clock gate of queue entry 6 whenever
the write pointer is 6, with or without a command, so the idle input register
is written into that entry. The issue stage copies the head entry into its own
command register as soon as that register is free. A command therefore waits
in the queue only while the issue stage holds another one, apart from the one
cycle after it arrives at an empty stage. The planner's credits keep at most
``CMD_QUEUE_DEPTH`` commands in a slice from the lane command to the write of
the last word, which leaves at most one fewer waiting, so the entry at the
write pointer never holds a waiting command. The extra writes fill a free
entry, which the next command overwrites before it can be taken.

Survivors 8 and 93 of ``rte_slice`` drop the merge pipeline's busy flag from
``ctl_idle`` (``!merge_busy`` stuck at 1, ``u_merge.busy`` stuck at 0). Every
operation in the read, capture, correct, merge and encode registers belongs to
a command whose queue entry is still occupied, since the entry is released by
the encode register's last operation and ``occupied`` falls at the edge after
it, so ``queue_empty`` already covers those stages. A deferred write is made
in the cycle after its encode, and only while the issue register reads its
bank, so another command's entry is then occupied. No stream can make the
flag change ``ctl_idle``.

Code coverage
-------------

The sign-off coverage check builds the bench with line and branch coverage and
adds up the twelve runs. The partitions are measured through the top's bench
on their instances (``u_slice0`` to ``u_slice3``, ``u_planner``), and the
functions of ``rte_pkg`` count at every level. Each level must reach 90% of its
lines and 90% of its branches.

The figures come from ``signoff run signoff/LEVEL.toml --only coverage`` at
each level, on the RTL and bench of commit 828b795, with no exclusion.

=============  ======================  ======================
Level          Lines                   Branches
=============  ======================  ======================
rte            835 of 837 (99.8%)      309 of 312 (99.0%)
rte_slice      378 of 380 (99.5%)      105 of 108 (97.2%)
rte_planner    468 of 470 (99.6%)      209 of 212 (98.6%)
=============  ======================  ======================

Every level is above 90%, so no run was added for coverage. Two of the
uncovered points are counting faults of the simulator, not untested code.
The arms ``if (!syndrome[7]) return s != 7'd0;`` in ``word_uncorrectable`` and
``if (!syndrome[6]) return s != 6'd0;`` in ``log_uncorrectable`` are taken on
every read of a clean word or log entry, but Verilator 5.046 never counts an
``if`` arm that is a ``return`` in a function. A four-bit function of the same
form, built with ``--coverage-line``, took its ``if`` arm in eight of sixteen
calls and counted none of them. They are left in the figures rather than
excluded, since an exclusion would also remove the ``else`` arm on the same
line, which the single-error runs reach.

The one branch left is the shift-mode arm of the reset synchronizer's output
select (``scan_en ? rst_in_n : stage2_n`` in ``rte_reset_sync``). It is not
excluded, because ``scan_en`` is a port. No run drives ``scan_en`` high,
because the RTL has no scan chains. A functional check made with ``scan_en``
high would not hold on the final netlist, where every flop then shifts.

Readings of the specification
-----------------------------

The bench takes these readings where the specification leaves a choice.

* A COMMIT response carries the size of the batch it committed, and the
  generation after its flip.
* A one-beat type with extra beats is answered LENGTH and still takes effect:
  a COMMIT flips and a CONFIG with a size of 1 to 256 writes it.
* A malformed record is counted as malformed even when the batch is full, so
  it alone gives RECORD.
* Beats accepted in the cycles before ``upd_tready`` falls at a core reset are
  discarded but still move the mid-packet flag.
* The copy bit ``c`` of the lane commands and lookups selects the macros under
  ``g_copy[c]``. The ``ecc`` run checks this before it injects faults.
* A refused COMMIT does not wait for the slices, so the poisoned count in its
  response is held to bounds as for a STATUS.
* Every slice ends its reset sweep at the same edge after ``rst_core_n``
  rises, because all of them are released on the second edge and sweep 256
  rows.

Merge rate of other seeds
-------------------------

The merge-words target is met at the default seed (3,995 words per 1,000
cycles) and at seeds 2, 6, 8 and 9 (3,933 to 4,000), on the RTL of commit
1876454. Before that commit these seeds read 2,923 to 3,146. After a one-cycle
gap the round-robin issue restarted from bank 0, met the write of the operation
issued on that bank five cycles earlier and settled into two operations in
three cycles. The issue bank is now held over idle cycles, as the merge model
does.

Scan shift
----------

``scripts/scan_shift.py`` checks every scan chain of one level's final
netlist (``python3 scripts/scan_shift.py rte_slice``, ``rte_planner`` or
``rte``). The top is checked together with the final netlists of its
partitions.

Each chain is traced from its ``scan_in`` bit through buffers, inverters and SI
pins to a ``scan_out`` bit. At the top, a chain that reaches a partition's
``scan_in`` pin continues through the chain traced in that partition's own
netlist. Polarity is counted along the way, since every SDFH flop inverts.

The testbench holds ``scan_en``, ``rst_core_n`` and ``rst_upd_n`` high and runs
both clocks together at 10 ns. Every chain receives its own pseudo-random
stream of two patterns, each as long as the longest chain plus 16 bits, so that
the second pattern flushes the first. Icarus runs the netlist on the kit's RVT
cell models, which stand in for every threshold voltage. Flop outputs are
delayed by 10 ps so that no result depends on the order in which the zero-delay
clock buffers are evaluated. The SRAMs are replaced by stand-ins that drive X,
because the bench's models need a package that Icarus cannot read, so any SRAM
data that leaked into a chain would appear as X.

=======================  =====================================================
Check                    Rule
=======================  =====================================================
path                     a chain forks, breaks or reaches a flop twice
ports                    ``scan_in[i]`` ends elsewhere than on ``scan_out[i]``
synchronizer             the last flop of a chain is a synchronizer's first stage
clock                    a chain holds flops of a clock other than its own
coverage                 a scan flop is on no chain, or a flop other than a
                         reset synchronizer's is not a scan flop
shift                    a wrong bit or an X on ``scan_out`` once the chain is full
length                   the measured length or polarity differs from the traced one
=======================  =====================================================

On the final netlists of run 31 every chain shifted with its traced length and
polarity at both revisions. The slice's chains hold 633, 633, 633 and 634
flops, the planner's 546, 546 and 546 on ``clk_core`` and 1,264 on
``clk_upd``, and the top's own 343 and 343, spare flops included. The top run
simulated for 524.5 s at revision A.

``tests/cases/scan_shift/run.sh`` runs the slice and the planner, then four
broken copies that must fail: two flops' SI swapped, one SI tied low, one SE
tied low, and a synchronizer's first stage moved to the end of a chain. The
check does not cover capture, shift timing or the SRAMs.

Reset with unknown state
------------------------

A short Icarus simulation checks that no control output of a level is unknown
after reset. It runs on the RTL of every level, and with ``--netlist`` on each
level's final netlist with the kit's cell models. The command is ``python3
scripts/reset_x.py``, which exits non-zero on an unknown control output, a
compile error, a missing file or a simulation that did not reach its end.
``tests/cases/reset_x/run.sh`` shows it failing on an RTL copy in which the
slice's sweep flag keeps its value through the reset.

No register is initialised, and every SRAM row starts unknown. Both resets are
low from time 0 for 25.461 ns with both clocks running, and they are released
at least 60 ps away from every clock edge. The outputs are sampled at the
release and then 20 ps after every edge of both clocks for 400 ``clk_core``
cycles. Valids are low, ``rsp_tready`` is high and ``scan_en`` is low. Data
inputs and ``scan_in`` are driven unknown, which the protocol allows while
their valid is low.

=============  ==============================================  ==========================================  =============
Level          Known at every sample                           Known while their valid is high             Not checked
=============  ==============================================  ==========================================  =============
rte_slice      ``ctl_credit``, ``ctl_idle``, ``ctl_ready``,    none                                        ``scan_out``
               ``ctl_poison``, ``lk_rsp_err``,
               ``lk_rsp_leaf``
rte_planner    ``upd_tready``, ``rsp_tvalid``,                 ``rsp_tdata``, ``rsp_tlast``; every         ``scan_out``
               ``cmd_valid``, ``flip_req``                     ``cmd_*`` field of a lane
rte            ``lk_rsp_valid``, ``flip_valid``,               ``lk_rsp_*`` results, ``flip_gen``,         ``scan_out``
               ``upd_tready``, ``rsp_tvalid``                  ``rsp_tdata``, ``rsp_tlast``
=============  ==============================================  ==========================================  =============

The slice's ``lk_rsp_leaf`` has no valid of its own and the top combines the
four slices' results, so it must be known at every sample. At the top,
``lk_rsp_err`` is a result like the others and is undefined while
``lk_rsp_valid`` is low. ``scan_out`` has no reset value. The SRAM models in
``tb/reset_x`` follow the bench's models, because Icarus cannot read those,
and spread an unknown enable or address into the data. Unlike the bench's
models they return the old row after a write. The netlist copies
name every cell by its RVT twin, because the kit has Verilog models for RVT
only.

The run does not cover traffic, a reset of one domain alone, a reset in
mid-operation, timing or the shift mode. No valid rises in it, so the checks
that apply while a valid is high never fire.

Not covered
-----------

The functional bench does not exercise scan shift or ``scan_en`` (the scan
shift check above does) or the clock gates beyond their function. In revision
A the reserved bit is only checked to read zero. The poisoned count is exact
only in COMMIT responses. After an update reset in mid-traffic the bench
accepts any number of taken beats that explains the next response, so only
the ``reset_upd`` case that waits for the parser checks the number exactly.

Revision B
----------

The bench of revision B is the bench of revision A built with the define
``RTE_REVISION_B``, which sets the revision switch of the reference model (the
argument of ``rte_model::new``). The model then follows the Chiastolite-RTE
specification, section Revision B, in two places:

* An add of equal length replaces a valid static leaf only if the record is
  static. The stored static bit is read from the same word as the valid bit
  and plen.
* Every response carries ``pool_exceeded`` in bit 22 of beat 0. The model sets
  the flag when it logs a record whose block pointer is at or above the pool
  size of that moment, and only a core reset clears it. The flag is part of the
  parser state, so the outcomes that the model tries after an update reset
  carry it as well.

Without the define the model gives the outcomes of revision A and a reserved
bit of zero.

Designs and runs
~~~~~~~~~~~~~~~~

``designs/rte_b.json``, ``designs/rte_slice_b.json`` and
``designs/rte_planner_b.json`` are copies of the designs of revision A. Every
RTL file, of the design and of the bench, is read from ``build/eco/rtl_b/``,
which ``make rtl-b`` writes, and the bench gets the define. The files in
``tb/`` serve both revisions.

Revision B has twelve runs: ten of revision A and two of its own. ``commits``
and ``reset_sweep`` are left out to stay within twelve. Neither sends a CONFIG,
so the flag cannot be set in them, and the random records of the other runs
meet static leaves just as theirs do. The slice's revision B runs ``bank_gap``
in place of ``malformed``, as its revision A does. Two checks of the shared runs change with
the revision. In ``basic`` the worked example at index 5 of block 1 (a static
route of plen 12, then a plain one of plen 12) keeps the static route. In
``stall`` the record beyond the pool under a stalled response sets the flag,
and every later response must carry it.

==============  ==========================================================================
Run             Covers
==============  ==========================================================================
static_add      the merge rule of revision B on single leaves, on each leaf of a word, on
                a full block, through the one-cycle same-word merge at gaps 1 to 5 in
                every slice, and in random records that often meet an equal length
pool_exceeded   the flag at pool sizes 1, 64, 255 and 256, across responses, batches,
                flips and a larger pool, under each reset, against dropped records,
                behind stalled response beats and after a cut packet
==============  ==========================================================================

Each expected outcome of these two runs is also written into the test. A leaf
is held against the model when the test names it and against the lookup port
at the next lookup of its block, and the reserved bit of each response is held
against the value named for its sequence number. A rule that the model gets
wrong therefore fails the run even where the RTL agrees with the model.

Merge rule
~~~~~~~~~~

The single-leaf cases store a leaf with one batch and meet it with a record of
the next, so the stored leaf comes from the macro. Each case runs in blocks 36
to 39 at an index that moves by one slice from block to block, so every slice
meets every case.

=====  ===================================  =====================================  ==========
Case   Stored leaf                          Record                                 Outcome
=====  ===================================  =====================================  ==========
0      static, plen 24                      add, plain, plen 24                    kept
1      static, plen 24                      add, static, plen 24                   written
2      plain, plen 24                       add, plain, plen 24                    written
3      plain, plen 24                       add, static, plen 24                   written
4      static, plen 16                      add, plain, plen 24                    written
5      static, plen 16                      add, static, plen 24                   written
6      static, plen 28                      add, plain, plen 24                    kept
7      plain, plen 28                       add, static, plen 24                   kept
8      static, plen 0                       add, plain, plen 0                     kept
9      static, plen 32                      add, plain, plen 32                    kept
10     static, plen 32                      add, static, plen 32                   written
11     not valid, static bit set            add, plain, plen 24                    written
12     static, plen 24                      delete, plen 24                        replaced
13     static, plen 24, left by a delete    add, plain, plen 24                    kept
14     static, plen 24                      add, plain, then add, static, plen 24  kept, then
                                                                                   written
=====  ===================================  =====================================  ==========

================  ==============================================================
Part              Cases
================  ==============================================================
leaves of a word  in every slice and at each leaf position, a word with one
                  static leaf among plain ones and a word with one plain leaf
                  among static ones, met by a plain add of the whole word
                  (span 2) at the same plen, so only the static leaves are kept
full block        64 static leaves with one bank made plain by a delete, met by
                  a plain add of the block at the same plen
same word         one leaf in every slice at gaps of 1 to 5 behind a full queue,
                  in the four variants below, checked after the flip and again
                  after the replay of the next flip
random            four batches of 80 records on blocks 56 to 63 with plen 16 or
                  24 and random static bits, a fifth of them deletes
================  ==============================================================

=======  ===============  ==============================================  ==================
Variant  In the macro     Records, the second at the gap                  Leaf after them
=======  ===============  ==============================================  ==================
0        plain, plen 20   static add, plain add                           the static add's
1        plain, plen 20   static add, static add                          the second add's
2        plain, plen 20   plain add, static add, and a plain add in the   the static add's
                          next cycle
3        static, plen 20  delete with a plain replacement, plain add      the plain add's
=======  ===============  ==============================================  ==================

In variants 0 and 3 the macro holds the other static bit than the word that
the first record merged. An operation that took the static bit from its read
rather than from the merge register or the history would give the other
outcome.

Pool-exceeded flag
~~~~~~~~~~~~~~~~~~

Every case starts from a core reset unless it follows the one above it.

==============================================  ==============================================
Case                                            Reserved bit
==============================================  ==============================================
pool 1, 64, 255 and 256, records at pool - 1,   0 after pool - 1, 1 after pool and after 255
pool and 255 in turn                            (pool 256 has no pointer at its size)
the same pools, a record at 255 alone           1, and 0 at pool 256
CONFIG 256, COMMIT, 30 records and COMMIT       1 in the CONFIG, the first COMMIT and a
after the flag is set at pool 64                STATUS after the second batch
update reset alone                              1
core reset alone, then both resets together     0
after the flag is set again
pointer 100 at pool 256, then CONFIG 50 and     0 in the CONFIG and after pointer 49, 1
pointers 49 and 50                              after pointer 50
pool 1, three malformed records beyond the      0 up to and with the COMMIT, then 1 at
pool, 256 records at block 0, pointer 200 as    pointer 1 in the next batch
the 257th record
beat 0 of a STATUS stalled while a RECORDS      0 in the stalled STATUS and in one built
packet sets the flag                            before the record, 1 in the RECORDS and in a
                                                later STATUS, and the stalled beat holds
beat 1 of a STATUS stalled likewise             0 in the stalled STATUS, 1 in the RECORDS,
                                                and the stalled beat holds
update reset cutting a packet whose first       1
record (pointer 64 at pool 64) was taken
==============================================  ==============================================

Results
~~~~~~~

Each level of revision B passes ``signoff run --only design,bench`` with its
configuration of revision B (``signoff/rte_b.toml``, ``signoff/rte_slice_b.toml``
and ``signoff/rte_planner_b.toml``) on the RTL in ``build/eco/rtl_b/``.
The twelve runs also pass at seeds 2 to 5 (``+seed`` and ``+verilator+seed``)
in a Verilator build of the top.

==================  ======  =====  ==============================
Configuration       Design  Bench  Simulation of the twelve runs
==================  ======  =====  ==============================
``rte_b``           PASS    PASS   4.7 s
``rte_slice_b``     PASS    PASS   4.1 s
``rte_planner_b``   PASS    PASS   4.6 s
==================  ======  =====  ==============================

The twelve runs of revision B leave uncovered only what the runs of revision
A leave: the two ``return`` arms of ``rte_pkg`` and the shift-mode arm of the
reset synchronizer (see Code coverage).

==================  ======================  ======================
Configuration       Lines                   Branches
==================  ======================  ======================
``rte_b``           843 of 845 (99.8%)      314 of 317 (99.1%)
``rte_slice_b``     381 of 383 (99.5%)      107 of 110 (97.3%)
``rte_planner_b``   473 of 475 (99.6%)      212 of 215 (98.6%)
==================  ======================  ======================

On the RTL of revision A, ``static_add`` stops after 25 errors on the kept
leaves, and ``pool_exceeded`` fails on 19 reserved bits, so both runs tell the
revisions apart.

Both rules were also written by hand into copies of the RTL of revision A, once
as specified and then with one fault each, and the new run of the rule was
repeated on each copy with the define. The copies are independent of the
patches in ``eco/``.

=====================================================  ==============  ========================================
Copy                                                   Run             Result
=====================================================  ==============  ========================================
merge rule as specified                                static_add      pass (``basic`` and ``same_word`` too)
stored static bit taken from the read data and not     static_add      fail, lookup leaf of the pairs that meet
from the merge register                                                on the one-cycle loop
pool-exceeded flag as specified                        pool_exceeded   pass
flag set by records dropped past 256                   pool_exceeded   fail, pointer 200 past a full batch
flag set by malformed records as well                  pool_exceeded   fail, malformed records beyond the pool
flag set only above the pool size                      pool_exceeded   fail, pointer 1 at pool 1
flag cleared by an update reset                        pool_exceeded   fail, update reset alone
reserved bit read from the flag at the response        pool_exceeded   fail, pointer 0 at pool 1, whose response
FIFO's output                                                          shows the record behind it
=====================================================  ==============  ========================================

The mutants check on revision B gives the same figures as on revision A. Its
survivors are the same four mutants, under other numbers in the slice (25
rather than 26), and the draw at the default seed places no mutant in either
new term. The copies above stand in for that.

=================  ============  ============  ==================
Configuration      All           Control       Survivors
=================  ============  ============  ==================
``rte_b``          30 of 30      20 of 20      none
``rte_slice_b``    29 of 30      20 of 20      25
``rte_planner_b``  30 of 30      17 of 20      97, 98, 104
=================  ============  ============  ==================
