#!/bin/bash
# The V1 check must pass on an equal copy and fail on a new overhanging via and on a missing file.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/v1_changes
odb=${V1_ODB:-$root/build/flow/rte_planner/results/asap7/rte_planner/base/6_final.odb}
scratch=$root/build/v1_changes/tests
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0
check() {
  openroad -python -exit -no_splash -no_init "$root/scripts/v1_changes.py" --check "$@" 2>&1
}

expect() {
  local name=$1 wanted=$2 fault=$3
  shift 3
  local output status
  output=$(check "$@")
  status=$?
  echo "$output" | grep -E "FAIL|CHECK" | sed "s/^/  /"
  if [ "$wanted" = pass ] && [ $status -eq 0 ] && grep -q "V1 CHECK PASS" <<<"$output"; then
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

if [ ! -f "$odb" ]; then
  echo "FAIL no database at $odb"
  exit 1
fi
openroad -python -exit -no_splash -no_init "$cases/add_via.py" "$odb" "$scratch/overhang.odb" || exit 1

expect same pass "" "$odb" "$odb"
expect overhang fail "FAIL: new V1 at" "$odb" "$scratch/overhang.odb"
expect missing_file fail "cannot read" "$odb" "$scratch/absent.odb"

echo "v1_changes: $passed passed, $failed failed"
[ $failed -eq 0 ]
