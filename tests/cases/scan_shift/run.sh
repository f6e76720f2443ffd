#!/bin/bash
# The scan shift check must pass on the slice and planner netlists and fail on each broken copy
# with the expected message. With --place the netlists are written from 3_place.odb.
set -u
export TMPDIR=/tmp
root=$(cd "$(dirname "$0")/../../.." && pwd)
scratch=$root/build/scan/cases
source=()
if [ "${1:-}" = --place ]; then
  source=(--stage place)
fi
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 wanted=$2 message=$3
  shift 3
  local output status
  output=$(python3 "$root/scripts/scan_shift.py" "$@" --out "$scratch/$name" 2>&1)
  status=$?
  echo "$output" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -qF "$message" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status)"
    failed=$((failed + 1))
  fi
}

netlist() {
  local level=$1
  if [ ${#source[@]} -gt 0 ]; then
    echo "$scratch/$level/${level}_place.v"
  else
    echo "$root/build/flow/$level/results/asap7/$level/base/6_final.v"
  fi
}

broken() {
  local fault=$1 level=$2
  python3 "$root/tests/cases/scan_shift/break_netlist.py" "$fault" "$level" "$(netlist "$level")" "$scratch/$fault.v" | sed "s/^/  /"
  return "${PIPESTATUS[0]}"
}

expect rte_slice pass "" rte_slice "${source[@]}"
expect rte_planner pass "" rte_planner "${source[@]}"

for level in rte_slice rte_planner; do
  if [ ! -f "$(netlist $level)" ]; then
    echo "FAIL no netlist of $level at $(netlist $level)"
    exit 1
  fi
done

broken swap_si rte_slice && expect swap_si fail "scan flops are on no chain" rte_slice --netlist "$scratch/swap_si.v"
broken open_si rte_slice && expect open_si fail "matches its pattern at no delay" rte_slice --netlist "$scratch/open_si.v"
broken se_low rte_slice && expect se_low fail "chain 2 has" rte_slice --netlist "$scratch/se_low.v"
broken end_on_stage1 rte_planner && expect end_on_stage1 fail "ends on a synchronizer's first stage" rte_planner --netlist "$scratch/end_on_stage1.v"

echo "scan shift: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 6 ]
