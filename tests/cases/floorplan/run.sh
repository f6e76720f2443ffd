#!/bin/bash
# The floorplan check must pass on the placed slice and fail on each bad case with the expected fault.
set -u
# openroad -python drops buffered output at exit
export PYTHONUNBUFFERED=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FLOW_BUILD:-$root/build/flow}
placed=$build/rte_slice/results/asap7/rte_slice/base/3_place.odb
planner=$build/rte_planner/results/asap7/rte_planner/base/3_place.odb
scratch=$build/tests/floorplan
mkdir -p "$scratch"
passed=0
failed=0

check() {
  openroad -python -exit -no_splash -no_init "$root/scripts/check_floorplan.py" --level rte_slice "$@" 2>&1 | grep -v ORD-0039
  return "${PIPESTATUS[0]}"
}

expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$(check "$@")
  status=$?
  echo "$output" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -q "$fault" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status)"
    failed=$((failed + 1))
  fi
}

for odb in "$placed" "$planner"; do
  if [ ! -f "$odb" ]; then
    echo "FAIL no placed database at $odb"
    exit 1
  fi
done

openroad -python -exit -no_splash -no_init "$root/tests/cases/floorplan/flip_macro.py" "$placed" "$scratch/flipped.odb" >/dev/null 2>&1
openroad -python -exit -no_splash -no_init "$root/tests/cases/floorplan/foreign_spares.py" "$planner" "$scratch/foreign_spares.odb" 2>&1 | grep -v ORD-0039

expect placed_slice pass "" --odb "$placed"
expect flipped_macro fail "bank 1 is MY" --odb "$scratch/flipped.odb"
expect placed_planner pass "" --level rte_planner --odb "$planner"
expect foreign_spares fail "a cell of the clk_core domain lies" --level rte_planner --odb "$scratch/foreign_spares.odb"
expect wrong_top_layer fail "MAX_ROUTING_LAYER is M7" --odb "$placed" --config "$root/tests/cases/floorplan/wrong_top_layer.mk"

echo "floorplan: $passed passed, $failed failed"
[ $failed -eq 0 ]
