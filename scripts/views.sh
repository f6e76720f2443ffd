#!/bin/bash
# Hand-off views of revisions A and B at every level, gathered from the results of the flow and of the ECO.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow=${FLOW_BUILD:-build/flow}
eco=${ECO_BUILD:-build/eco}
out=${VIEWS_OUT:-build/views}
sources=()
targets=()

take() {
  sources+=("$1")
  targets+=("$2")
}

# the layout can come from another folder than the rest, because the top of revision B only has a new layout
level_views() {
  local revision=$1 level=$2 layout=$3 results=$4
  local folder=$revision/$level
  take "$layout/6_final.gds" "$folder/$level.gds"
  take "$results/$level.lef" "$folder/$level.lef"
  take "$results/6_final.v" "$folder/$level.v"
  for corner in slow typ fast; do
    take "$results/${level}_$corner.lib" "$folder/${level}_$corner.lib"
    take "$results/6_final.spef" "$folder/${level}_$corner.spef"
  done
  for mode in func shift; do
    take "constraints/$level/$mode.sdc" "$folder/${level}_$mode.sdc"
  done
  take "$results/6_final.sdc" "$folder/${level}_flow.sdc"
}

# revision A
for level in rte_slice rte_planner rte; do
  results=$flow/$level/results/asap7/$level/base
  level_views a "$level" "$results" "$results"
done

# revision B
for level in rte_slice rte_planner; do
  results=$eco/$level/results/asap7/$level/b
  level_views b "$level" "$results" "$results"
done
level_views b rte "$eco/rte/results/asap7/rte/b" "$flow/rte/results/asap7/rte/base"
for file in eco/*.patch eco/rte_slice_b.tcl eco/rte_planner_b.tcl eco/route.tcl eco/route_procs.tcl eco/route_pass.tcl; do
  take "$file" "b/$(basename "$file")"
done

# every source first, so that a missing one leaves the old views in place
missing=$(for source in "${sources[@]}"; do [[ -f $source ]] || echo "$source"; done | sort -u)
if [[ -n $missing ]]; then
  sed 's/^/views: missing /' <<<"$missing" >&2
  echo "FAIL views: source files missing, nothing written" >&2
  exit 1
fi

rm -rf "$out/a" "$out/b"
for index in "${!sources[@]}"; do
  mkdir -p "$(dirname "$out/${targets[index]}")"
  cp "${sources[index]}" "$out/${targets[index]}"
done

files="=================  ==========================================================
File               Contents
=================  ==========================================================
LEVEL.gds          layout
LEVEL.lef          abstract
LEVEL.v            final netlist
LEVEL_slow.lib     timing model at the slow corner
LEVEL_typ.lib      timing model at the typical corner
LEVEL_fast.lib     timing model at the fast corner
LEVEL_slow.spef    parasitics for the slow corner
LEVEL_typ.spef     parasitics for the typical corner
LEVEL_fast.spef    parasitics for the fast corner
LEVEL_func.sdc     constraints of the functional mode
LEVEL_shift.sdc    constraints of the scan shift mode
LEVEL_flow.sdc     functional constraints as written by the flow (6_final.sdc)
=================  =========================================================="

notes="Parasitics
----------

ASAP7 has one set of extraction rules, so every level is extracted once
(6_final.spef). The three SPEF files of a level are copies of that one
extraction, named by corner so that each corner of a timing run finds its own.

Constraints
-----------

LEVEL_func.sdc and LEVEL_shift.sdc are copies of the committed
constraints/LEVEL/func.sdc and shift.sdc, the two modes of the sign-off. Both
source /opt/signoff/sdc.tcl, the sign-off tool's helper that sets the port
delays against the mean clock arrival at the registers (at_mean_arrival). That
file is not part of the views. A user must have the sign-off tool installed at
that path and must read the constraints in an OpenROAD or OpenSTA session after
the netlist is linked, because the helper measures the clock tree.

LEVEL_flow.sdc needs no helper, since the flow wrote its port delays with the
reference pins resolved. It is kept as a record of what the flow timed and does
not replace LEVEL_func.sdc. Note that it can differ from the mode file (the
rte_slice and rte_planner copies hold no set_case_analysis on scan_en)."

cat >"$out/a/README.txt" <<EOF
Chiastolite-RTE views, revision A
=================================

Revision A contains the top rte and its hardened partitions rte_slice and
rte_planner, built on ASAP7 by the project's flow. Every level has a folder
named after it, and its files carry the level's name in place of LEVEL. The
views are copied from build/flow/LEVEL/results/asap7/LEVEL/base/.

Files
-----

$files

$notes
EOF

cat >"$out/b/README.txt" <<EOF
Chiastolite-RTE views, revision B
=================================

Revision B is revision A with two metal-only changes, one in rte_slice and one
in rte_planner (eco/README.rst). The views of both partitions are copied from
the results of flow/eco.py in build/eco/LEVEL/results/asap7/LEVEL/b/.

The top rte is not changed. Its layout (rte.gds) is revision A's routed top
streamed with the partitions of revision B. Its netlist, parasitics, LEF,
Liberty and flow constraints are copies of revision A's top views.

Files
-----

Every level has a folder named after it, and its files carry the level's name
in place of LEVEL.

$files

The change itself is kept beside the level folders.

=====================  ===================================================
File                   Contents
=====================  ===================================================
rte_slice_b.patch      RTL change of rte_slice against revision A's rtl/
rte_planner_b.patch    RTL change of rte_planner against revision A's rtl/
rte_slice_b.tcl        spare-cell wiring on revision A's routed rte_slice
rte_planner_b.tcl      spare-cell wiring on revision A's routed rte_planner
route.tcl              first routing pass of the wiring, both partitions
route_procs.tcl        procedures of the routing passes
route_pass.tcl         later routing passes, until no spacing marker is left
=====================  ===================================================

$notes
EOF

echo "views: revision A in $out/a, revision B in $out/b"
