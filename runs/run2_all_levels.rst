Run 2: every level placed at full size
======================================

Run 2 took the slice, the planner and the top through detailed placement with
queue depth 24, scan flops, clock gates, spare cells, 5% OCV, the
uncertainties and the 10% macro derate, at the real period of 943 ps.

Three faults were found and fixed on the way:

* ``scan_en`` held by case analysis was left unbuffered by the resizer (2,800
  loads, 4.3 ns of slew) and cost the planner 39 ps at ``upd_tready``. The
  flow lifts the case analysis and bounds ``scan_en`` with a maximum delay.
* Stitching the chains after the resizer cost 193 ps. The chains are now
  stitched before the repair, and spares go in last.
* The top's power grid left the planner's VDD isolated when the partition
  grid carried its own M8 and M9. The top grid alone carries M8 and M9 now.

Worst placed paths:

=============  ======================================================  ==========
Level          Path                                                    Slack (ps)
=============  ======================================================  ==========
rte_slice      ``u_lookup/lk_rsp_leaf[3]`` to port ``lk_rsp_leaf[3]``  +1.4
rte_planner    ``u_expander.cmd_plen[7]`` to port ``cmd_plen[7]``      +6.6
rte            port ``lk_req_tag[15]`` to ``u_lookup/tag_line[15]``    +17.6
=============  ======================================================  ==========

The merge loop keeps the reserve for change 1. In a timing session on the
placed slice (placement parasitics, slow corner, the committed flow SDC), the
worst path into ``u_merge/merge_data`` has 258 ps of slack, and the worst from
``merge_data`` back to itself 337 ps, against the 150 ps required.

Open after run 2: hold is not repaired (-7.1 ps in the slice, -7.2 ps in the
planner, with ideal clocks); the planner's update chain holds 1,244 flops,
over the planned 1,000; the top needs 10.2% spare cells to reach every cell
within 15 um, against 2%. The top's figures rest on abstracts of placed
partitions with ideal clocks and on the SRAMs' typical-only views, so they are
estimates. Nothing was routed.
