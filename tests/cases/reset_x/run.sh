#!/bin/bash
# The reset check must pass on the slice's RTL and fail on each bad copy with the expected fault.
set -u
export TMPDIR=/tmp
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/reset_x
scratch=$root/build/reset_x/tests
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$(python3 "$root/scripts/reset_x.py" --out "$scratch/$name" "$@" 2>&1)
  status=$?
  echo "$output" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -q -- "$fault" <<<"$output"; then
    echo "PASS $name (failed as expected)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit status $status)"
    failed=$((failed + 1))
  fi
}

# bad copies of the RTL
copy() {
  mkdir -p "$scratch/$1"
  cp -r "$root/rtl" "$scratch/$1/rtl"
}

copy unreset_ready
python3 "$cases/drop_reset.py" "$root/rtl/rte_slice_sweep.sv" done "$scratch/unreset_ready/rtl/rte_slice_sweep.sv" || exit 1

copy extra_output
python3 "$cases/add_output.py" "$root/rtl/rte_slice.sv" ctl_poison ctl_spare "$scratch/extra_output/rtl/rte_slice.sv" || exit 1

copy broken_file
echo "module rte_slice_broken (" >>"$scratch/broken_file/rtl/rte_slice_sweep.sv"

expect clean pass "" rte_slice
expect unreset_ready fail "FAIL ctl_ready unknown" rte_slice --rtl-dir "$scratch/unreset_ready/rtl"
expect extra_output fail "1-bit output ctl_spare is neither" rte_slice --rtl-dir "$scratch/extra_output/rtl"
expect broken_file fail "FAIL compile failed" rte_slice --rtl-dir "$scratch/broken_file/rtl"
expect missing_netlist fail "FAIL missing netlist" rte_slice --netlist --netlist-name absent.v

# the top compiles in well under a second and simulates for about five
expect cut_short fail "FAIL simulation did not reach its end" rte --timeout 2

echo "reset_x: $passed passed, $failed failed"
[ $failed -eq 0 ]
