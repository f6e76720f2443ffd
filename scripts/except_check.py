#!/usr/bin/env python3
# python3 scripts/except_check.py CONFIG TOUCHED: every net that CONFIG's [frozen] except names one by one
# must be one that the ECO run joined or cut, as its eco_touched.txt lists them

import sys
import tomllib
from pathlib import Path

# the change's own cells and nets, and the spare cells that it wires
PATTERNS = ("spare_*", "eco_*")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: except_check.py CONFIG TOUCHED")
    config, touched = Path(sys.argv[1]), Path(sys.argv[2])
    faults = []
    for path in (config, touched):
        if not path.is_file():
            sys.exit(f"EXCEPT CHECK FAIL: {path} is missing")
    try:
        frozen = tomllib.loads(config.read_text())["frozen"]
        names = frozen["except"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        sys.exit(f"EXCEPT CHECK FAIL: {config} has no readable [frozen] except ({error})")
    listed = {line.strip() for line in touched.read_text().splitlines() if line.strip()}
    if not listed:
        sys.exit(f"EXCEPT CHECK FAIL: {touched} lists no net")

    single = 0
    for name in names:
        if "*" in name or "?" in name:
            if name not in PATTERNS:
                faults.append(f"{name}: only {', '.join(PATTERNS)} may be patterns")
            continue
        single += 1
        if name not in listed:
            faults.append(f"{name} is not among the nets that the run joined or cut ({touched})")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        sys.exit(f"EXCEPT CHECK FAIL: {len(faults)} of {len(names)} entries of {config}")
    print(f"EXCEPT CHECK PASS: {single} nets of {config} are all in {touched}")


if __name__ == "__main__":
    main()
