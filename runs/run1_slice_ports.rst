Run 1: first slice placement
============================

The first placement of ``rte_slice`` at full size (queue depth 20) missed
setup by 193 ps. Every failing endpoint was an output port. The internal
paths met timing, the worst with 174 ps of slack from the queue read pointer
to the issue stage's command register.

::

   wns max -193.14
   Startpoint: u_lookup/lk_rsp_leaf[27]$_SDFF_PN0_
   Endpoint: lk_rsp_leaf[27] (output port clocked by clk_core)
   2   43.33  546.22  237.86  237.86 ^ u_lookup/lk_rsp_leaf[27]$_SDFF_PN0_/QN
                       -743.00  170.00   output external delay

The output flops drove 43 fF from a single SDFHx1, with 546 ps of slew,
against the 170 ps that the partition budget leaves inside a partition. The
flow now runs one setup repair after detailed placement, which closed these
port paths in run 2. The partition budget stayed as derived in the
constraints document.

=====================  ===========  ===========
Figure                 Run 1        Run 2
=====================  ===========  ===========
setup WNS (ps)         -193         +1.4
setup TNS (ps)         -3,779       0
=====================  ===========  ===========

Not checked: hold was not read in run 1.
