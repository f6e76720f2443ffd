"""Writes a copy of an RTL file in which one register keeps its value through the reset."""

import re
import sys
from pathlib import Path

source, register, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
kept = []
removed = 0
depth = 0
for line in source.read_text().splitlines(keepends=True):
    if depth == 0 and re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)\s*begin\b", line):
        depth = 1
        kept.append(line)
        continue
    if depth > 0:
        if re.match(r"\s*" + re.escape(register) + r"\s*<=", line):
            removed += 1
            continue
        for word in re.findall(r"\b(begin|end)\b", line):
            depth += 1 if word == "begin" else -1
            if depth == 0:
                break
    kept.append(line)

if removed != 1:
    sys.exit(f"expected one reset assignment of {register} in {source}, found {removed}")
target.write_text("".join(kept))
