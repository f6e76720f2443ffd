#!/bin/bash
# The layer comparison must pass on an equal copy and on a change above V1, and fail on each change below it.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/gds_xor
gds=${XOR_GDS:-$root/build/flow/rte_planner/results/asap7/rte_planner/base/6_final.gds}
scratch=$root/build/gds_xor/tests
python=${PYTHON_EXE:-python3}
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$("$python" "$root/scripts/gds_xor.py" "$@" 2>&1)
  status=$?
  echo "$output" | grep -v ": equal," | sed "s/^/  /"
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

if [ ! -f "$gds" ]; then
  echo "FAIL no GDS at $gds"
  exit 1
fi

# changed copies
cp "$gds" "$scratch/same.gds"
"$python" "$cases/change_layer.py" "$gds" "$scratch/m2_box.gds" 20/0 || exit 1
"$python" "$cases/change_layer.py" "$gds" "$scratch/m1_box.gds" 19/0 || exit 1
"$python" "$cases/change_layer.py" "$gds" "$scratch/active_box.gds" 11/0 || exit 1
"$python" "$cases/change_layer.py" "$gds" "$scratch/no_lisd.gds" 17/0 --drop || exit 1

expect same pass "" "$gds" "$scratch/same.gds"
expect m2_box pass "" "$gds" "$scratch/m2_box.gds"
expect m1_box fail "FAIL: layer 19/0:" "$gds" "$scratch/m1_box.gds"
expect active_box fail "FAIL: layer 11/0" "$gds" "$scratch/active_box.gds"
expect no_lisd fail "FAIL: layer 17/0 is only in" "$gds" "$scratch/no_lisd.gds"
expect missing_file fail "FAIL: no file" "$gds" "$scratch/absent.gds"

echo "gds_xor: $passed passed, $failed failed"
[ $failed -eq 0 ]
