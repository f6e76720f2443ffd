Chiastolite-RTE constraints
===========================

Every level is constrained in two modes, each by its own SDC file. The files
are in ps and fF, the units of the ASAP7 Liberty files. The flow reads the
functional file of each level, and sign-off reads both.

=============  ======================================  =======================================
Level          Functional mode                         Shift mode
=============  ======================================  =======================================
rte            ``constraints/rte/func.sdc``            ``constraints/rte/shift.sdc``
rte_slice      ``constraints/rte_slice/func.sdc``      ``constraints/rte_slice/shift.sdc``
rte_planner    ``constraints/rte_planner/func.sdc``    ``constraints/rte_planner/shift.sdc``
=============  ======================================  =======================================

Clocks and modes
----------------

=============  ==========  ============  ============  ============  ============
Clock          Port        Functional    Shift         Setup         Hold
                           period (ps)   period (ps)   uncertainty   uncertainty
                                                       (ps)          (ps)
=============  ==========  ============  ============  ============  ============
``clk_core``   clk_core    943           10000         30            8
``clk_upd``    clk_upd     1250          10000         25 (30)       8
=============  ==========  ============  ============  ============  ============

The setup uncertainty of ``clk_upd`` is 30 ps in the shift mode, where one
figure holds for both clocks. The slice has no ``clk_upd``.

``scan_en`` is held by case analysis, at 0 in the functional mode and at 1 in
the shift mode. The flow reads the functional file but lifts the case
analysis after the scan flops are inserted. With ``scan_en`` held constant the
resizer leaves its net unbuffered (it reached 4.3 ns of slew with 2,800 loads),
and the shift paths would get no hold repair. In the flow ``scan_en`` is
bounded by ``set_max_delay 5000`` instead, half the shift period, because it
changes only between shift and capture.

Derates and port loads
----------------------

Cells and nets are derated by 5%, early and late. The SRAM macros have only a
typical view, so their own cell delays are derated by 10% in both directions
(``set_timing_derate -cell_delay`` on the lib cells ``fakeram_256x128`` and
``fakeram_256x64``). The top holds no SRAM of its own and carries no such
derate.

Inputs, clock ports included, are driven by ``BUFx4_ASAP7_75t_R``, and
outputs carry 4 fF. The abstract of a partition is written from a copy of its
placed SDC without the driver on its clock ports, because
``write_timing_model`` would add that driver's delay to every arc of the view.

Port budgets at the top
-----------------------

The budgets count from the mean clock arrival at the level's registers. Each SDC
sources ``/opt/signoff/sdc.tcl`` and takes the reference from
``at_mean_arrival``. Before the clock tree exists this gives the ideal clock.
After it, the flow reads the SDC again, so the reference becomes the register
nearest the mean arrival. Each session reads it once, over an SDC whose delays
have no reference pin (the placement SDC), because OpenSTA keeps a stale pin
when an input delay with a reference pin is replaced or removed, and the next
timing update then crashed (run 25).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 10

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Min (ps)
   * - ``lk_req_*``
     - clk_core
     - 330
     - 
     - 0
   * - ``lk_rsp_*``, ``flip_*``
     - clk_core
     - 
     - 330
     - 0
   * - ``upd_tvalid``, ``upd_tdata``, ``upd_tlast``, ``rsp_tready``
     - clk_upd
     - 500
     - 
     - 0
   * - ``upd_tready``, ``rsp_tvalid``, ``rsp_tdata``, ``rsp_tlast``
     - clk_upd
     - 
     - 500
     - 0
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - clk_core
     - 94
     - 94
     - 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - clk_upd
     - 125
     - 125
     - 0

Scan ports have no budget in the limits. They carry data only in the shift
mode, where they get 5000 ps, half the shift period. In the functional mode
they get a nominal tenth of the period, so that every endpoint stays
constrained. The partitions use the same figures for their scan ports. Bit 19 carries the update
chain of the planner, so it is timed against ``clk_upd``, and ``scan_en`` is
constrained against both clocks.

Partition budgets
-----------------

Every partition port is registered at both ends: ``cmd_*``, ``ctl_*`` and
``lk_*`` run between flops of two partitions, or between a partition and a
flop of ``rte_lookup`` or ``rte_flip``. The 943 ps cycle less the 30 ps setup
uncertainty leaves 913 ps for such a path, which is split as follows.

==============================================  ===========
Share                                           Budget (ps)
==============================================  ===========
launching partition, clock to port              170
top wire and repeaters                          573
capturing partition, port to flop with setup    170
==============================================  ===========

A partition port therefore carries an input or output delay of
943 - 30 - 170 = 743 ps against ``clk_core``. The specification estimates the
longest top path, 560 um from the west strip to ``u_slice3``, at 450 ps with
repeaters, so the top keeps 123 ps for clock skew between the partitions and
the error of that estimate.

The planner's stream ports lie under the top's north pins, across the 12 um
north channel. They take the top budget of 500 ps plus 50 ps for the top's
port buffer and the channel wire, so they carry 550 ps against ``clk_upd``.

Minimum delays are 0 ps at every level except two groups of slice inputs.
The 0 ps was checked against the top of run 4 at the fast corner, as the
earliest data arrival at a slice input less the mean arrival of that slice's
registers. The slice's input registers are clocked ahead of the mean on port
taps (see the specification, Clocks), and the hold that remains is closed on
the data side after global routing, with each corner timed in a session of its
own. OpenSTA times an input delay with a reference pin against the other
corner's arrival when both corners are loaded, so the flow's own multi-corner
repair leaves the input nets alone.

With 0 ps, the slice of run 9 missed hold at its command inputs by 19.8 ps at
the fast corner, with 51 ps of setup room at the slow corner: a delay cell
gives about 2.4 times at the slow corner what it gives at the fast one, so the
data side cannot take the whole miss. The top has the room (run 9: +77.6 ps of
setup), and its hold repair times each slice input against the hold arc of the
slice's timing view, so it adds on the top's side whatever the slice's own
paths lack. The minimum budget of the slice's ``cmd_*`` and ``lk_leaf[*]``
inputs is therefore 10 ps, derived from the top's shortest paths:
``scripts/port_arrivals.sh`` reads the flat timing session of run 9's top and
gives, for each slice input, the earliest arrival at its loads less the mean
clock arrival of that slice's registers. Its minimum over the four slices was:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port group
     - Fast corner (ps)
     - Slow corner (ps)
     - Budget -min (ps)
   * - ``cmd_*``
     - +12.8 (``u_slice2/cmd_valid``)
     - +59.6
     - 10
   * - ``lk_leaf[*]``
     - +18.7 (``u_slice1/lk_leaf[1]``)
     - +101.8
     - 10
   * - ``lk_row[*]``, ``lk_bank[*]``, ``lk_valid``, ``lk_copy``
     - -11.6 (``u_slice1/lk_valid``)
     - +31.5
     - 0

The 10 ps keeps 2.8 ps below the fast corner's earliest command arrival and
8.7 ps below the earliest ``lk_leaf``. Run 10's top kept every budget, but from
run 12 on the top delivered the other lookup inputs under their 0 ps budget
while flat hold was met, because its hold repair times a slice input by the
hold arc of the slice's timing view, and that arc is set by the slice's own
paths, which the slice closes against the budget with little room. Runs 14 to
18 gave the same figures at the fast corner: ``lk_bank`` from -17.55 ps,
``lk_row`` -15.93 ps, ``lk_copy`` -7.86 ps and ``lk_valid`` -5.96 ps at
``u_slice1``. Each slice was therefore signed off against an arrival that the
top did not give.

The budget is now a bound that the top keeps. When the slice's views are
written (``flow/common/abstract.tcl``), each input's earliest arrival under
the slice's SDC, which is its -min budget after the reference register's
clock, plus a 5 ps margin (``RTE_HOLD_FLOOR`` in the slice's flow settings),
is written into the view as a floor under the input's hold constraint, so
that the top's hold repair holds the input to its budget. The planner's views
carry no floor. ``make signoff`` checks the result at both corners:
``scripts/port_arrivals.sh`` gives, from the flat timing session of the top,
each slice input's earliest arrival at its loads less the mean clock arrival
of that slice's registers. It gives the same for the planner's ``clk_core``
inputs (``ctl_*``, ``flip_grant``, ``active_copy`` and ``generation[*]``),
counted from the mean ``clk_core`` arrival of the planner's registers.
``scripts/port_budgets.py`` fails on any arrival under the input's ``clk_core``
-min budget in its partition's SDC, and on a planner input that is missing
from the table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Earliest arrival, fast corner (ps)
     - Budget -min
     - Run 18 (no floors)
     - Run 21 (floors)
   * - ``lk_bank``
     - 0
     - -17.55
     - +20.56
   * - ``lk_row``
     - 0
     - -15.93
     - +20.28
   * - ``lk_copy``
     - 0
     - -7.86
     - +29.48
   * - ``lk_valid``
     - 0
     - -5.96
     - +29.83
   * - ``cmd_*``
     - 10
     - 13.94
     - +15.51
   * - ``lk_leaf``
     - 10
     - 20.89
     - +22.59

Run 22, the ``make signoff`` of release 1.1 from a clean checkout, gives the
fast-corner arrivals of run 21 in the table and the same smallest margin at
the slow corner, and its check passes at both revisions. Run 21 is run 18's partitions with the slice's floored views and a top built
again on them. Its slow corner's smallest margin is 58.2 ps (``cmd_row``), and
flat timing passes (setup +33.2 ps at the slow corner against +32.5 ps in run
18, hold +3.4 ps at the fast corner, ``clk_core`` skew 91.6 ps and 99.4 ps
against 100 ps). The fast corner's arrivals stand 15 to 25 ps above the 5 ps
margin of the floors, since flat timing and the slice's own session time the
same paths apart. The floors leave the slice's own closure as it was, so the
slice keeps its 0 ps and 10 ps budgets. A first try that floored the planner's inputs as well
made the top's hold repair lengthen the stream inputs from the top's ports
(``rsp_tready`` to ``u_egress``) until the slow corner missed setup by
79.9 ps, so only the slice carries floors.

Without floors the planner's inputs still keep their 0 ps budgets with room.
On run 22's build their earliest arrivals at revision A are as follows.
Revision B's lie within 0.4 ps of them (``flip_grant`` +44.25 ps at the fast
corner), and the check passes at both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Planner port group
     - Fast corner (ps)
     - Slow corner (ps)
     - Budget -min (ps)
   * - ``flip_grant``
     - +44.53
     - +107.48
     - 0
   * - ``ctl_credit``
     - +91.10 (``ctl_credit[1]``)
     - +108.92
     - 0
   * - ``ctl_idle``
     - +93.42 (``ctl_idle[1]``)
     - +113.63
     - 0
   * - ``ctl_poison``
     - +94.06 (``ctl_poison[1]``)
     - +114.02
     - 0
   * - ``ctl_ready``
     - +104.70 (``ctl_ready[1]``)
     - +116.30
     - 0
   * - ``active_copy``
     - +158.13
     - +245.78
     - 0
   * - ``generation``
     - +166.71 (``generation[5]``)
     - +257.33
     - 0

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 12

   * - Partition ports
     - Clock
     - Max (ps)
     - Min (ps)
   * - slice ``lk_*`` but ``lk_leaf[*]``, ``ctl_*``
     - clk_core
     - 743
     - 0
   * - slice ``cmd_*``, ``lk_leaf[*]``
     - clk_core
     - 743
     - 10
   * - planner ``cmd_*``, ``ctl_*``, ``flip_req``, ``flip_grant``, ``active_copy``, ``generation``
     - clk_core
     - 743
     - 0
   * - planner ``upd_*``, ``rsp_*``
     - clk_upd
     - 550
     - 0

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC. There
is no full false path and no clock group, so every crossing keeps a bound.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - selects the mode
   * - ``set_max_delay 943 -ignore_clock_latency`` between ``clk_core`` and ``clk_upd``, both directions
       (planner only)
     - the FIFO pointers cross in Gray code through ``rte_sync``, and the entries are qualified by them, so only the skew between bits matters
   * - ``set_false_path -hold`` between the clocks, both directions (planner only)
     - the clocks are asynchronous
   * - ``set_max_delay 943 -ignore_clock_latency`` from ``rst_core_n`` and ``rst_upd_n``
     - the resets are asynchronous and reach only ``rte_reset_sync`` (and, in the shift mode, the reset nets through its bypass)
   * - ``set_false_path -hold`` from the resets
     - the synchronizers release on their own clocks
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` to the reset pins of
       the partitions (top only)
     - the pins lead only to the partitions' reset synchronizers, which their abstracts do not time
   * - ``set_case_analysis 0`` on ``u_planner/rsp_tdata[21:9]`` (top only)
     - the planner ties these zero fields of both response beats low, which its abstract cannot show

Every crossing between the two clocks lies inside the planner, so the top
carries no crossing exception. The bound of 943 ps is the shorter period and the longest ``set_max_delay``
that the limits allow.

Flat timing
-----------

Sign-off times each level with the others as abstracts, so it never sees the
clock arrival inside a partition from the top's clock port.
``scripts/flat_timing.py`` times the whole hierarchy in OpenSTA, in one session
for each corner and mode. It links ``rte`` from the routed netlists of all
three levels, so that ``u_slice0`` to ``u_slice3`` and ``u_planner`` are
hierarchical instances, and reads the OpenRCX parasitics of each level, one
slice file for all four copies. ASAP7 has one set of extraction rules, so both
corners read the same parasitics, and the SRAMs' typical views carry a 10% cell
derate at both.

OpenSTA times a net that crosses a partition edge from the top's parasitics
alone, which end at the partition pin, so the partition's share of the wire and
its load are lost. The script copies the partition side of every such net into
the top's net and reads that file after the partitions' own. A run fails when a
loaded driver is left without parasitics or with only part of its loads.

The top's SDC of each mode is read after linking, with ``clock_tree_built``
set, and every clock is propagated. A flat run does not read the partitions'
SDC files, so it adds the SRAM derate and the partition exceptions that name
clocks alone, which are the planner's crossings between ``clk_core`` and
``clk_upd``. The bounds on the partitions' reset pins are carried by the
bounds on the top's reset ports, which OpenSTA keeps (it ignores a bound to an
inner pin). ``at_mean_arrival`` then takes its reference among the registers of
every level.

====================================================  ================  ==============
Figure                                                Where             Limit
====================================================  ================  ==============
worst setup and hold slack, failing endpoints         each session      at least 0 ps
insertion delay (latest arrival at a flop or SRAM     slow, func        at most 590 ps
clock pin, from the clock port)
skew (spread of the latest arrivals of one clock,     slow, func        at most 100 ps
``clk_core`` over every level, ``clk_upd`` alone)
clock sinks in each level                             slow, func        at least 1
loaded drivers without full parasitics                each session      0
====================================================  ================  ==============

Skew is the spread of the late clock arrivals over every flop and SRAM clock
pin of one clock, spare and synchronizer flops included and clock gates left
out. The script judges the fast corner's insertion delay and skew against the
same limits too, beyond the requirements, which set every target at the slow
corner; a miss there fails the script and is listed in ``signoff/pending``.
No SDC sets ``set_max_transition -clock_path``, so the clock-path slew check
does not apply, and the script says so. Coupling capacitance is grounded, so
crosstalk is not analysed.

``python3 scripts/flat_timing.py`` times the top, and ``--level rte_slice`` or
``--level rte_planner`` times one partition with its own SDC files. Reports are
written to ``build/flat/LEVEL/``. ``tests/cases/flat_timing/run.sh`` must see
the check pass on the routed planner and fail on a 600 ps ``clk_core``, a 100 ps
insertion cap, parasitics of only the first 1,000 nets and a missing netlist.

On the routed layouts of run 4 the flat run gave:

==========  ============  ============  ================  =============
Mode        Setup (ps)    Hold (ps)     Insertion (ps)    Skew (ps)
==========  ============  ============  ================  =============
slow func   +34.7         +8.9          500.1 / 224.6     103.7 / 23.8
slow shift  +46.3         +18.7
fast func   +239.7        -16.7         351.6 / 130.5     111.7 / 11.5
fast shift  +249.7        -16.7
==========  ============  ============  ================  =============

Insertion and skew are given for ``clk_core`` / ``clk_upd``, and the fast
corner's are for information. The run fails on the ``clk_core`` skew, 3.7 ps
over, and on 33 hold misses at the fast corner, from the planner's lane
registers into the slices' input registers. Figures on paths through an SRAM
rest on its typical-only view and are estimates.

What was checked
----------------

The flow reads each functional file after synthesis, and its placement stage
fails when ``check_setup`` finds an unconstrained endpoint, an unclocked
register or a loop, or when a name in the committed file matches nothing.
Continuous integration runs ``signoff run --early`` at every level, which
reads both modes. Run 4 read both modes of every level with the clock trees
built and extracted parasitics, in the sign-off command and in the flat run.
