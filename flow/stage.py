#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
THREADS = os.environ.get("FLOW_THREADS", "6")

# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS set in a config
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# the repair after global routing, in a session of its own (flow/common/grt_session.tcl)
GRT_REPAIR = ["run", f"RUN_SCRIPT={ROOT}/flow/common/grt_session.tcl", "RUN_LOG_NAME_STEM=5_1_grt_repair"]

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "repair", "final", "abstract"]
PARTITIONS = {"rte": ["rte_slice", "rte_planner"]}
TARGETS = {
    "synth": [["do-yosys-canonicalize", "do-yosys", "do-1_synth"]],
    "floorplan": [["do-floorplan"]],
    # the top links its partitions' abstracts, so its database is first written at the floorplan
    "rte synth": [["do-yosys-canonicalize", "do-yosys"]],
    "rte floorplan": [["do-1_synth", "do-floorplan"]],
    "place": [["do-place"]],
    "cts": [["do-cts"]],
    # hold at the input registers judged one corner a session, then repaired, in two rounds: the
    # second is timed on the routes that the first round's own global route leaves
    "grt": [["do-grt"], GRT_REPAIR] + [
        step
        for turn in ("1", "2")
        for step in (
            ["run", f"RUN_SCRIPT={ROOT}/flow/common/input_hold.tcl", f"RUN_LOG_NAME_STEM=input_hold_fast_{turn}", "CORNERS=fast",
             "RTE_INPUT_HOLD=measure", f"RTE_INPUT_HOLD_ROUND={turn}"],
            ["run", f"RUN_SCRIPT={ROOT}/flow/common/input_hold.tcl", f"RUN_LOG_NAME_STEM=input_hold_slow_{turn}", "CORNERS=slow",
             "RTE_INPUT_HOLD=measure", f"RTE_INPUT_HOLD_ROUND={turn}"],
            ["run", f"RUN_SCRIPT={ROOT}/flow/common/input_hold.tcl", f"RUN_LOG_NAME_STEM=input_hold_fix_{turn}",
             "RTE_INPUT_HOLD=fix", f"RTE_INPUT_HOLD_ROUND={turn}"],
        )
    ],
    "rte grt": [["do-grt"], GRT_REPAIR],
    "route": [["do-5_2_route"]],
    "repair": [
        ["run", f"RUN_SCRIPT={ROOT}/flow/repair/route_repair.tcl", "RUN_LOG_NAME_STEM=5_2_repair"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/repair/route_eco.tcl", "RUN_LOG_NAME_STEM=5_2_eco"],
        ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    ],
    # the top's tap trim reads each corner's clock windows, measured one corner a session
    "rte repair": [
        ["run", f"RUN_SCRIPT={ROOT}/flow/rte/clock_window.tcl", "RUN_LOG_NAME_STEM=5_2_clock_window_slow", "CORNERS=slow",
         "RTE_CLOCK_WINDOW=measure"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/rte/clock_window.tcl", "RUN_LOG_NAME_STEM=5_2_clock_window_fast", "CORNERS=fast",
         "RTE_CLOCK_WINDOW=measure"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/repair/route_repair.tcl", "RUN_LOG_NAME_STEM=5_2_repair"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/repair/route_eco.tcl", "RUN_LOG_NAME_STEM=5_2_eco"],
        ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    ],
    "final": [["do-finish"], ["do-gds"]],
    "abstract": [
        ["run", f"RUN_SCRIPT={ROOT}/flow/common/abstract.tcl", "RUN_LOG_NAME_STEM=abstract_slow", "CORNERS=slow"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/common/abstract.tcl", "RUN_LOG_NAME_STEM=abstract_fast", "CORNERS=fast"],
        ["run", f"RUN_SCRIPT={ROOT}/flow/common/abstract.tcl", "RUN_LOG_NAME_STEM=abstract_typ", "CORNERS=typ"],
    ],
}


def results(level):
    return BUILD / level / "results" / "asap7" / level / "base"


def outputs(level, stage):
    folder = results(level)
    if level == "rte" and stage == "synth":
        return [folder / "1_2_yosys.v"]
    return {
        "synth": [folder / "1_synth.odb"],
        "floorplan": [folder / "2_floorplan.odb"],
        "place": [folder / "3_place.odb", folder / "3_place.sdc"],
        "cts": [folder / "4_cts.odb", folder / "4_cts.sdc"],
        "grt": [folder / "5_1_grt.odb", folder / "5_1_grt.sdc"],
        "route": [folder / "5_2_routed.odb"],
        "repair": [folder / "5_route.odb", folder / "5_route.sdc"],
        "final": [folder / "6_final.odb", folder / "6_final.sdc", folder / "6_final.spef", folder / "6_final.v", folder / "6_final.gds"],
        "abstract": [folder / f"{level}.lef"] + [folder / f"{level}_{corner}.lib" for corner in ("slow", "fast", "typ")],
    }[stage]


# The flow's make runs its targets one at a time. Under 'make -j' the jobserver reaches it through
# MAKEFLAGS, and the repair stage then copied 5_3_fillcell.odb before fill had written it.
def serial_environment():
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment["TMPDIR"] = "/tmp"
    return environment


def make_command(level, *targets):
    return [
        "make", "--no-print-directory", "-C", str(FLOW_HOME),
        f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
        f"WORK_HOME={BUILD / level}",
        f"RTE_ROOT={ROOT}",
        f"FLOW_BUILD={BUILD}",
        f"NUM_CORES={THREADS}",
        f"DONT_USE_CELLS={DONT_USE}",
        *targets,
    ]


def variable(level, name):
    text = subprocess.run(make_command(level, f"print-{name}"), capture_output=True, text=True, check=True).stdout
    for line in text.splitlines():
        if line.startswith(f"{name}: "):
            return line[len(name) + 2:].split()
    raise SystemExit(f"{level}: ORFS printed no {name}")


def tool_versions():
    lines = []
    for command in (["yosys", "-V"], ["openroad", "-version"]):
        lines.append(subprocess.run(command, capture_output=True, text=True).stdout.strip())
    return "\n".join(lines)


# scripts of a level that only its repair stage reads, so that a change to them reruns the
# level from that stage
REPAIR_ONLY = {"rte": ["clock_trim.tcl", "clock_window.tcl"]}
# scripts of a level that only its global route stage (RTE_GRT_REPAIR) and later ones read
GRT_ONLY = {"rte": ["grt.tcl"]}


def flow_files(level, stage):
    files = []
    for folder in (ROOT / "flow" / "common", ROOT / "flow" / level, ROOT / "constraints" / level):
        files += sorted(path for path in folder.rglob("*") if path.is_file())
    late = [ROOT / "flow" / level / name for name in REPAIR_ONLY.get(level, [])]
    if STAGES.index(stage) < STAGES.index("repair"):
        files = [path for path in files if path not in late]
    early = [ROOT / "flow" / level / name for name in GRT_ONLY.get(level, [])]
    if STAGES.index(stage) < STAGES.index("grt"):
        files = [path for path in files if path not in early]
    return files


# Every checkout has new dates while build/ is kept, so a stage is rerun when the hash of its
# inputs differs from its stamp. The stamp of the stage before it is one of those inputs.
def stamp_path(level, stage):
    return BUILD / level / "stamps" / stage


def input_hash(level, stage):
    digest = hashlib.sha256()
    digest.update(f"{level} {stage} {DONT_USE}\n".encode())
    digest.update(tool_versions().encode())
    if stage == "synth":
        files = [Path(name) for name in variable(level, "VERILOG_FILES")]
        files += [ROOT / "flow" / "common" / "config.mk", ROOT / "flow" / level / "config.mk"]
        files += sorted((ROOT / "flow" / level).glob("synth*.tcl"))
        files += [Path(variable(level, "SDC_FILE")[0])]
    else:
        files = flow_files(level, stage)
        if stage == "repair":
            files += sorted((ROOT / "flow" / "repair").glob("*.tcl"))
        digest.update(read_stamp(level, STAGES[STAGES.index(stage) - 1]).encode())
    if stage != "synth":
        for partition in PARTITIONS.get(level, []):
            digest.update(read_stamp(partition, "abstract").encode())
    for path in files:
        if not path.is_file():
            raise SystemExit(f"{level} {stage}: input {path} is missing")
        digest.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def read_stamp(level, stage):
    path = stamp_path(level, stage)
    if not path.is_file():
        raise SystemExit(f"{level} {stage} has not been run")
    return path.read_text().strip()


def run(level, stage, force):
    wanted = input_hash(level, stage)
    stamp = stamp_path(level, stage)
    done = stamp.is_file() and stamp.read_text().strip() == wanted
    if done and not force and all(path.is_file() for path in outputs(level, stage)):
        print(f"{level} {stage}: up to date")
        return
    stamp.unlink(missing_ok=True)
    if stage == "synth":
        for folder in ("results", "logs", "reports", "objects"):
            shutil.rmtree(BUILD / level / folder, ignore_errors=True)
    environment = serial_environment()
    for extra in TARGETS.get(f"{level} {stage}", TARGETS[stage]):
        command = make_command(level, *extra)
        print(" ".join(command), flush=True)
        if subprocess.run(command, env=environment, stdin=subprocess.DEVNULL).returncode:
            raise SystemExit(f"{level} {stage} failed")
    # the repair stage starts from the routed database each time it runs
    if stage == "route":
        shutil.copyfile(results(level) / "5_2_route.odb", results(level) / "5_2_routed.odb")
    missing = [str(path) for path in outputs(level, stage) if not path.is_file()]
    if missing:
        raise SystemExit(f"{level} {stage} left no {', '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


def script(level, path, log):
    command = make_command(level, "run", f"RUN_SCRIPT={Path(path).resolve()}", f"RUN_LOG_NAME_STEM={log}")
    if subprocess.run(command, env=serial_environment(), stdin=subprocess.DEVNULL).returncode:
        raise SystemExit(f"{level} {Path(path).name} failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rte_slice", "rte_planner", "rte"])
    parser.add_argument("stage", choices=STAGES + ["report", "script"])
    parser.add_argument("script", nargs="?", help="Tcl script for the stage 'script'")
    parser.add_argument("--force", action="store_true")
    arguments = parser.parse_args()
    if arguments.stage == "report":
        script(arguments.level, ROOT / "flow" / "report.tcl", "placed_report")
    elif arguments.stage == "script":
        script(arguments.level, arguments.script, Path(arguments.script).stem)
    else:
        run(arguments.level, arguments.stage, arguments.force)


if __name__ == "__main__":
    sys.exit(main())
