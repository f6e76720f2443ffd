#!/bin/bash
# Hand-off views of every level, gathered from the flow's results.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${VIEWS_OUT:-$root/build/views}
for level in rte_slice rte_planner rte; do
  results=$root/build/flow/$level/results/asap7/$level/base
  mkdir -p "$out/$level"
  cp "$results/6_final.gds" "$out/$level/$level.gds"
  cp "$results/$level.lef" "$out/$level/$level.lef"
  for corner in slow typ fast; do
    cp "$results/${level}_$corner.lib" "$out/$level/${level}_$corner.lib"
  done
  cp "$results/6_final.v" "$out/$level/$level.v"
  cp "$results/6_final.spef" "$out/$level/$level.spef"
  cp "$results/6_final.sdc" "$out/$level/$level.sdc"
  echo "$level: views in $out/$level"
done
