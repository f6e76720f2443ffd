#!/bin/bash
# Sign-off of revisions A and B at every level, partitions first, then the project's own checks on the final layouts.
# Every step runs; the script fails when any of them failed.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PYTHONUNBUFFERED=1
out=${SIGNOFF_OUT:-build/signoff}
levels="rte_slice rte_planner rte"
results_a() { echo "build/flow/$1/results/asap7/$1/base"; }
results_b() { echo "build/eco/$1/results/asap7/$1/b"; }
status=0
summary=()

step() {
  local revision=$1 name=$2
  shift 2
  echo "== $revision $name: $*"
  if "$@"; then
    summary+=("pass  $revision  $name")
  else
    summary+=("FAIL  $revision  $name")
    status=1
  fi
}

# the command's verdict is its last line: PASS or OPEN is a finished run, anything else fails
verdict() {
  local config=$1
  signoff run "signoff/$config.toml" --record -j "${SIGNOFF_JOBS:-3}" --out "$out/$config" >"$out/$config.log" 2>&1
  local last
  last=$(tail -n 1 "$out/$config.log")
  echo "$config: $last"
  [[ $last == "SIGNOFF PASS"* || $last == "SIGNOFF OPEN"* ]]
}

# Runs of one wave go side by side; each wave waits for all of its runs. A top's run reads its
# partitions' records (the check levels), so the partitions come first.
declare -A running=()
launch() {
  local revision=$1 name=$2
  shift 2
  echo "== $revision $name: $*"
  "$@" &
  running["$revision|$name"]=$!
}
collect() {
  local key
  for key in "${!running[@]}"; do
    if wait "${running[$key]}"; then
      summary+=("pass  ${key%%|*}  ${key#*|}")
    else
      summary+=("FAIL  ${key%%|*}  ${key#*|}")
      status=1
    fi
  done
  running=()
}

mkdir -p "$out"
for level in rte_slice rte_planner; do
  launch A "signoff $level" verdict "$level"
  launch B "signoff $level" verdict "${level}_b"
done
collect
launch A "signoff rte" verdict rte
launch B "signoff rte" verdict rte_b

# Flat timing and the netlist reset check read every level from one folder pattern, so revision B's
# files are linked into a tree of revision A's shape: partitions from the ECO, the top from revision A.
# A link to a missing file fails the check that reads it.
inputs_b=$(cd "$out" && pwd)/inputs_b
rm -rf "$inputs_b"
for level in $levels; do
  if [[ $level == rte ]]; then
    from=$root/$(results_a rte)
  else
    from=$root/$(results_b "$level")
  fi
  folder=$inputs_b/$level/results/asap7/$level/base
  mkdir -p "$folder"
  ln -s "$from/6_final.v" "$from/6_final.spef" "$folder/"
done
find "$inputs_b" -type l -printf '%p -> %l\n'

for level in $levels; do
  step A "layout targets $level" openroad -python -exit -no_splash -no_init scripts/check_floorplan.py \
    --level "$level" --odb "$(results_a "$level")/6_final.odb"
done
for level in $levels; do
  step B "layout targets $level" openroad -python -exit -no_splash -no_init scripts/check_floorplan.py \
    --level "$level" --odb "$(results_b "$level")/6_final.odb"
done

step A "flat timing" python3 scripts/flat_timing.py
step B "flat timing" python3 scripts/flat_timing.py --results "$inputs_b/{level}/results/asap7/{level}/base" --out build/flat/rte_b

for level in $levels; do
  step A "scan shift $level" python3 scripts/scan_shift.py "$level"
done
for level in rte_slice rte_planner; do
  step B "scan shift $level" python3 scripts/scan_shift.py "$level" --netlist "$(results_b "$level")/6_final.v" \
    --out "build/scan/${level}_b"
done
step B "scan shift rte" python3 scripts/scan_shift.py rte --netlist "$(results_a rte)/6_final.v" \
  --partition "rte_slice=$(results_b rte_slice)/6_final.v" --partition "rte_planner=$(results_b rte_planner)/6_final.v" \
  --out build/scan/rte_b

step A "reset X, RTL" python3 scripts/reset_x.py
step B "reset X, RTL" python3 scripts/reset_x.py --rtl-dir build/eco/rtl_b --out build/reset_x_b
step A "reset X, final netlists" python3 scripts/reset_x.py --netlist
step B "reset X, final netlists" python3 scripts/reset_x.py --netlist --flow-build "$inputs_b" --out build/reset_x_b

# each check fails on its own bad inputs
step - "flat timing, bad inputs" tests/cases/flat_timing/run.sh
step - "scan shift, bad inputs" tests/cases/scan_shift/run.sh
step - "reset X, bad inputs" tests/cases/reset_x/run.sh

# the tops' runs, which went on beside the checks above
collect

echo "== summary"
printf '%s\n' "${summary[@]}"
exit $status
