Run 24: the new trees and chains routed at release 1.1's outlines
=================================================================

Run 24 took both partitions from synthesis to their final databases with the
scan order and trees of run 23 (commit 344d02c, ``make
flow-LEVEL-final FLOW_THREADS=6``), at release 1.1's outlines, and then ran the
sign-off command on each. Its settings differ from commit 344d02c in one flag:
the tree builder's dummy loads were off (``-dont_use_dummy_load``), because the
run was started before trial p8 showed that they serve the skew. The run
decided the outlines of run 25 and the slice's port taps.

Planner
-------

The planner passed every check of the sign-off command but ``record``, which
compares the figures with release 1.1's record and found the cell area, power
and wire length changed, as intended. Its chains took a hold cell on 10 of
2,879 links and its clock power fell by 54%.

.. code-block:: text

   signoff run signoff/rte_planner.toml -j 3 (run 24's final database):
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  record       15 of 18 items passed
           fail cell_area_um2: 1880.4, recorded as 2149.8 (within 43)
           fail power_mw: 11.169, recorded as 12.14 (within 0.243)
           fail wire_length_um: 65787, recorded as 62361 (within 1.25e+03)
   scripts/block_metrics.py --check: rte_planner: targets met

Slice
-----

The slice failed ``slack`` and ``clocks``. Its input registers on port taps
stood, at the fast corner, after the register nearest the mean (170.5 ps
against 146.6 ps on ``port_tap_8``), so the hold at ``cmd_leaf[10]`` missed
by 7.8 ps, and at the slow corner well before it (210.9 ps against 289.2 ps
on ``port_tap_1``), so the setup at ``cmd_row[2]`` missed by 13.7 ps and the
port skew reached 47.2 ps against 47.15 ps. A tap's delay was mostly in its
first wire: ``port_tap_8_repeater_1`` took 47.7 ps at the fast corner behind
the BUFx6f trunk net ``clkbuf_1_1__f_clk_core``, and wire delay is the same at
both corners while the tree's is in cells. The data side could not be padded
enough, since the setup at the slow corner left no room (input hold, second
round, on global routes: fast hold -28.1 ps and slow setup +6.8 ps at worst,
against -11.0 and +9.2 ps in run 22). ``ctl_ready`` missed its output budget
by 25.4 ps from ``u_sweep.done``, whose leaf hangs six BUFx6f stages below
the root of ``clk_core_regs`` (312.5 ps at the slow corner, against 289.2 ps
at the register nearest the mean).

.. code-block:: text

   signoff run signoff/rte_slice.toml -j 3 (run 24's final database):
   FAIL  slack        38 of 42 items passed
     fail setup/func/SS: -0.013719 ns, cmd_row[2] to u_queue/input_row[2]$_DFF_P_/D; 20 of 6097 endpoints miss
     fail output_setup/func/SS: -0.025393 ns, u_sweep.done$_SDFF_PN0_/QN to ctl_ready; 1 of 37 endpoints miss
     fail hold/func/FF: -0.007764 ns, cmd_leaf[10] to u_queue/input_leaf[10]$_DFF_P_/D; 34 of 6096 endpoints miss
   FAIL  clocks       9 of 10 items passed
     fail port_skew/func/SS/clk_core: 0.047215 ns (at most 0.04715), u_queue/input_leaf[0]$_DFF_P_/CLK at 0.22, mean 0.2672

Outlines
--------

``scripts/outline.py`` read the cells of the routed planner (3,315.5 um2 with
its macros and taps, 50.11% of the old core) and of the slice (13,320.6 um2,
51.34%, equal at global route and after routing) and gave the outlines at
54% and 52%: the planner 62.640 x 103.680 um at the old height, and the slice
108.000 x 244.080 um at the old width. The slice's outline was then changed to
245.160 um, since a core of 896 rows put the north macros off the 0.048 um grid
that ``place_macro`` snaps them to, 0.024 um over the core's top, and the
placement gate of run 25 stopped on it. A core height of 8n + 4 rows keeps
them on the grid.

Fixes that followed
-------------------

The slice's trunk is built of BUFx12f, with its leaves on BUFx6f as before,
and its port taps of BUFx6f, with the first repeater beside the driver of the
source net and one every 25 um, aimed 20 ps ahead of the mean at the fast
corner (runs 25 and 26).
