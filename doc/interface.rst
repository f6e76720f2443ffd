Chiastolite-RTE interface
=========================

This document gives every port of the block and of its partitions, the packet
and response formats bit by bit, and the outcome wherever two requests can
meet on one address or resource. Behaviour and timing are in the Chiastolite-RTE
specification.

Top ports (``rte``)
-------------------

================  =====  =====  ==========  ===============================================
Port              Dir    Width  Clock       Meaning
================  =====  =====  ==========  ===============================================
clk_core          in     1                  core clock, 0.943 ns
clk_upd           in     1                  update clock, 1.25 ns
rst_core_n        in     1      async       core reset, active low
rst_upd_n         in     1      async       update reset, active low
lk_req_valid      in     1      clk_core    lookup request
lk_req_block      in     8      clk_core    block pointer
lk_req_index      in     6      clk_core    leaf index in the block
lk_req_tag        in     16     clk_core    tag, returned with the result
lk_rsp_valid      out    1      clk_core    result, 10 cycles after the request
lk_rsp_leaf       out    28     clk_core    leaf
lk_rsp_gen        out    8      clk_core    generation of the copy that was read
lk_rsp_tag        out    16     clk_core    the request's tag
lk_rsp_err        out    1      clk_core    uncorrectable word, leaf is zero
flip_valid        out    1      clk_core    one cycle per flip
flip_gen          out    8      clk_core    the new generation
upd_tvalid        in     1      clk_upd     update stream
upd_tready        out    1      clk_upd
upd_tdata         in     64     clk_upd
upd_tlast         in     1      clk_upd
rsp_tvalid        out    1      clk_upd     response stream
rsp_tready        in     1      clk_upd
rsp_tdata         out    64     clk_upd
rsp_tlast         out    1      clk_upd
scan_en           in     1                  shift enable
scan_in           in     22                 chain inputs
scan_out          out    22                 chain outputs
================  =====  =====  ==========  ===============================================

Request and result ports are sampled and driven by flops on ``clk_core`` at the
west edge. The stream ports follow AXI4-Stream: a beat moves when ``tvalid``
and ``tready`` are both high at a rising edge, and ``tvalid``, ``tdata`` and
``tlast`` hold while a beat waits.

Slice ports (``rte_slice``)
---------------------------

=================  =====  =====  ==============================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================
clk_core           in     1
rst_core_n         in     1      raw core reset
scan_en            in     1
scan_in            in     4
scan_out           out    4
lk_valid           in     1      lookup for this slice (edge 0 register)
lk_row             in     8      block pointer
lk_bank            in     2      index [5:4]
lk_leaf            in     2      index [1:0]
lk_copy            in     1      copy sampled with the request
lk_rsp_leaf        out    28     edge 6 register; zero without a lookup
lk_rsp_err         out    1      edge 6 register; uncorrectable word
cmd_valid          in     1      lane command
cmd_row            in     8
cmd_bank_mask      in     4
cmd_leaf_mask      in     4
cmd_op             in     1      0 add, 1 delete
cmd_plen           in     6
cmd_static         in     1
cmd_leaf           in     28     record's leaf field
cmd_copy           in     1      copy that the command writes
ctl_credit         out    1      one cycle per command whose last word is written
ctl_idle           out    1      queue and pipeline empty, sweep over
ctl_ready          out    1      reset sweep over
ctl_poison         out    1      one cycle per word written poisoned
=================  =====  =====  ==============================================

All ``cmd_*`` and ``lk_*`` inputs come straight from flops of the planner and of
``rte_lookup``, and the slice registers them first. All outputs are flops. The
lane fields other than ``cmd_valid`` are undefined while ``cmd_valid`` is low,
and the slice reads them only with it. ``scan_out`` is undefined outside the
shift mode, after reset too, at every level.

Planner ports (``rte_planner``)
-------------------------------

Lane ``l`` (slice ``l``) uses bits ``[w*l + w-1 : w*l]`` of each lane bus, where
``w`` is the field's width.

=================  =====  =====  ==========  =======================================
Port               Dir    Width  Clock       Meaning
=================  =====  =====  ==========  =======================================
clk_core           in     1
clk_upd            in     1
rst_core_n         in     1                  raw core reset
rst_upd_n          in     1                  raw update reset
scan_en            in     1
scan_in            in     4                  [2:0] clk_core chains, [3] clk_upd
scan_out           out    4
upd_t*, rsp_t*                               as at the top
cmd_valid          out    4      clk_core    lane buses, flops
cmd_row            out    32     clk_core
cmd_bank_mask      out    16     clk_core
cmd_leaf_mask      out    16     clk_core
cmd_op             out    4      clk_core
cmd_plen           out    24     clk_core
cmd_static         out    4      clk_core
cmd_leaf           out    112    clk_core
cmd_copy           out    4      clk_core
ctl_credit         in     4      clk_core    from each slice
ctl_idle           in     4      clk_core
ctl_ready          in     4      clk_core
ctl_poison         in     4      clk_core
flip_req           out    1      clk_core    one cycle: ask for a flip
flip_grant         in     1      clk_core    one cycle: drain done, replay may start
active_copy        in     1      clk_core    from ``rte_flip``
generation         in     8      clk_core    from ``rte_flip``
=================  =====  =====  ==========  =======================================

Flip controller ports (``rte_flip``)
------------------------------------

=============  =====  =====  ==================================================
Port           Dir    Width  Meaning
=============  =====  =====  ==================================================
clk_core       in     1
rst_n          in     1      synchronized core reset of the top
flip_req       in     1      from the planner
flip_grant     out    1      ``FLIP_DRAIN_CYCLES`` after the flip
active_copy    out    1      flop
generation     out    8      flop
flip_valid     out    1      flop, to the top port
flip_gen       out    8      flop, to the top port
=============  =====  =====  ==================================================

Packet formats
--------------

Header beat
~~~~~~~~~~~

=========  =========  ==========================================
Bits       Field      Meaning
=========  =========  ==========================================
[63:60]    type       1 RECORDS, 2 COMMIT, 3 CONFIG, 4 STATUS
[59:44]    seq        sequence number, echoed in the response
[43:9]     (zero)     ignored
[8:0]      pool       CONFIG only: pool size, 1 to 256 blocks
=========  =========  ==========================================

Record beats follow the header of a RECORDS packet (see the specification).

Response packet
~~~~~~~~~~~~~~~

Two beats, the second with ``tlast``.

Beat 0:

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
[63:60]    type       the request's type, as received
[59:44]    seq        the request's sequence number
[43:40]    status     see below
[39:32]    gen        current generation (after the flip for a COMMIT)
[31:23]    count      records in the open batch, 0 to 256; for a COMMIT that flips, the records it committed
[22]       reserved   zero in revision A, the pool-exceeded flag in revision B
[21:0]     (zero)
=========  =========  =====================================================

Beat 1:

=========  ===========  ===================================================
Bits       Field        Meaning
=========  ===========  ===================================================
[63:56]    cut          packets cut by an update reset (saturates at 255)
[55:48]    skipped      log entries skipped in replay (saturates)
[47:40]    poisoned     words written poisoned by all slices (saturates)
[39:32]    dropped      records dropped, malformed or beyond 256 (saturates)
[31]       diverged     a replay entry was skipped since the last core reset
[30:9]     (zero)
[8:0]      pool         pool size (after the write for a CONFIG)
=========  ===========  ===================================================

Status codes, highest priority first when several apply:

======  ===========  ========================================================
Code    Name         Meaning
======  ===========  ========================================================
1       TYPE         unknown type; beats up to ``tlast`` consumed
2       LENGTH       RECORDS without a record, or a one-beat type with more
                     beats (the extra beats are consumed and ignored, and the
                     packet is carried out at its ``tlast``)
3       DIVERGED     COMMIT refused, no flip
4       OVERFLOW     records beyond 256 in the batch were dropped
5       RECORD       malformed records were dropped (also past 256, where a
                     malformed record counts as malformed, not as overflow)
6       CONFIG       pool size 0 or over 256, not written
0       OK
======  ===========  ========================================================

Registers seen by software
--------------------------

=============  =====  =======  ====================================================
Register       Width  Reset    Written by
=============  =====  =======  ====================================================
pool size      9      256      CONFIG with a value of 1 to 256
generation     8      0        each flip, wraps
batch count    9      0        each logged record, zero at a commit
counters       4 x 8  0        events, saturating at 255
diverged       1      0        an uncorrectable replay entry
=============  =====  =======  ====================================================

All of them clear on a core reset only.

Where requests meet
-------------------

=====================================  ==============================================
Case                                   Outcome
=====================================  ==============================================
lookup and merge on one row            different copies, no interaction; a lookup
                                       sees only committed batches
two records on one word                applied in record order; a same-word
                                       operation in the next cycle merges on the
                                       first one's result
COMMIT behind records in flight        the COMMIT waits until every earlier record
                                       is written, then flips
COMMIT during replay                   waits until the replay's credits return
flip against lookups in flight         each lookup reads the copy sampled with it;
                                       replay waits for the drain
lookup in the flip cycle               a request presented while ``flip_valid`` is
                                       high gets the new copy and generation
core reset against a transfer          see the specification, Resets
update reset against a transfer        see the specification, Resets
257th record of a batch                consumed, dropped and counted; OVERFLOW
=====================================  ==============================================

Revision B
----------

Revision B has the ports and formats of revision A. It adds one sticky flag,
carried in the reserved bit of response beat 0, and it changes the outcome of
an equal-length add onto a static leaf. When the flag is set and how the
merge rule changes are given in the specification (Chiastolite-RTE
specification, Revision B).

Response beat 0 in revision B:

=========  =============  =====================================================
Bits       Field          Meaning
=========  =============  =====================================================
[22]       pool exceeded  a record taken for the batch since the last core
                          reset had a block pointer at or above the pool size
=========  =============  =====================================================

Every other bit of both beats is as in revision A.

=============  =====  =======  ====================================================
Register       Width  Reset    Written by
=============  =====  =======  ====================================================
pool exceeded  1      0        set by a record taken for the batch whose block
                               pointer is at or above the pool size
=============  =====  =======  ====================================================

Like the registers of revision A, it clears on a core reset only, and no
packet clears it.
