#!/usr/bin/env python3
"""Random cross-check of probe.step against rte_slice_issue and rte_slice_merge under
Icarus Verilog, with gaps, any mask and same-row commands.
Usage: xcheck.py SEED CYCLES [VARIANT] [--rtl DIR]. Exits with status 1 on any mismatch."""
import argparse
import os
import random
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, here)
import probe as P  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("seed", type=int)
parser.add_argument("cycles", type=int)
parser.add_argument("variant", nargs="?", default="e", choices="abcdef")
parser.add_argument("--rtl", default=os.path.join(root, "rtl"),
                    help="directory of rte_pkg.sv, rte_slice_issue.sv and rte_slice_merge.sv")
args = parser.parse_args()
seed, n, variant = args.seed, args.cycles, args.variant
rng = random.Random(seed)

# inputs. each burst draws its own share of same-row commands, up to long runs on one block
vec = []
while len(vec) < n:
    kind = rng.random()
    if kind < 0.25:
        vec += [None] * rng.randint(1, 6)
    else:
        m = rng.randint(1, 15)
        ln = rng.randint(1, 30)
        same_share = rng.choice((0.0, 0.15, 0.5, 0.9))
        for _ in range(ln):
            same = rng.random() < same_share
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

# rtl run
subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "tb.vvp"),
                os.path.join(args.rtl, "rte_pkg.sv"), os.path.join(here, "tb_issue.sv"),
                os.path.join(args.rtl, "rte_slice_issue.sv"),
                os.path.join(args.rtl, "rte_slice_merge.sv")],
               check=True)
run = subprocess.run(["vvp", "-n", "tb.vvp", "+N=%d" % n, "+IB=%d" % ib0], check=True, cwd=work,
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
failed = [line for line in run.stdout.splitlines() if line.startswith("ERROR:")]
for line in failed[:4]:
    print("RTL", line)
rtl = [[int(t) if t.isdigit() else -9 for t in line.split()]
       for line in open(os.path.join(work, "rtl_out.txt"))]

# compare cycle by cycle
FIELD = {name: index for index, name in enumerate(P.FIELDS)}
s = P.reset_state(ib0)
rows_tracked = variant in ("e", "f")
encode = -1
deferred = -1
ops = 0
defers = 0
drops = 0
quiet = 0
from_fifth = 0
unsourced = 0
bad = 0

# ops in the issue register by cycle, as (bank, row, reads); row is the command's row
issued = [None] * 8
command_row = 0
issued_row = 0
previous_row = 0

for i, v in enumerate(vec):
    iv, ir, ib, p4 = (s[FIELD[name]] for name in ("iv", "ir", "ib", "p4"))
    q4 = s[FIELD["q4"]]
    nxt, (go, bank, same_word, take) = P.step(s, v, variant)

    # macro writes follow from the op in encode, which was in the merge register a cycle ago
    defer = encode >= 0 and iv and ir and ib == encode
    encode_write = encode if encode >= 0 and not defer else None
    history_write = deferred if deferred >= 0 and deferred != encode else None

    # source select at capture, against the ops one to five issues back
    capture, before = issued[-2], issued[-7:-2][::-1]
    if capture is not None:
        matches = [int(op is not None and op[:2] == capture[:2]) for op in before]
        source = [capture[1], capture[2]] + matches
    else:
        source = None
    fifth = issued[-7]

    (_, r_take, r_iv, r_ib, r_ir, r_mv, r_mb, r_go, r_mq, r_ew, r_eb, r_hw, r_hb,
     r_fv, r_fb, r_cv, r_cr, r_loop, r_merge, r_encode, r_history, r_fifth, r_crow) = rtl[i]
    merge_row = q4 if p4 >= 0 and rows_tracked else None
    expect = [int(take), iv, ib, ir if iv else None, int(p4 >= 0), p4 if p4 >= 0 else None,
              int(go), merge_row, encode_write, history_write,
              fifth[0] if fifth is not None else None, source]
    got = [r_take, r_iv, r_ib, r_ir if r_iv else None, r_mv, r_mb if r_mv else None, r_go,
           r_mq if r_mv and rows_tracked else None,
           r_eb if r_ew else None, r_hb if r_hw else None, r_fb if r_fv else None,
           [r_crow, r_cr, r_loop, r_merge, r_encode, r_history, r_fifth] if r_cv else None]

    # the merge register holds the choice made five cycles earlier
    if i >= 4:
        o = rtl[i - 4]
        assert r_mv == o[2] and (not r_mv or r_mb == o[3]), ("merge timing", i)
    if i >= 5:
        assert r_mv == rtl[i - 5][7], ("merge vs go", i)

    # an op without a read takes its word from an op still in the pipeline
    if r_cv and not r_cr:
        quiet += 1
        from_fifth += int(r_fifth and not (r_loop or r_merge or r_encode or r_history))
        unsourced += int(not (r_loop or r_merge or r_encode or r_history or r_fifth))

    ops += int(go)
    defers += int(defer)
    drops += int(deferred >= 0 and deferred == encode)
    if expect != got:
        bad += 1
        if bad < 5:
            print("MISMATCH cycle", i, "input", P.fmt_inp(v), "model", expect, "rtl", got)
    deferred = encode if defer else -1
    encode = p4

    issued = issued[1:] + [(ib, issued_row, ir) if iv else None]
    issued_row = command_row
    if take:
        previous_row = previous_row if v[1] else (previous_row + 1) % 256
        command_row = previous_row
    s = nxt

print("seed %d cycles %d variant %s ops %d without a read %d from the fifth position %d "
      "deferred writes %d dropped %d mismatches %d unsourced %d rtl assertion failures %d"
      % (seed, n, variant, ops, quiet, from_fifth, defers, drops, bad, unsourced, len(failed)))
sys.exit(1 if bad or unsourced or failed else 0)
