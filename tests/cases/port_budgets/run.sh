#!/bin/bash
# The port budget check must pass on a table within the slice's and the planner's budgets and fail on each bad input
# with the expected fault.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/port_budgets
scratch=$root/build/port_budgets/tests
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME pass|fail FAULT FAST_TABLE SLOW_TABLE [ARGUMENTS], with - for a missing table and empty for an empty one
expect() {
  local name=$1 wanted=$2 fault=$3 fast=$4 slow=$5
  shift 5
  local corner table output status
  for corner in fast slow; do
    mkdir -p "$scratch/$name/${corner}_func"
    [ $corner = fast ] && table=$fast || table=$slow
    case $table in
      -) ;;
      empty) : >"$scratch/$name/${corner}_func/port_arrivals.tsv" ;;
      *) cp "$cases/$table" "$scratch/$name/${corner}_func/port_arrivals.tsv" ;;
    esac
  done
  output=$(python3 "$root/scripts/port_budgets.py" "$scratch/$name" "$@" 2>&1)
  status=$?
  echo "$output" | grep -E "MISS|FAIL|port_budgets:|^  (fast|slow) " | sed "s/^/  /"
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
  echo "$output" >"$scratch/$name.log"
}

expect good pass "" good_fast.tsv good_slow.tsv
expect under_budget fail "fast u_slice1/lk_bank\[1\] +-17.55 budget 0 margin -17.55" under_budget_fast.tsv good_slow.tsv
expect under_10ps fail "fast u_slice1/cmd_leaf\[27\] +8.70 budget 10 margin -1.30" under_budget_fast.tsv good_slow.tsv
expect no_slow_table fail "slow_func/port_arrivals.tsv is missing" good_fast.tsv -
expect empty_table fail "fast_func/port_arrivals.tsv has no arrival" empty good_slow.tsv
expect unparsed_line fail "fast_func/port_arrivals.tsv line 14: cannot read" unparsed_fast.tsv good_slow.tsv
expect port_without_budget fail "input lk_spare has no -min budget" no_budget_fast.tsv no_budget_slow.tsv
expect one_corner_only fail "u_slice1/lk_spare is in one corner's table only" no_budget_fast.tsv good_slow.tsv
expect sdc_without_leaf_budget fail "input lk_leaf\[1\] has no -min budget" good_fast.tsv good_slow.tsv \
  --sdc "$cases/no_leaf_budget.sdc"
expect sdc_unparsed_line fail "variable_budget.sdc line 6: cannot read" good_fast.tsv good_slow.tsv \
  --sdc "$cases/variable_budget.sdc"
expect sdc_missing fail "constraints .*absent.sdc are missing" good_fast.tsv good_slow.tsv --sdc "$scratch/absent.sdc"

# planner clk_core inputs
expect planner_under_budget fail "fast u_planner/flip_grant +-6.40 budget 0 margin -6.40" \
  planner_under_budget_fast.tsv good_slow.tsv
expect planner_input_missing fail "slow_func/port_arrivals.tsv: u_planner/generation\[7\] is missing" \
  planner_missing_fast.tsv planner_missing_slow.tsv
expect planner_upd_input fail "u_planner/scan_in\[3\] is not a clk_core input of the planner" \
  planner_upd_input_fast.tsv planner_upd_input_slow.tsv
expect planner_sdc_unparsed_line fail "planner_variable_budget.sdc line 10: cannot read" good_fast.tsv good_slow.tsv \
  --planner-sdc "$cases/planner_variable_budget.sdc"
expect planner_sdc_unknown_clock fail "planner_unknown_edge.sdc line 5: cannot tell the clock" good_fast.tsv good_slow.tsv \
  --planner-sdc "$cases/planner_unknown_edge.sdc"
expect planner_sdc_upd_budget fail "planner input flip_grant has no clk_core -min budget" good_fast.tsv good_slow.tsv \
  --planner-sdc "$cases/planner_upd_flip_budget.sdc"

echo "port budgets: $passed passed, $failed failed"
[ $failed -eq 0 ]
