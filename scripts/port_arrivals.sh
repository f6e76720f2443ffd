#!/bin/bash
# Earliest data arrival at each slice input and at the planner's clk_core inputs, less the mean clk_core arrival
# of that partition's registers, from flat timing's session of one corner in the functional mode (run
# scripts/flat_timing.py first). The partition's -min input budgets are derived from these figures (constraints
# document, Partition budgets).
# usage: scripts/port_arrivals.sh fast|slow [FLAT_FOLDER]; writes FLAT_FOLDER/CORNER_func/port_arrivals.tsv
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
corner=${1:?corner fast or slow}
flat=$(cd "${2:-$root/build/flat/rte}" && pwd)
session=$flat/${corner}_func/command.sh
[[ -f $session ]] || { echo "port_arrivals: $session is missing; run scripts/flat_timing.py first" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# flat timing's own loading, up to its slack reports
sed -n '1,/^# slack/p' "$root/scripts/flat_timing.tcl" > "$work/load.tcl"
grep -q '^# slack' "$work/load.tcl" || { echo "port_arrivals: no '# slack' mark in flat_timing.tcl" >&2; exit 1; }
out=$work/out
mkdir -p "$out"
grep '^export ' "$session" | grep -v '^export FLAT_OUT=' > "$work/env.sh"
echo "export FLAT_OUT='$out' PORT_ARRIVALS_LOAD='$work/load.tcl'" >> "$work/env.sh"
(source "$work/env.sh" && sta -no_splash -threads 1 -exit "$root/scripts/port_arrivals.tcl") > "$work/sta.log" 2>&1 || {
  tail -20 "$work/sta.log" >&2; echo "port_arrivals: sta failed" >&2; exit 1; }
grep -q '^port_arrivals done' "$work/sta.log" || { tail -20 "$work/sta.log" >&2; echo "port_arrivals: sta ended early" >&2; exit 1; }
cp "$out/port_arrivals.tsv" "$flat/${corner}_func/port_arrivals.tsv"
grep '^mean ' "$work/sta.log"
# the earliest of each port group over the four slices, then at the planner
earliest() {
  awk -F'\t' -v instances="$1" '$1 ~ instances {g=$2; sub(/\[.*/, "", g); if (!(g in m) || $3 < m[g]) {m[g] = $3; w[g] = $1 "/" $2}}
    END {for (g in m) printf "%-14s %8.2f ps  %s\n", g, m[g], w[g]}' "$flat/${corner}_func/port_arrivals.tsv" | sort
}
earliest '^u_slice'
earliest '^u_planner$'
