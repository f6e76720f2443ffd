#!/bin/bash
# The placement gate must pass on the resized slice and stop on each fault that it is meant to catch.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
export FLOW_BUILD=${FLOW_BUILD:-$root/build/flow}
export RTE_GATE_SCRATCH=$FLOW_BUILD/tests/gate
mkdir -p "$RTE_GATE_SCRATCH"
passed=0
failed=0

for case in clean unmatched unconstrained overlap supply; do
  log=$RTE_GATE_SCRATCH/$case.log
  RTE_GATE_CASE=$case python3 "$root/flow/stage.py" rte_slice script "$root/tests/cases/gate/gate_case.tcl" >"$log" 2>&1
  status=$?
  grep -E "FLW-095[0-2]" "$log" | sed "s/^/  /"
  if [ $case = clean ] && [ $status -eq 0 ] && grep -q FLW-0952 "$log"; then
    echo "PASS $case"
    passed=$((passed + 1))
  elif [ $case != clean ] && [ $status -ne 0 ] && grep -q FLW-0951 "$log"; then
    echo "PASS $case (stopped as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $case (exit status $status, log $log)"
    failed=$((failed + 1))
  fi
done

echo "gate: $passed passed, $failed failed"
[ $failed -eq 0 ]
