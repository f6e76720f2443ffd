#!/usr/bin/env python3
# python3 scripts/port_budgets.py [FLAT_FOLDER], from the project's root, after scripts/port_arrivals.sh fast and slow

import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("fast", "slow")

# set_input_delay OPTIONS -min VALUE [get_ports PATTERNS], with OPTIONS from {*}$variable and -clock NAME only
MIN_DELAY = re.compile(r"set_input_delay(?:\s+(?:\{\*\}\$\w+|-clock\s+\w+))*\s+-min\s+(?P<value>-?\d+(?:\.\d+)?)"
                       r"\s+\[get_ports\s+(?:\{(?P<list>[^{}]*)\}|(?P<single>[^\s{}\[\]]+))\]")
SLICE = re.compile(r"u_slice\d+")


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


def read_budgets(path, errors):
    budgets = []
    if not path.is_file():
        errors.append(f"constraints {path} are missing")
        return budgets
    for number, code in statements(path):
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
        budgets.append((number, float(match["value"]), patterns, [glob(pattern) for pattern in patterns]))
    if not budgets and not errors:
        errors.append(f"{path.name}: no set_input_delay -min line")
    return budgets


def budget_of(port, budgets):
    # a later set_input_delay replaces an earlier one on the same port
    found = None
    for number, value, _, expressions in budgets:
        if any(expression.fullmatch(port) for expression in expressions):
            found = number, value
    return found


def read_table(path, errors):
    rows = {}
    if not path.is_file():
        errors.append(f"{path} is missing; run scripts/port_arrivals.sh first")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not SLICE.fullmatch(fields[0]) or not fields[1]:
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


def main():
    parser = argparse.ArgumentParser(description="earliest slice input arrivals against the slice's -min input delays")
    parser.add_argument("flat", nargs="?", default="build/flat/rte", help="flat timing folder of the top")
    parser.add_argument("--sdc", help="default constraints/rte_slice/func.sdc")
    args = parser.parse_args()

    errors = []
    sdc = Path(args.sdc) if args.sdc else ROOT / "constraints" / "rte_slice" / "func.sdc"
    budgets = read_budgets(sdc, errors)
    print(f"budgets from {sdc.relative_to(ROOT) if sdc.is_relative_to(ROOT) else sdc}")
    for number, value, patterns, _ in budgets:
        print(f"  line {number:>3}  -min {value:g} ps  {' '.join(patterns)}")

    flat = Path(args.flat)
    tables = {corner: read_table(flat / f"{corner}_func" / "port_arrivals.tsv", errors) for corner in CORNERS}
    ports = {corner: set(rows) for corner, rows in tables.items()}
    if all(ports.values()) and ports["fast"] != ports["slow"]:
        for instance, port in sorted(ports["fast"] ^ ports["slow"]):
            errors.append(f"{instance}/{port} is in one corner's table only")

    misses = []
    unbudgeted = set()
    for corner in CORNERS:
        if not tables[corner]:
            continue
        worst = {}
        for (instance, port), arrival in tables[corner].items():
            found = budget_of(port, budgets)
            if found is None:
                unbudgeted.add(port)
                continue
            margin = arrival - found[1]
            entry = margin, arrival, found[1], f"{instance}/{port}"
            group = port.split("[")[0]
            if group not in worst or entry < worst[group]:
                worst[group] = entry
            if margin < 0:
                misses.append((corner,) + entry)
        print(f"{corner} corner, {flat / f'{corner}_func' / 'port_arrivals.tsv'}: {len(tables[corner])} inputs")
        print(f"  {'port group':<16} {'arrival':>9} {'budget':>7} {'margin':>8}  worst input")
        for group in sorted(worst):
            margin, arrival, budget, name = worst[group]
            print(f"  {group:<16} {arrival:>9.2f} {budget:>7g} {margin:>8.2f}  {name}{'  MISS' if margin < 0 else ''}")
    for port in sorted(unbudgeted):
        errors.append(f"input {port} has no -min budget in {sdc.name}")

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
