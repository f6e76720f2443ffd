#!/usr/bin/env python3
# python3 scripts/port_budgets.py [FLAT_FOLDER], from the project's root, after scripts/port_arrivals.sh fast and slow

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("fast", "slow")

# set_input_delay OPTIONS -min VALUE [-add_delay] [get_ports PATTERNS], with OPTIONS from {*}$variable, -clock NAME
# and -add_delay only
MIN_DELAY = re.compile(r"set_input_delay(?P<options>(?:\s+(?:\{\*\}\$\w+|-clock\s+\w+|-add_delay))*)"
                       r"\s+-min\s+(?P<value>-?\d+(?:\.\d+)?)(?P<add>\s+-add_delay)?"
                       r"\s+\[get_ports\s+(?:\{(?P<list>[^{}]*)\}|(?P<single>[^\s{}\[\]]+))\]")
EDGE = re.compile(r"set\s+(?P<name>\w+)\s+\[at_mean_arrival\s+(?P<clock>\w+)\]")
INSTANCE = re.compile(r"u_slice\d+|u_planner")
PLANNER = "u_planner"
# the planner's lane and flip controller inputs, as scripts/port_arrivals.tcl measures them
PLANNER_INPUT = re.compile(r"ctl_\w+|flip_grant|active_copy|generation")
RTL_INPUT = re.compile(r"\s*input\s+logic\s*(?:\[(?P<msb>\d+):(?P<lsb>\d+)\])?\s*(?P<name>\w+)\s*,?")


def statements(path):
    pending, first = "", 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield first, (pending + line).strip()
        pending = ""
    if pending:
        yield first, pending.strip()


def glob(pattern):
    # get_ports matches * and ? only, so a bus index such as [*] keeps its brackets
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def clock_of(options, edges):
    words = options.split()
    if "-clock" in words:
        return words[words.index("-clock") + 1]
    for word in words:
        if word.startswith("{*}$"):
            return edges.get(word[4:])
    return None


def read_budgets(path, errors):
    budgets = []
    if not path.is_file():
        errors.append(f"constraints {path} are missing")
        return budgets
    edges = {}
    for number, code in statements(path):
        edge = EDGE.fullmatch(code)
        if edge:
            edges[edge["name"]] = edge["clock"]
            continue
        if code.startswith("#") or "set_input_delay" not in code:
            continue
        code = code.split(";#")[0].strip()
        words = code.split()
        if "-min" not in words and "-max" in words and code.startswith("set_input_delay "):
            continue
        match = MIN_DELAY.fullmatch(code)
        if not match:
            errors.append(f"{path.name} line {number}: cannot read a -min input delay from: {code}")
            continue
        patterns = (match["single"] if match["list"] is None else match["list"]).split()
        if not patterns:
            errors.append(f"{path.name} line {number}: no port in: {code}")
            continue
        clock = clock_of(match["options"], edges)
        if clock is None:
            errors.append(f"{path.name} line {number}: cannot tell the clock of: {code}")
            continue
        added = "-add_delay" in match["options"].split() or match["add"] is not None
        budgets.append((number, float(match["value"]), clock, added, patterns, [glob(pattern) for pattern in patterns]))
    if not budgets and not errors:
        errors.append(f"{path.name}: no set_input_delay -min line")
    return budgets


def budget_of(port, budgets):
    # a later set_input_delay replaces an earlier one on the same port, and one with -add_delay can only lower it
    found = None
    for number, value, clock, added, _, expressions in budgets:
        if clock != "clk_core" or not any(expression.fullmatch(port) for expression in expressions):
            continue
        if added and found is not None and found[1] <= value:
            continue
        found = number, value
    return found


def read_planner_inputs(path, errors):
    inputs = set()
    if not path.is_file():
        errors.append(f"planner RTL {path} is missing")
        return inputs
    text = path.read_text()
    header = re.search(r"^module\s+rte_planner\s*\((.*?)^\s*\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        errors.append(f"{path.name}: no port list of rte_planner")
        return inputs
    for line in header[1].splitlines():
        match = RTL_INPUT.fullmatch(line)
        if not match or not PLANNER_INPUT.fullmatch(match["name"]):
            continue
        if match["msb"] is None:
            inputs.add(match["name"])
            continue
        low, high = sorted((int(match["msb"]), int(match["lsb"])))
        inputs.update(f"{match['name']}[{bit}]" for bit in range(low, high + 1))
    if not inputs:
        errors.append(f"{path.name}: no clk_core lane or flip controller input of rte_planner")
    return inputs


def read_table(path, errors):
    rows = {}
    if not path.is_file():
        errors.append(f"{path} is missing; run scripts/port_arrivals.sh first")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not INSTANCE.fullmatch(fields[0]) or not fields[1]:
                raise ValueError
            arrival = float(fields[2])
            if not math.isfinite(arrival):
                raise ValueError
        except ValueError:
            errors.append(f"{path} line {number}: cannot read: {line!r}")
            continue
        key = fields[0], fields[1]
        if key in rows:
            errors.append(f"{path} line {number}: {key[0]}/{key[1]} is listed twice")
            continue
        rows[key] = arrival
    if not rows:
        errors.append(f"{path} has no arrival")
    return rows


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(
        description="earliest partition input arrivals against the partitions' clk_core -min input delays")
    parser.add_argument("flat", nargs="?", default="build/flat/rte", help="flat timing folder of the top")
    parser.add_argument("--sdc", help="default constraints/rte_slice/func.sdc")
    parser.add_argument("--planner-sdc", help="default constraints/rte_planner/func.sdc")
    args = parser.parse_args()

    errors = []
    sdc = Path(args.sdc) if args.sdc else ROOT / "constraints" / "rte_slice" / "func.sdc"
    budgets = read_budgets(sdc, errors)
    print(f"budgets from {shown(sdc)}")
    for number, value, clock, _, patterns, _ in budgets:
        if clock == "clk_core":
            print(f"  line {number:>3}  -min {value:g} ps  {' '.join(patterns)}")

    planner_sdc = Path(args.planner_sdc) if args.planner_sdc else ROOT / "constraints" / "rte_planner" / "func.sdc"
    planner_budgets = read_budgets(planner_sdc, errors)
    print(f"planner budgets from {shown(planner_sdc)}, clk_core")
    for number, value, clock, _, patterns, _ in planner_budgets:
        if clock == "clk_core":
            print(f"  line {number:>3}  -min {value:g} ps  {' '.join(patterns)}")
    planner_inputs = read_planner_inputs(ROOT / "rtl" / "rte_planner.sv", errors)

    flat = Path(args.flat)
    tables = {corner: read_table(flat / f"{corner}_func" / "port_arrivals.tsv", errors) for corner in CORNERS}
    ports = {corner: set(rows) for corner, rows in tables.items()}
    if all(ports.values()) and ports["fast"] != ports["slow"]:
        for instance, port in sorted(ports["fast"] ^ ports["slow"]):
            errors.append(f"{instance}/{port} is in one corner's table only")
    for corner in CORNERS:
        if not ports[corner] or not planner_inputs:
            continue
        table = flat / f"{corner}_func" / "port_arrivals.tsv"
        listed = {port for instance, port in ports[corner] if instance == PLANNER}
        for port in sorted(planner_inputs - listed):
            errors.append(f"{table}: {PLANNER}/{port} is missing")
        for port in sorted(listed - planner_inputs):
            errors.append(f"{table}: {PLANNER}/{port} is not a clk_core input of the planner")

    misses = []
    unbudgeted = set()
    planner_unbudgeted = set()
    for corner in CORNERS:
        if not tables[corner]:
            continue
        worst = {}
        for (instance, port), arrival in tables[corner].items():
            planner = instance == PLANNER
            found = budget_of(port, planner_budgets if planner else budgets)
            if found is None:
                (planner_unbudgeted if planner else unbudgeted).add(port)
                continue
            margin = arrival - found[1]
            entry = margin, arrival, found[1], f"{instance}/{port}"
            group = planner, port.split("[")[0]
            if group not in worst or entry < worst[group]:
                worst[group] = entry
            if margin < 0:
                misses.append((corner,) + entry)
        print(f"{corner} corner, {flat / f'{corner}_func' / 'port_arrivals.tsv'}: {len(tables[corner])} inputs")
        print(f"  {'port group':<16} {'arrival':>9} {'budget':>7} {'margin':>8}  worst input")
        for group in sorted(worst):
            margin, arrival, budget, name = worst[group]
            print(f"  {group[1]:<16} {arrival:>9.2f} {budget:>7g} {margin:>8.2f}  {name}{'  MISS' if margin < 0 else ''}")
    for port in sorted(unbudgeted):
        errors.append(f"input {port} has no -min budget in {sdc.name}")
    for port in sorted(planner_unbudgeted):
        errors.append(f"planner input {port} has no clk_core -min budget in {shown(planner_sdc)}")

    if misses:
        print(f"arrivals under budget (ps): {len(misses)}")
        for corner, margin, arrival, budget, name in sorted(misses):
            print(f"  {corner:<4} {name:<20} {arrival:>9.2f} budget {budget:g} margin {margin:.2f}")
    for error in errors:
        print(f"port_budgets: {error}")
    if misses or errors:
        counts = ", ".join(f"{sum(1 for miss in misses if miss[0] == corner)} at {corner}" for corner in CORNERS)
        print(f"PORT BUDGETS FAIL (under budget: {counts}; faults in the inputs: {len(errors)})")
        return 1
    print("PORT BUDGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
