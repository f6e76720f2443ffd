#!/bin/bash
# The flat timing check must pass on the routed planner and fail on each bad input with the expected fault.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FLOW_BUILD:-$root/build/flow}
layout="$build/{level}/results/asap7/{level}/base"
results=${FLAT_RESULTS:-$layout}
level=rte_planner
routed=${results//\{level\}/$level}
cases=$root/tests/cases/flat_timing
scratch=$root/build/flat/tests
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$(python3 "$root/scripts/flat_timing.py" --level $level --out "$scratch/$name" "$@" 2>&1)
  status=$?
  echo "$output" | grep -E "FAIL|missing|FLAT TIMING" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -qE "$fault" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status, output in $scratch/$name.log)"
    failed=$((failed + 1))
  fi
  echo "$output" >"$scratch/$name.log"
}

for file in 6_final.v 6_final.spef; do
  if [ ! -f "$routed/$file" ]; then
    echo "FAIL no routed planner at $routed/$file"
    exit 1
  fi
done

# parasitics of the first 1,000 nets only
mkdir -p "$scratch/truncated/$level" "$scratch/no_netlist/$level"
cp "$routed/6_final.v" "$scratch/truncated/$level/"
awk '/^\*D_NET/ { nets++ } nets <= 1000' "$routed/6_final.spef" >"$scratch/truncated/$level/6_final.spef"
cp "$routed/6_final.spef" "$scratch/no_netlist/$level/"
rm -f "$scratch/no_netlist/$level/6_final.v"

expect routed_planner pass "" --results "$results"
expect clock_600ps fail "setup slack \(ps\) +-[0-9.]+ +>= 0  FAIL" --results "$results" --sdc "func=$cases/rte_planner_func_600ps.sdc"
expect insertion_100ps fail "insertion \(ps\) +[0-9.]+ +<= 100  FAIL" --results "$results" --limits "$cases/insertion_100ps.toml"
expect truncated_spef fail "not fully annotated +[1-9][0-9]* .*FAIL" --results "$scratch/truncated/{level}"
expect no_netlist fail "6_final.v is missing" --results "$scratch/no_netlist/{level}"

echo "flat timing: $passed passed, $failed failed"
[ $failed -eq 0 ]
