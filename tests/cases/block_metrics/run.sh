#!/bin/bash
# The partition targets must pass on a table that meets them and fail on release 1.1's figures and on each bad table.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/block_metrics
scratch=${BLOCK_METRICS_OUT:-$root/build/block_metrics/tests}
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME pass|fail FAULT ARGUMENTS
expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$(python3 "$root/scripts/block_metrics.py" "$@" 2>&1)
  status=$?
  echo "$output" >"$scratch/$name.log"
  echo "$output" | grep -E "MISS|block_metrics:|targets" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -qE -- "$fault" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status, output in $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

# variant NAME SED_SCRIPT writes a copy of the passing table with one change
variant() {
  sed -e "$2" "$cases/targets_met.tsv" >"$scratch/$1.tsv"
}

variant hold_over 's/^links_with_hold\t.*/links_with_hold\t127/'
variant clock_over 's/^clock_power_mw\t.*/clock_power_mw\t2.249/'
variant other_workload 's/^workload_ns\t.*/workload_ns\t4709.592/'
variant no_clock_power '/^clock_power_mw\t/d'
variant top_level 's/^level\t.*/level\trte/'
variant unparsed 's/^clock_power_mw\t.*/clock_power_mw\t2.2 mW/'
variant untraced_si 's/^unlinked_si\t.*/unlinked_si\t3/'

expect targets_met pass "" --check "$cases/targets_met.tsv"
expect run22_slice_links fail "1,406 of 2,533 scan links \(55.51%\)" --check "$cases/run22_rte_slice.tsv"
expect run22_slice_clock fail "clock power 2.8111 mW is over 2.2489 mW" --check "$cases/run22_rte_slice.tsv"
expect run22_planner_links fail "1,831 of 2,879 scan links \(63.60%\)" --check "$cases/run22_rte_planner.tsv"
expect run22_planner_clock fail "clock power 1.7671 mW is over 1.4137 mW" --check "$cases/run22_rte_planner.tsv"
expect hold_over fail "127 of 2,533 scan links \(5.01%\)" --check "$scratch/hold_over.tsv"
expect clock_over fail "clock power 2.2490 mW is over 2.2489 mW" --check "$scratch/clock_over.tsv"
expect other_workload fail "power workload is 4709.592 ns" --check "$scratch/other_workload.tsv"
expect no_clock_power fail "lacks clock_power_mw" --check "$scratch/no_clock_power.tsv"
expect top_level fail "targets apply at rte_slice and rte_planner, not at rte" --check "$scratch/top_level.tsv"
expect unparsed fail "clock_power_mw is not a number" --check "$scratch/unparsed.tsv"
expect untraced_si fail "3 SI pins are fed by no scan output or scan-in port" --check "$scratch/untraced_si.tsv"
expect no_table fail "no table .*absent.tsv" --check "$scratch/absent.tsv"
expect table pass "" --table "$cases/run22_rte_slice.tsv" "$cases/targets_met.tsv"
expect table_of_one fail "needs two or more tables" --table "$cases/run22_rte_slice.tsv"

echo "block metrics: $passed passed, $failed failed"
[ $failed -eq 0 ]
