Chiastolite-RTE integration guide
=================================

``rte`` is the hardened top of Chiastolite-RTE, the VPC route-table update
engine, built in ASAP7 for 1.06 GHz. It contains four instances of the slice
partition (``u_slice0`` to ``u_slice3``) and one of the planner partition
(``u_planner``), each hardened on its own, and it is handed off as one block of
579.204 x 269.19 um (release 1.2; release 1.1's was 583.902 x 271.35 um).
The pin positions below are release 1.2's, read from that top's floorplan;
the measured figures are release 1.1's unless a later run is named. Behaviour and ports are given in the Chiastolite-RTE
specification and the Chiastolite-RTE interface, and the timing constraints in
the constraints document (Chiastolite-RTE constraints).

The views are built by ``make views``, which takes every level to GDS and
gathers the top's views in ``build/views/rte``. The partitions' views are
written beside them, in ``build/views/rte_slice`` and
``build/views/rte_planner``.

=========  ===================  ========================================================
View       File                 Contents
=========  ===================  ========================================================
GDS        ``rte.gds``          routed top, with the partitions' layouts merged in
LEF        ``rte.lef``          abstract (``CLASS BLOCK``) with outline, pins and
                                obstructions on M1 to M9
Liberty    ``rte_slow.lib``     timing model at SS, 0.63 V, 100 C
Liberty    ``rte_typ.lib``      timing model at TT, 0.70 V, 25 C
Liberty    ``rte_fast.lib``     timing model at FF, 0.77 V, 0 C
Netlist    ``rte.v``            routed netlist of the top, with the partitions as
                                instances of ``rte_slice`` and ``rte_planner``
SPEF       ``rte.spef``         extracted parasitics of the top's nets
SDC        ``rte.sdc``          functional mode as the flow wrote it after routing
=========  ===================  ========================================================

The top's netlist and SPEF end at the partition pins. A flat netlist or flat
parasitics therefore also need ``rte_slice.v``, ``rte_planner.v`` and their
SPEF files from the partitions' views. ``make views`` writes one SPEF and one
SDC per level. ASAP7 has one set of extraction rules, and the same SPEF serves
every corner (the constraints document, section Flat timing). The SDC of the
views is the functional mode in the form that the flow runs, with ``scan_en``
bounded by ``set_max_delay 5000`` in place of its case analysis (the
constraints document, section Clocks and modes). Sign-off reads the two
committed mode files, ``constraints/rte/func.sdc`` and
``constraints/rte/shift.sdc``.

Supplies below are read from the abstract of run 4's top (flow of
commit 07427a4), and the measured figures are from run 4 unless another run is
named. That top did not pass sign-off (drc, slack, clocks, electrical and
levels failed). Release 1.1 (commit 8bff8ae, run 22) is signed off at both
revisions. The pin table below is written by ``scripts/pin_table.py`` from a
LEF of release 1.2's top written from its floorplan database in run 28 (277
signal pins; the flow places the pins at the floorplan and no later stage
moves them), and ``make signoff`` checks it against the
final LEF of the top at both revisions. The check fails unless every signal pin
of the LEF is in one row only, on that row's edge and layer and with its
direction, and the first and last bit of each row lie within 0.05 um of the
positions given.

Pins
----

Every signal pin is a rectangle at the die edge. On the west edge it is on M4,
0.096 um deep and 0.024 um wide, and on the north and south edges it is on M5,
0.024 um wide and 0.096 um deep. The east edge has no pins. Positions are pin
centres in um from the block's lower-left corner, measured along the edge (y
on the west edge, x on the north and south edges). Bit 0 of every bus is at
the low end of its range.

=================  =====  =========  =====  =====  ===================
Ports              Dir    Clock      Edge   Layer  Position (um)
=================  =====  =========  =====  =====  ===================
lk_req_valid       in     clk_core   west   M4     13.1
lk_req_block[7:0]  in     clk_core   west   M4     15.3 to 30.6
lk_req_index[5:0]  in     clk_core   west   M4     32.8 to 43.8
lk_req_tag[15:0]   in     clk_core   west   M4     46.0 to 78.9
lk_rsp_valid       out    clk_core   west   M4     91.1
lk_rsp_err         out    clk_core   west   M4     93.3
lk_rsp_leaf[27:0]  out    clk_core   west   M4     95.5 to 155.1
lk_rsp_gen[7:0]    out    clk_core   west   M4     157.3 to 172.8
lk_rsp_tag[15:0]   out    clk_core   west   M4     175.0 to 208.1
flip_valid         out    clk_core   west   M4     221.3
flip_gen[7:0]      out    clk_core   west   M4     225.5 to 255.1
upd_tvalid         in     clk_upd    north  M5     266.2
upd_tready         out    clk_upd    north  M5     266.5
upd_tlast          in     clk_upd    north  M5     266.8
upd_tdata[63:0]    in     clk_upd    north  M5     267.2 to 288.4
clk_upd            in                north  M5     289.1
rst_upd_n          in     async      north  M5     290.1
rsp_tvalid         out    clk_upd    north  M5     291.0
rsp_tready         in     clk_upd    north  M5     291.9
rsp_tlast          out    clk_upd    north  M5     292.8
rsp_tdata[63:0]    out    clk_upd    north  M5     293.6 to 348.2
rst_core_n         in     async      south  M5     266.6
scan_en            in                south  M5     267.6
scan_in[18:0]      in     clk_core   south  M5     268.7 to 288.1
clk_core           in                south  M5     289.6
scan_in[19]        in     clk_upd    south  M5     292.0
scan_out[19:0]     out    clk_core   south  M5     294.7 to 347.2
scan_in[21:20]     in     clk_core   west   M4     3.0 to 5.0
scan_out[21:20]    out    clk_core   west   M4     7.0 to 9.0
=================  =====  =========  =====  =====  ===================

``scan_out[19]`` is timed against ``clk_upd``, like ``scan_in[19]``. The
clock pins stand at the middle of their edges. The stream pins lie over the
planner column (x = 276.0 to 338.6 um), whose stream registers are across the
12 um north channel, and the lookup pins face the west strip that holds
``rte_lookup`` and ``rte_flip``. The abstract obstructs M1 to M9 over the block
up to x = 578.664 um, the east edge of the core, and a parent can route
nothing across it.

The pins are placed by the top's pin script in the flow. All 277 signal pins
of run 4's abstract lie within 0.03 um of the positions that the script
computes, on the edge and layer that it names.

Clocks
------

=============  ===========  ==========  ========  ==============  ==============
Clock          Pin          Functional  Shift     Setup           Hold
                            period      period    uncertainty     uncertainty
=============  ===========  ==========  ========  ==============  ==============
``clk_core``   south, M5    943 ps      10 ns     30 ps           8 ps
``clk_upd``    north, M5    1,250 ps    10 ns     25 ps (30 ps    8 ps
                                                  in shift)
=============  ===========  ==========  ========  ==============  ==============

The two clocks are asynchronous, and every crossing between them lies inside
the planner (the specification, section Crossings). The parent needs no phase
relation between them. Inputs, clock pins included, are constrained as driven
by ``BUFx4_ASAP7_75t_R``, and outputs carry 4 fF. The port budgets are 330 ps
on the west edge and 500 ps on the north edge, with a minimum of 0 ps (the
constraints document, section Port budgets at the top).

The requirement is an insertion delay of at most 590 ps from the clock pin to
every flop and SRAM clock pin, with at most 100 ps of skew over every level,
judged at the slow corner in the functional mode (the constraints document,
section Flat timing). The specification budgets the ``clk_core`` tree at
280 ps from the pin to each partition's clock pin and 240 ps inside a
partition, which comes to about 571 ps with the 5% late derate and the port
driver (the specification, section Clocks).

The measured figures come from the flat timing of run 22 (release 1.1,
revision A; revision B reads the same but for a fast-corner ``clk_core``
skew of 99.5 ps), which times the routed top and partitions together in OpenSTA from the top's clock pins, with
the port driver of the SDC.

=============  =======  ==============  ============  ==================================
Clock          Corner   Insertion (ps)  Skew (ps)     Limit (ps)
=============  =======  ==============  ============  ==================================
``clk_core``   slow     509.9           91.6          590, 100
``clk_upd``    slow     222.7           22.3          590, 100
``clk_core``   fast     359.6           99.4          590, 100 (the script's, see below)
``clk_upd``    fast     130.0           11.6          590, 100 (the script's)
both           typical  not measured    not measured
=============  =======  ==============  ============  ==================================

At the slow corner, where the requirements set the targets, both clocks meet
them. ``scripts/flat_timing.py`` applies the same limits at the fast corner,
and both clocks meet them there too, ``clk_core`` with 0.6 ps to spare: the
earliest sink is ``u_lookup/transport_leaf[109]`` at 260.2 ps and the latest
``u_slice1/u_merge/correct_leaf[12]`` at 359.6 ps (run 22). In run 15, whose
top was built on the slice's views before they carried hold floors, the
fast corner's skew was 97.9 ps and the slices' own registers spanned 273.2 to
358.2 ps; at the slow corner the slices' registers spanned 416.8 to 509.4 ps,
the planner's ``clk_core`` sinks 437.6 to 469.0 ps and the top's own sinks,
spare flops among them, 424.4 to 481.7 ps. In run 14, whose taps were trimmed
to the slow corner alone, the fast corner's skew was 113.8 ps, with the top's
channel registers and two spare flops first; in run 10 the skew was 175.1 ps
from a spare flop on a copy of the north tap's buffer, and in run 13 107.3 ps,
from the south channel's single tap (the specification, section Clocks). In
run 4 the sinks spread as below.

============================  ==============
Sinks of ``clk_core``, run 4  Arrival (ps)
============================  ==============
top's own registers           396 to 469
``u_planner``                 398 to 429
``u_slice0``, ``u_slice1``    435 to 500
``u_slice2``, ``u_slice3``    400 to 471
============================  ==============

In run 4 a slice timed alone from its own clock pin reached 322.6 ps, over its
240 ps share; in run 11, timed alone, its insertion is 321.4 ps with a mean
register arrival of 264.6 ps at the slow corner, while
the whole hierarchy stays under the 590 ps cap. The insertion and skew include the SRAM clock pins and are estimates
in that respect (see Figures on the SRAM views). The clock-tree-path arcs of
the top's Liberty views have not been compared with these figures in any run
and do not stand in for them.

The lookup ports face the block that issues requests and takes results. The
specification sets the 590 ps cap for this block's own tree (section Clocks),
and neither it nor the interface description gives a figure for the tree of
that neighbour, so none is stated here. The west-edge budgets in the SDC of
the views refer to the clock pin of the register nearest the mean
``clk_core`` arrival, which the mode SDCs find when they are read
(``u_flip/flip_gen[5]$_DFF_P_`` in the SDC that the flow wrote for the tops of
runs 14 and 15, ``rte_flow.sdc``). They hold as
written when the neighbour's port registers are clocked at that same arrival.
The value of that mean arrival is not measured in any run record. The top has
no ``clk_upd`` register outside the planner, and the north-edge delays in the
SDC carry no reference pin. They count from the ``clk_upd`` edge at the pin.

Resets
------

================  ===========  ===========  ===================================  =================================
Reset             Pin          Polarity     Reaches                              Minimum low
================  ===========  ===========  ===================================  =================================
``rst_core_n``    south, M5    low, async   the top's ``clk_core`` logic, every  27 ``clk_core`` cycles and 20
                                            slice and the planner's core side    ``clk_upd`` cycles, with both
                                                                                 clocks running (25.5 ns at the
                                                                                 rated periods)
``rst_upd_n``     north, M5    low, async   the planner's stream side            as for ``rst_core_n``
================  ===========  ===========  ===================================  =================================

The minimum length is given by the specification (section Minimum length) and
applies to each reset alone. It covers the synchronizers of both domains, the
delayed clearing of the FIFO pointers and the other domain's halt. Each pin
feeds only reset synchronizers (``rte_reset_sync``), one per domain and
partition, which assert at once and release on the second rising edge of
their own clock, as the RTL shows. A reset can be asserted at any time. The
first transfer after each release is given in the specification, section
Release to first transfer, and a release within a synchronizer's setup window
can add one edge to those counts.

The SDC bounds both reset pins by ``set_max_delay 943`` without clock latency
and checks no hold on them (the constraints document, section Exceptions). The
parent need not time them against either clock. In the shift mode ``scan_en``
hands the reset nets to the raw pins, past the synchronizers (the
specification, section Resets).

Power
-----

The block has one supply pair and no other supply pin. Both nets leave the
block as vertical M9 stripes over its full height, VSS and VDD side by side.

=====  ======  =====  =======  ==========  ==========  ==================  ================
Pin    Use     Layer  Stripes  Width (um)  Pitch (um)  Left edges (x, um)  Extent (y, um)
=====  ======  =====  =======  ==========  ==========  ==================  ================
VDD    power   M9     29       1.6         20          6.94 to 566.94      0.531 to 270.819
VSS    ground  M9     29       1.6         20          3.74 to 563.74      0.531 to 270.819
=====  ======  =====  =======  ==========  ==========  ==================  ================

The top's grid is a mesh on M8 and M9 that reaches the top's rows and the
partitions through M7 straps (the specification, section Power and test). M8
and M9 carry power only, and top signals use M1 to M7 (the specification,
section Floorplan). Each partition has M1 and M2 rails, M5 and M6 straps and
its supply pins on M6.

==================  ==========  ==========  ============  ==========  ==============================
Layer               Direction   Width (um)  Spacing (um)  Pitch (um)  Joins
==================  ==========  ==========  ============  ==========  ==============================
M1, M2              horizontal  0.018                     0.54        rails of the top's rows
M7                  vertical    0.544       0.544         10.8        rails to the mesh
M7 over partitions  vertical    0.544       0.544         5.4         partitions' M6 pins to the mesh
M8                  horizontal  1.6         1.6           20          mesh
M9                  vertical    1.6         1.6           20          mesh and supply pins
==================  ==========  ==========  ============  ==========  ==============================

The via arrays from M8 to M9 take a 0.114 um cut pitch. Run 4's top was built
with no cut pitch on its M2-to-M7 arrays, and its sign-off found 35,490 V6
spacing violations there. The grid script now sets 0.078 um, as the partition
grid has from M6 to M7. Run 10's top was built with it, and its drc passed.

The static drop is limited to 3% in all, shared as 1% in a partition and 2% in
the top.

=============  =======  ===============================================  =====
Share          Limit    Measured                                         Run
=============  =======  ===============================================  =====
each slice     1%       0.46%                                            9
planner        1%       0.37%                                            9
top            2%       1.26%                                            9
in all         3%       not measured as one figure
=============  =======  ===============================================  =====

Run 5 computed no drop, because spare cells added after its clock tree had
no supply connections. The sign-off figures of run 4 give 183.573 mW for the
top, and the repository does not record the corner or the activity behind
that figure.

Scan
----

Every flop of the netlist is a scan flop (SDFH) except those of the reset
synchronizers. ``scan_en`` is the shift enable and also the test enable of
every clock gate. The RTL has no scan chains. The flow stitches them by
location during placement, and the RTL ties ``scan_out[21:20]`` low because
the top's own chains exist only in the netlist. Slice ``n`` uses the top's
scan ports ``[4n+3:4n]``, and the planner uses ``[19:16]``.

================================  ============  ============  =======  ============
Ports                             Level         Clock         Flops    Output
================================  ============  ============  =======  ============
[0], [4], [8], [12]               each slice    ``clk_core``  633      inverted
[1], [5], [9], [13]               each slice    ``clk_core``  633      inverted
[2], [6], [10], [14]              each slice    ``clk_core``  633      inverted
[3], [7], [11], [15]              each slice    ``clk_core``  634      as shifted in
[16]                              planner       ``clk_core``  546      as shifted in
[17]                              planner       ``clk_core``  546      as shifted in
[18]                              planner       ``clk_core``  546      as shifted in
[19]                              planner       ``clk_upd``   1,264    as shifted in
[20]                              top           ``clk_core``  343      inverted
[21]                              top           ``clk_core``  343      inverted
================================  ============  ============  =======  ============

Chains are not corrected for the inverting output of the SDFH flop, and a
chain with an odd number of flops delivers its input inverted (the
specification, section Power and test). The lengths, which count the spare
flops on each chain, and the polarities are those of run 31's final netlists,
where every chain shifted with its traced length and polarity at both
revisions (the test plan, section Scan shift).

In the shift mode ``scan_en`` is high and both clocks run at 10 ns, in phase
or not, because no chain holds flops of both clocks. A load takes as many
shift cycles as the longest chain. The top therefore needs 1,264 cycles
(12.64 us) for the planner's ``clk_upd`` chain, against 634 cycles (6.34 us)
for its longest ``clk_core`` chain. The planner's chain is kept whole, because
a second ``clk_upd`` chain would need a scan port pair that the top does not
have.

In the shift mode the scan ports and ``scan_en`` carry budgets of 5,000 ps,
half the shift period. Bit 19 is timed against ``clk_upd``, the other bits
against ``clk_core``, and ``scan_en`` against both. ``scan_out`` is undefined
outside the shift mode, after reset too (the interface description, section
Slice ports). The scan shift check held both resets high and covers neither
capture, nor shift timing, nor the SRAMs (the test plan, section Scan shift).
Flat timing of run 31 in the shift mode met hold at both corners (+8.7 ps at
the slow corner and +8.9 ps at the fast corner at revision A).

Figures on the SRAM views
-------------------------

Each slice contains eight ``fakeram_256x128`` macros and the planner two
``fakeram_256x64``. Both masters have only a typical Liberty view, which every
corner reads, so every delay through a macro and every check at its pins is an
estimate. Sign-off derates the macros' own cell delays by 10%, early and late,
and the flat timing adds the same derate (the constraints document, section
Derates and port loads). The top contains no macro of its own, and every top
port meets a flop before any macro (the specification, sections Lookup path
and Planner). No arc of the top's Liberty views passes through a macro.

The paths that touch a macro are the lookup read in each slice (edges 2 to 4
of the lookup path), the merge's read and write, the reset sweep's writes, and
the planner's log writes and replay reads. Setup and hold figures on these
paths are estimates, and so are the following.

======================================  ===================  =======================  ============================
Figure                                  Value                Source                   Standing
======================================  ===================  =======================  ============================
SRAM clock to output, slow corner       218 ps, 240 ps with  the specification,       estimate
                                        the derate           section Timing budgets
SRAM input hold, every corner           about 50 ps          the specification,       estimate
                                                             section Timing budgets
flat setup slack, slow, functional      +34.7 ps             run 4                    estimate where the path
                                                                                      meets a macro, which the
                                                                                      record does not say
flat hold slack, fast, functional       -16.7 ps             run 4                    no macro on the failing
                                                                                      paths (planner lane
                                                                                      registers to slice inputs)
``clk_core`` insertion and skew, slow   500.1 ps, 103.7 ps   run 4                    estimate, because the
                                                                                      macros' clock pin load
                                                                                      comes from the typical view
power and static drop                   see Power            run 4                    estimate for the macros'
                                                                                      share, which no corner
                                                                                      view gives
======================================  ===================  =======================  ============================
