#!/bin/bash
# Sign-off of every level, partitions first, then the project's own checks on the final layouts.
# Every step runs; the script fails when any of them failed.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PYTHONUNBUFFERED=1
out=${SIGNOFF_OUT:-build/signoff}
results() { echo "build/flow/$1/results/asap7/$1/base"; }
status=0
summary=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    summary+=("pass  $name")
  else
    summary+=("FAIL  $name")
    status=1
  fi
}

# the command's verdict is its last line: PASS or OPEN is a finished run, anything else fails
verdict() {
  local level=$1
  signoff run "signoff/$level.toml" --record -j "${SIGNOFF_JOBS:-4}" --out "$out/$level" 2>&1 | tee "$out/$level.log"
  local last
  last=$(tail -n 1 "$out/$level.log")
  [[ $last == "SIGNOFF PASS"* || $last == "SIGNOFF OPEN"* ]]
}

mkdir -p "$out"
for level in rte_slice rte_planner rte; do
  step "signoff $level" verdict "$level"
done

for level in rte_slice rte_planner rte; do
  step "layout targets $level" openroad -python -exit -no_splash -no_init scripts/check_floorplan.py \
    --level "$level" --odb "$(results "$level")/6_final.odb"
done
step "flat timing" python3 scripts/flat_timing.py
for level in rte_slice rte_planner rte; do
  step "scan shift $level" python3 scripts/scan_shift.py "$level"
done
step "reset X, RTL" python3 scripts/reset_x.py
step "reset X, final netlists" python3 scripts/reset_x.py --netlist

# each check fails on its own bad inputs
step "flat timing, bad inputs" tests/cases/flat_timing/run.sh
step "scan shift, bad inputs" tests/cases/scan_shift/run.sh
step "reset X, bad inputs" tests/cases/reset_x/run.sh

echo "== summary"
printf '%s\n' "${summary[@]}"
exit $status
