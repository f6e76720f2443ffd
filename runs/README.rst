Runs
====

Every figure below was read from the reports of the run named, on this
machine, with six threads. Setup and hold are at the slow and fast corners
with ideal clocks after detailed placement (the flow's placed report), so
they are estimates until the clock tree and extraction exist. Overflow and
DRC need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Util.
   * - 1
     - 16b2c16
     - rte_slice
     - detailed placement
     - -193
     - -3,779
     - not read
     - not run
     - not run
     - 12,994 (with macros)
     - 50%
   * - 2
     - 1876454
     - rte_slice
     - detailed placement
     - +1.4
     - 0
     - -7.1
     - not run
     - not run
     - 13,215 (with macros)
     - 50.9%
   * - 2
     - 1876454
     - rte_planner
     - detailed placement
     - +6.6
     - 0
     - -7.2
     - not run
     - not run
     - 3,235 (with macros)
     - 55.1%
   * - 2
     - 1876454
     - rte
     - detailed placement
     - +18.2
     - 0
     - +2.9
     - not run
     - not run
     - 113,742 (partitions as macros)
     - 73%

Run 2 cell counts: slice 10,980 after synthesis and 11,564 placed, planner
11,093 and 11,339, top 1,623 and 2,264, about 58,300 placed in all with four
slices. SLVT share: slice 21.4%, planner 19.9%, top 8.8% (cap 28%).

Records
-------

.. toctree::

   run1_slice_ports
   run2_all_levels
