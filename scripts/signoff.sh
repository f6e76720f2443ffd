#!/bin/bash
# Sign-off of revisions A and B at every level, partitions first, then the project's own checks on the final layouts.
# Every step runs; the script fails when any configuration is not SIGNOFF PASS or any check failed.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export PYTHONUNBUFFERED=1
out=${SIGNOFF_OUT:-build/signoff}
levels="rte_slice rte_planner rte"
results_a() { echo "build/flow/$1/results/asap7/$1/base"; }
results_b() { echo "build/eco/$1/results/asap7/$1/b"; }
python=${PYTHON_EXE:-python3}
status=0
summary=()
open_configs=()
failed_configs=()
failed_checks=()

step() {
  local revision=$1 name=$2
  shift 2
  echo "== $revision $name: $*"
  if "$@"; then
    summary+=("pass  $revision  $name")
  else
    summary+=("FAIL  $revision  $name")
    if [[ $revision == - ]]; then
      failed_checks+=("$name")
    else
      failed_checks+=("$revision $name")
    fi
    status=1
  fi
}

# The command's verdict is its last line. The exit status tells collect which one: 0 for SIGNOFF PASS,
# 3 for SIGNOFF OPEN, 1 for anything else (a crash, a missing verdict, or PASS with a failing exit status).
verdict() {
  local config=$1 code last
  signoff run "signoff/$config.toml" --record -j "${SIGNOFF_JOBS:-3}" --out "$out/$config" >"$out/$config.log" 2>&1
  code=$?
  last=$(tail -n 1 "$out/$config.log")
  echo "$config: $last (exit status $code)"
  case $last in
    "SIGNOFF PASS"*) [[ $code == 0 ]] || return 1 ;;
    "SIGNOFF OPEN"*) return 3 ;;
    *) return 1 ;;
  esac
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
  local key code name
  for key in "${!running[@]}"; do
    wait "${running[$key]}"
    code=$?
    name=${key#*|}
    case $code in
      0) summary+=("PASS  ${key%%|*}  $name") ;;
      3) summary+=("OPEN  ${key%%|*}  $name"); open_configs+=("${name#signoff }"); status=1 ;;
      *) summary+=("FAIL  ${key%%|*}  $name"); failed_configs+=("${name#signoff }"); status=1 ;;
    esac
  done
  running=()
}

mkdir -p "$out"
for level in rte_slice rte_planner; do
  launch A "signoff $level" verdict "$level"
  launch B "signoff ${level}_b" verdict "${level}_b"
done
collect
launch A "signoff rte" verdict rte
launch B "signoff rte_b" verdict rte_b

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

# metal-only revision: every layer below V1 as in revision A
for level in $levels; do
  step B "layer XOR $level" "$python" scripts/gds_xor.py "$(results_a "$level")/6_final.gds" "$(results_b "$level")/6_final.gds"
done

# revision B's [frozen] exceptions name only nets that its ECO joined or cut
for level in rte_slice rte_planner; do
  step B "except list $level" python3 scripts/except_check.py "signoff/${level}_b.toml" "$(results_b "$level")/eco_touched.txt"
done

# pin table of the integration guide against the top's final LEF; revision B's top keeps revision A's abstract
step A "pin table" python3 scripts/pin_table.py --check "$(results_a rte)/rte.lef" doc/integration.rst
step B "pin table" python3 scripts/pin_table.py --check "${VIEWS_OUT:-build/views}/b/rte/rte.lef" doc/integration.rst

# hold cells on the scan links and clock power at each partition
for level in rte_slice rte_planner; do
  step A "block metrics $level" openroad -python -exit -no_splash -no_init scripts/block_metrics.py --level "$level" \
    --odb "$(results_a "$level")/6_final.odb" --report "$out/$level/report.json" --tsv "build/metrics/$level.tsv" --check
  step B "block metrics $level" openroad -python -exit -no_splash -no_init scripts/block_metrics.py --level "$level" \
    --odb "$(results_b "$level")/6_final.odb" --report "$out/${level}_b/report.json" --tsv "build/metrics/${level}_b.tsv" --check
done

# earliest arrival at each slice input and the planner's clk_core inputs against their -min input delays, from flat timing's sessions
budgets() {
  local flat=$1 corner failed=0
  rm -f "$flat"/{fast,slow}_func/port_arrivals.tsv
  for corner in fast slow; do
    scripts/port_arrivals.sh "$corner" "$flat" || failed=1
  done
  python3 scripts/port_budgets.py "$flat" || failed=1
  return $failed
}

# Earlier flat sessions are removed first, so that port arrivals never read a session that a failed run left behind.
rm -rf build/flat/rte build/flat/rte_b
step A "flat timing" python3 scripts/flat_timing.py
step A "port budgets" budgets build/flat/rte
step B "flat timing" python3 scripts/flat_timing.py --results "$inputs_b/{level}/results/asap7/{level}/base" --out build/flat/rte_b
step B "port budgets" budgets build/flat/rte_b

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
step - "layer XOR, bad inputs" env XOR_GDS="$root/$(results_a rte_planner)/6_final.gds" tests/cases/gds_xor/run.sh
step - "port budgets, bad inputs" tests/cases/port_budgets/run.sh
step - "pin table, bad inputs" tests/cases/pin_table/run.sh
step - "except list, bad inputs" tests/cases/except_check/run.sh
step - "block metrics, bad inputs" tests/cases/block_metrics/run.sh
step - "V1 check, bad inputs" env V1_ODB="$root/$(results_a rte_planner)/6_final.odb" tests/cases/v1_changes/run.sh

# the tops' runs, which went on beside the checks above
collect

echo "== summary"
printf '%s\n' "${summary[@]}"
listed() {
  local item text=""
  for item in "$@"; do
    text+="${text:+, }$item"
  done
  echo "$text"
}
if [[ $status == 0 ]]; then
  echo "signed off: yes"
else
  reasons=""
  (( ${#open_configs[@]} )) && reasons+="OPEN: $(listed "${open_configs[@]}")"
  (( ${#failed_configs[@]} )) && reasons+="${reasons:+; }FAIL: $(listed "${failed_configs[@]}")"
  (( ${#failed_checks[@]} )) && reasons+="${reasons:+; }failed checks: $(listed "${failed_checks[@]}")"
  echo "signed off: no ($reasons)"
fi
exit $status
