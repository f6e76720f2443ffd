#!/usr/bin/env python3
"""Four-state reset check in Icarus, which fails when a control output of a level is unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["rte_slice", "rte_planner", "rte"]
PARTITIONS = {"rte_slice": [], "rte_planner": [], "rte": ["rte_slice", "rte_planner"]}
TESTBENCH = ROOT / "tb/reset_x/reset_x_tb.sv"
SRAM_MODELS = ROOT / "tb/reset_x/reset_x_sram.sv"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# outputs that must be 0 or 1 at every edge after the release
CONTROL = {
    "rte_slice": ["ctl_credit", "ctl_idle", "ctl_ready", "ctl_poison", "lk_rsp_err"],
    "rte_planner": ["upd_tready", "rsp_tvalid", "cmd_valid", "flip_req"],
    "rte": ["lk_rsp_valid", "flip_valid", "upd_tready", "rsp_tvalid"],
}

# data without a valid of its own, which must be known as well (the top ORs the four slices' leaves)
KNOWN = {
    "rte_slice": ["lk_rsp_leaf"],
    "rte_planner": [],
    "rte": [],
}

# data that must be known only while its valid is high (per lane for the planner's lane buses)
QUALIFIED = {
    "rte_slice": {},
    "rte_planner": {
        "rsp_tdata": "rsp_tvalid",
        "rsp_tlast": "rsp_tvalid",
        "cmd_row": "cmd_valid",
        "cmd_bank_mask": "cmd_valid",
        "cmd_leaf_mask": "cmd_valid",
        "cmd_op": "cmd_valid",
        "cmd_plen": "cmd_valid",
        "cmd_static": "cmd_valid",
        "cmd_leaf": "cmd_valid",
        "cmd_copy": "cmd_valid",
    },
    "rte": {
        "lk_rsp_leaf": "lk_rsp_valid",
        "lk_rsp_gen": "lk_rsp_valid",
        "lk_rsp_tag": "lk_rsp_valid",
        "lk_rsp_err": "lk_rsp_valid",
        "flip_gen": "flip_valid",
        "rsp_tdata": "rsp_tvalid",
        "rsp_tlast": "rsp_tvalid",
    },
}

SCAN_REASON = "scan chains are not reset, and the RTL ties scan_out low until the flow stitches them"
UNCHECKED = {level: {"scan_out": SCAN_REASON} for level in LEVELS}

# 1-bit outputs left out of CONTROL, with the reason
TLAST_REASON = "AXI4-Stream ignores tlast while tvalid is low, and it is checked as data under rsp_tvalid"
ONE_BIT_EXCLUDED = {
    "rte_slice": {},
    "rte_planner": {"rsp_tlast": TLAST_REASON},
    "rte": {
        "rsp_tlast": TLAST_REASON,
        "lk_rsp_err": "a result port, which the specification leaves undefined while lk_rsp_valid is low, "
                      "and it is checked as data under lk_rsp_valid",
    },
}


def design_files(level, rtl_dir):
    files = json.loads((ROOT / "designs" / f"{level}.json").read_text())["files"]
    result = []
    for name in files:
        path = Path(name)
        if rtl_dir and path.parts[0] == "rtl":
            result.append(Path(rtl_dir) / Path(*path.parts[1:]))
        else:
            result.append(ROOT / path)
    return result


def module_text(text, module):
    match = re.search(r"^\s*module\s+\\?" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S | re.M)
    return match.group(1) if match else None


def output_ports(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for declaration in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\)\s*;)", text, re.S):
        body = declaration.group(1)
        width = 1
        bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
        if bounds:
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            body = body[bounds.end():]
        body = re.sub(r"\b(logic|wire|reg|signed|unsigned)\b", "", body)
        for name in re.findall(r"[A-Za-z_][\w$]*", body):
            ports[name] = width
    return ports


def cover_ports(level, ports):
    """Every output of the level is in exactly one list, and every 1-bit output is checked or named."""
    problems = []
    lists = {
        "control": set(CONTROL[level]),
        "known": set(KNOWN[level]),
        "data": set(QUALIFIED[level]),
        "none": set(UNCHECKED[level]),
    }
    for name in sorted(ports):
        homes = [kind for kind, names in lists.items() if name in names]
        if len(homes) != 1:
            problems.append(f"output {name} is in {len(homes)} lists ({', '.join(homes) or 'none'})")
    for kind, names in lists.items():
        for name in sorted(names - set(ports)):
            problems.append(f"{kind} entry {name} is not an output of {level}")
    one_bit = sorted(name for name, width in ports.items() if width == 1)
    excluded = [name for name in one_bit if name not in lists["control"]]
    for name in excluded:
        if name not in ONE_BIT_EXCLUDED[level]:
            problems.append(f"1-bit output {name} is neither a control output nor named with a reason")
    return one_bit, excluded, problems


def expected_checks(level):
    checks = {("control", name, "") for name in CONTROL[level]}
    checks |= {("known", name, "") for name in KNOWN[level]}
    checks |= {("data", name, valid) for name, valid in QUALIFIED[level].items()}
    checks |= {("none", name, "") for name in UNCHECKED[level]}
    return checks


def netlist_copy(source, target):
    # the kit models only the RVT cells, and the L and SL cells share their functions
    text = source.read_text()
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)
    target.write_text(text)


def run_level(level, args, out):
    report = {"level": level, "problems": []}
    problems = report["problems"]
    out.mkdir(parents=True, exist_ok=True)

    # sources
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    if args.netlist:
        sources = []
        for name in [level] + PARTITIONS[level]:
            source = Path(args.flow_build) / name / "results/asap7" / name / "base" / args.netlist_name
            if not source.is_file():
                problems.append(f"missing netlist {source}")
                continue
            copy = out / f"{name}.v"
            netlist_copy(source, copy)
            sources.append(copy)
        port_source = out / f"{level}.v"
    else:
        sources = design_files(level, args.rtl_dir)
        port_source = None
        for path in sources:
            if path.is_file() and re.search(r"^\s*module\s+" + level + r"\b", path.read_text(), re.M):
                port_source = path
    models = [kit / name for name in KIT_MODELS]
    files = sources + [SRAM_MODELS] + models + [TESTBENCH]
    for path in files:
        if not path.is_file():
            problems.append(f"missing file {path}")
    if problems:
        return report

    # port coverage
    text = module_text(port_source.read_text(), level) if port_source else None
    ports = output_ports(text) if text else {}
    if not ports:
        problems.append(f"no output ports of {level} found")
        return report
    report["one_bit"], report["excluded"], coverage = cover_ports(level, ports)
    problems.extend(coverage)

    # compile
    binary = out / "reset_x.vvp"
    if binary.exists():
        binary.unlink()
    command = ["iverilog", "-g2012", "-gsupported-assertions", f"-DRESET_X_{level.upper()}",
               "-s", "reset_x_tb", "-o", str(binary)] + [str(path) for path in files]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    try:
        compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        problems.append(f"compile timed out after {args.timeout} s")
        return report
    report["compile_s"] = time.monotonic() - started
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if re.search(r"\berror:|syntax error|I give up|Unknown module type", line)]
    if compiled.returncode != 0 or errors or not binary.is_file():
        problems.append(f"compile failed (exit {compiled.returncode}, see {out / 'compile.log'})")
        problems.extend(errors[:10])
        return report

    # simulate
    command = ["vvp", "-n", str(binary)]
    (out / "run.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    try:
        simulated = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        output = simulated.stdout + simulated.stderr
        status = simulated.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = None
        problems.append(f"simulation timed out after {args.timeout} s")
    report["run_s"] = time.monotonic() - started
    (out / "run.log").write_text(output)
    lines = output.splitlines()

    # results
    seen = set()
    for line in lines:
        fields = line.split()
        if fields[:2] == ["RESET_X", "CHECK"] and len(fields) >= 4:
            name = re.sub(r"\[\d+\]$", "", fields[3])
            seen.add((fields[2], name, fields[4] if len(fields) > 4 else ""))
    expected = expected_checks(level) if status is not None else seen
    for kind, name, valid in sorted(expected - seen):
        problems.append(f"testbench does not check {kind} {name} {valid}".rstrip())
    for kind, name, valid in sorted(seen - expected):
        problems.append(f"testbench checks {kind} {name} {valid}, which this script does not list".rstrip())

    unknown = {}
    for line in lines:
        fields = line.split()
        if fields[:2] == ["RESET_X", "UNKNOWN"]:
            record = unknown.setdefault(fields[3], {"count": 0, "first_ps": int(fields[2]), "value": fields[4]})
            record["count"] += 1
    for name, record in sorted(unknown.items()):
        problems.append(f"{name} unknown at {record['count']} samples, first at {record['first_ps']} ps ({record['value']})")

    reported = {}
    for line in lines:
        if re.search(r"RESET_X ERROR|^ERROR|Assertion|assert.*fail|\$error", line, re.I):
            reported[line.strip()] = reported.get(line.strip(), 0) + 1
    for line, count in reported.items():
        problems.append(f"simulation reported {count} times: {line}")

    end = [line.split() for line in lines if line.startswith("RESET_X END")]
    release = [line.split() for line in lines if line.startswith("RESET_X RELEASE")]
    report["last"] = {line.split()[2]: line.split()[3] for line in lines if line.startswith("RESET_X LAST")}
    if status not in (0, None):
        problems.append(f"vvp exited with {status}")
    if not end:
        problems.append("simulation did not reach its end")
    else:
        report["samples"] = int(end[0][4])
        report["end_ps"] = int(end[0][2])
        if report["samples"] == 0:
            problems.append("no sample was checked")
        if int(end[0][6]) != sum(record["count"] for record in unknown.values()):
            problems.append("unknown count in the END line differs from the reported samples")
    if release:
        report["release_ps"] = int(release[0][2])
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="rte_slice, rte_planner or rte (default: all three)")
    parser.add_argument("--netlist", action="store_true", help="simulate the level's gate-level netlist")
    parser.add_argument("--netlist-name", default="6_final.v", help="netlist file in each level's results folder")
    parser.add_argument("--flow-build", default=os.environ.get("FLOW_BUILD", str(ROOT / "build/flow")),
                        help="flow results (default: $FLOW_BUILD or build/flow)")
    parser.add_argument("--rtl-dir", help="read the RTL from this folder in place of rtl/")
    parser.add_argument("--out", default=str(ROOT / "build/reset_x"), help="build folder")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each compile and each run")
    args = parser.parse_args()
    levels = args.levels or LEVELS
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    mode = "netlist" if args.netlist else "rtl"
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            print(f"FAIL missing tool {tool}")
            return 1

    failed = 0
    for level in levels:
        out = Path(args.out) / mode / level
        report = run_level(level, args, out)
        timing = ", ".join(f"{key[:-2]} {report[key]:.1f} s" for key in ("compile_s", "run_s") if key in report)
        print(f"{level} ({mode})" + (f": {timing}" if timing else ""))
        if "one_bit" in report:
            print(f"  1-bit outputs: {' '.join(report['one_bit'])}")
            for name in report["excluded"]:
                print(f"  not a control output: {name} ({ONE_BIT_EXCLUDED[level].get(name, 'no reason given')})")
        for name, reason in UNCHECKED[level].items():
            value = report.get("last", {}).get(name, "not sampled")
            print(f"  not checked: {name} ({reason}); at the end {value}")
        if "samples" in report:
            print(f"  released at {report.get('release_ps', 0)} ps, {report['samples']} samples to {report['end_ps']} ps")
            shown = [f"{name}={report['last'].get(name, '?')}" for name in CONTROL[level]]
            print(f"  control outputs at the end: {' '.join(shown)}")
        for problem in report["problems"]:
            print(f"  FAIL {problem}")
        verdict = "FAIL" if report["problems"] else "PASS"
        failed += verdict == "FAIL"
        print(f"  {verdict} {level} ({mode}), log {out}")

    print(f"reset_x: {len(levels) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
