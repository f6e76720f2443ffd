#!/bin/bash
# Rebuilds one partition's clock tree from a placed database of another build, with make variables
# given on the command line, and reads the tree's figures (scripts/tree_figures.tcl).
# usage: scripts/tree_trial.sh LEVEL FROM_BUILD OUT [NAME=VALUE ...]; FROM_BUILD holds flow/LEVEL/results/...
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:?level}
from=$(cd "${2:?build folder to start from}" && pwd)/flow/$level
out=${3:?output folder}
shift 3
base=results/asap7/$level/base
[[ -f $from/$base/3_place.odb ]] || { echo "tree_trial: no $from/$base/3_place.odb" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out/$base" "$out/logs/asap7/$level/base" "$out/reports/asap7/$level/base" "$out/objects/asap7/$level/base"
out=$(cd "$out" && pwd)
cp -a "$from/objects/asap7/$level/base/." "$out/objects/asap7/$level/base/"
for file in 1_synth.sdc 2_floorplan.sdc 3_place.odb 3_place.sdc; do
  cp "$from/$base/$file" "$out/$base/"
done
cd "$root"
python3 - "$level" "$out" "$@" <<'PY'
import subprocess
import sys
sys.path.insert(0, "flow")
import stage

level, out, extra = sys.argv[1], sys.argv[2], sys.argv[3:]
for targets, log in ((["do-cts"], None), (["run", f"RUN_SCRIPT={stage.ROOT}/scripts/tree_figures.tcl"], "tree_figures")):
    command = stage.make_command(level, *targets, *extra)
    command = [f"WORK_HOME={out}" if word.startswith("WORK_HOME=") else word for word in command]
    if log:
        command.append(f"RUN_LOG_NAME_STEM={log}")
    if subprocess.run(command, env=stage.serial_environment(), stdin=subprocess.DEVNULL).returncode:
        sys.exit(f"tree_trial: {' '.join(targets)} failed")
PY
grep '^TREE ' "$out/logs/asap7/$level/base/tree_figures.log"
