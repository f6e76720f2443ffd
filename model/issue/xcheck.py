#!/usr/bin/env python3
"""Random cross-check of probe.step against the RTL: rte_slice_issue and rte_slice_merge
under iverilog, driven by the same random inputs (gaps, any mask, same-row commands).
Usage: xcheck.py SEED CYCLES [VARIANT]. Exits with status 1 on any mismatch."""
import os
import random
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)
import probe as P  # noqa: E402

seed, n = int(sys.argv[1]), int(sys.argv[2])
VAR = sys.argv[3] if len(sys.argv) > 3 else "a"
rng = random.Random(seed)
vec = []
while len(vec) < n:
    kind = rng.random()
    if kind < 0.25:
        vec += [None] * rng.randint(1, 6)
    else:
        m = rng.randint(1, 15)
        ln = rng.randint(1, 30)
        for _ in range(ln):
            same = rng.random() < 0.15
            mm = m if rng.random() < 0.8 else rng.randint(1, 15)
            vec.append((mm, same))
        if rng.random() < 0.3:
            vec += [None] * rng.randint(1, 4)
vec = vec[:n]
work = tempfile.mkdtemp(prefix="issue_xcheck_")
with open(os.path.join(work, "vec.hex"), "w") as f:
    for v in vec:
        if v is None:
            f.write("%02x\n" % rng.randint(0, 31))  # head not available, junk mask/row
        else:
            f.write("%02x\n" % (0x20 | (0x10 if v[1] else 0) | v[0]))
ib0 = rng.randint(0, 3)
subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "tb.vvp"), os.path.join(root, "rtl", "rte_pkg.sv"), os.path.join(here, "tb_issue.sv"),
                os.path.join(root, "rtl", "rte_slice_issue.sv"), os.path.join(root, "rtl", "rte_slice_merge.sv")],
               check=True)
subprocess.run(["vvp", "-n", "tb.vvp", "+N=%d" % n, "+IB=%d" % ib0], check=True, cwd=work,
               stdout=subprocess.DEVNULL)
rtl = [[int(t) if t.isdigit() else -9 for t in line.split()] for line in open(os.path.join(work, "rtl_out.txt"))]
s = (0, 0, 0, 0, 0, ib0, 0, 0, 0, 0, -1, -1, -1, -1)
gos = []
bad = 0
for i, v in enumerate(vec):
    cv, cb, sr, iv, ir, ib, rv0, rb0, rv1, rb1, p1, p2, p3, p4 = s
    nxt, (go, bank, sw, take) = P.step(s, v, VAR)
    _, r_take, r_iv, r_ib, r_ir, r_mv, r_mb, r_go = rtl[i]
    exp = [int(take), iv, ib, ir if iv else None, int(p4 >= 0), p4 if p4 >= 0 else None, int(go)]
    got = [r_take, r_iv, r_ib, r_ir if r_iv else None, r_mv, r_mb if r_mv else None, r_go]
    # merge register = choice made five cycles earlier
    # RTL only: merge register = issue register four cycles earlier = choice five cycles earlier
    if i >= 4:
        o = rtl[i - 4]
        assert r_mv == o[2] and (not r_mv or r_mb == o[3]), ("merge timing", i)
    if i >= 5:
        assert r_mv == rtl[i - 5][7], ("merge vs go", i)
    gos.append((bool(go), bank))
    if exp != got:
        bad += 1
        if bad < 5:
            print("MISMATCH cycle", i, "input", P.fmt_inp(v), "model", exp, "rtl", got)
    s = nxt
print("seed %d cycles %d ops %d mismatches %d" % (seed, n, sum(g for g, _ in gos), bad))
sys.exit(1 if bad else 0)
