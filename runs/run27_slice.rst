Run 27: the slice with its clock gates' roots and chain ends fixed
==================================================================

Run 27 rebuilt the slice from its tree stage (commit 52ee918) at six threads,
on run 26's placed database, whose stamps were written again from the
commit's files: the changes since run 26 (``flow/common/clock_leaves.tcl``,
``flow/common/scan_order.tcl`` and ``RTE_ROUTE_REPAIR`` in the slice's
settings) are read from the tree stage on. The tree stage moved nine clock
gates' tree roots beside their gates and two chain ends to the mean arrival,
and the tree's hold repair inserted 41 hold buffers (run 26: 64). The flow's
extraction of the routed slice read setup +1.3 ps and hold +1.5 ps, so the
repair after routing kept the database.

The sign-off command passed every check but ``record``, whose figures (cell
area, power, wire length) differ from release 1.1's by design.

.. code-block:: text

   signoff run signoff/rte_slice.toml -j 8
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       15 of 18 items passed
     fail cell_area_um2: 1990, recorded as 2177.4 (within 43.5)
     fail power_mw: 41.415, recorded as 42.449 (within 0.849)
     fail wire_length_um: 2.2044e+05, recorded as 2.1279e+05 (within 4.26e+03)
   scripts/block_metrics.py --check: run 27 rte_slice: targets met

.. list-table:: Slice, revision A, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 22 (release 1.1)
     - Run 27
   * - scan links with a hold cell
     - 1,406 of 2,533 (55.5%)
     - 14 (0.55%)
   * - hold cells
     - 1,620
     - 154
   * - clock power (mW)
     - 2.811
     - 1.789
   * - sequential, combinational, macro power (mW)
     - 2.037, 1.406, 36.19
     - 2.042, 1.386, 36.20
   * - total power (mW)
     - 42.45
     - 41.42
   * - cell area without macros (um2)
     - 2,177.5
     - 1,990.0
   * - die area (um2)
     - 26,710.6
     - 26,477.3
   * - utilization
     - 52.1%
     - 51.8%
   * - setup, hold slack (ps)
     - +9.7, +3.3
     - +5.6, +2.8
   * - port skew, clock pin slew (ps)
     - 46.2, 40.8
     - 33.6, 36.7

Not run in this run: revision B of the slice on this database (its ECO was
started and had not ended when the session stopped), the top on the new
partitions, flat timing and the scan shift simulation of the new netlists.
The full per-level tables come from ``scripts/block_metrics.py --table`` on
``runs/metrics/run22_rte_slice.tsv`` and ``runs/metrics/run27_rte_slice.tsv``.
