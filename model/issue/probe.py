#!/usr/bin/env python3
"""Exhaustive rate probe of the bank choice of the slice's issue stage (rte_slice_issue).

Cycle-accurate model of the issue stage (command register, bank choice,
issue register, read history) plus the valid, bank, read and row match of
the merge pipeline (read, capture, correct, merge registers of
rte_slice_merge.sv). The write deferral changes no choice and is left out.
sweep_done is taken as 1.

Variants (--variant):
  e  the RTL: a read is held by the read of its bank in the previous cycle, and
     by the op in the merge register on its bank when that op read nothing or
     is on the command's row (its write cannot be deferred)
  a  the rule of commit ec72c71: the op in the merge register holds its bank
     whatever it read, and after a cycle that issued nothing a read of the bank
     read three cycles earlier is held (!issue_valid && read_valid_history[1] && ...)
  b  variant a with the three-cycle hold in every cycle (commit 2a0b0ea)
  c  variant a without the three-cycle hold (before commit 2a0b0ea)
  d  variant a, and a bank that the write of the operation issued four cycles
     earlier holds in the next cycle is taken first (a candidate, not in the RTL)

Mask sets (--masks):
  records  the bank masks that the planner's span table gives: one bank (1 2 4 8),
           an aligned pair (3 C) and all four (F)
  all      every mask 1 to F

The bound for a stream of commands of k banks each is min(1, k/2) operations per
cycle: one word per cycle across banks and one per two cycles within a bank. The
probe builds the states reachable from reset under every input, then looks for a
cycle of states, with the head always available and no same-word operation, whose
issue rate is below the bound: for each mask alone, for every mix of masks of two
or more banks, for every mix of one-bank masks, for one-bank commands that go round
three or four banks in turn and for masks 3 and C in turn (bound 1 for both), and
(--pairs) for every stream that alternates two masks. It exits with status 1 when
it finds one.

Input each cycle: None (no head available), or (mask, same_row) with mask in
1..15 and same_row True when the head command's copy/row equals the previous
command's copy/row. Mask and same_row only matter in a cycle with take. A row
that is not the previous command's differs from every row in the pipeline.
"""

import argparse
import itertools
import sys
from collections import deque

BANKS = 4


def popcount(x):
    return bin(x).count("1")


# State tuple (canonical: fields that cannot affect any later output are 0):
#   cv   command_valid
#   cb   command_banks (remaining banks of the command), 0 if !cv
#   sr   command copy/row == issue copy/row, 0 unless cv && iv
#   iv   issue_valid
#   ir   issue_reads, 0 if !iv
#   ib   issue_bank (not reset, held over idle cycles, always relevant)
#   rv0, rb0   read_valid_history[0], read_bank_history[0] (rb0=0 if !rv0)
#   rv1, rb1   read_valid_history[1], read_bank_history[1] (rb1=0 if !rv1)
#   p1..p4     merge pipeline valid/bank: read, capture, correct, merge
#              register; encoded -1 for not valid, else the bank
#   r1..r4     the op in that register read its word (variant e only)
#   q1..q4     its row equals command_row (variant e only)
FIELDS = "cv cb sr iv ir ib rv0 rb0 rv1 rb1 p1 p2 p3 p4 r1 r2 r3 r4 q1 q2 q3 q4".split()


def reset_state(ib):
    return (0, 0, 0, 0, 0, ib, 0, 0, 0, 0, -1, -1, -1, -1, 0, 0, 0, 0, 0, 0, 0, 0)


def initial_states():
    # reset clears every valid; issue_bank and the histories' banks are not
    # reset, so issue_bank can be any value.
    return [reset_state(ib) for ib in range(BANKS)]


def step(state, inp, variant):
    """One clock. Returns (next_state, info). info = (go, bank, same_word, take)."""
    cv, cb, sr, iv, ir, ib, rv0, rb0, rv1, rb1, p1, p2, p3, p4, r1, r2, r3, r4, q1, q2, q3, q4 = state
    ha = inp is not None

    same_row = iv and sr
    swo = ((1 << ib) & cb) if same_row else 0

    if variant in ("a", "d"):
        hold3 = not iv
    elif variant == "b":
        hold3 = True
    elif variant in ("c", "e"):
        hold3 = False
    else:
        raise ValueError(variant)

    # the merge register's write can be deferred unless it read nothing or is on this row
    write_fixed = p4 >= 0
    if variant == "e":
        write_fixed = write_fixed and (not r4 or q4)

    bank_free = 0
    for i in range(BANKS):
        free = (not (iv and ir and ib == i)) \
            and (not (hold3 and rv1 and rb1 == i)) \
            and (not (write_fixed and p4 == i))
        if free:
            bank_free |= 1 << i

    cand = swo if swo else (cb & bank_free)
    if variant == "d" and not swo and p3 >= 0 and (cand >> p3 & 1):
        cand = 1 << p3
    start = (ib + 1) % BANKS
    onehot = 0
    bank = 0
    for j in range(BANKS):
        b = (start + j) % BANKS
        if cand >> b & 1:
            onehot = 1 << b
            bank = b
            break
    same_word = swo != 0
    last = (cb & ~onehot & 0xF) == 0
    go = bool(cv and cand != 0)

    command_done = (not cv) or (go and last)
    take = command_done and ha

    # next state
    n_cv = (1 if ha else 0) if command_done else cv
    if take:
        n_cb = inp[0]
        n_sr = 1 if inp[1] else 0
    elif go:
        n_cb = cb & ~onehot
        n_sr = 1
    else:
        n_cb = cb
        n_sr = 1
    n_iv = 1 if go else 0
    n_ir = (0 if same_word else 1) if go else 0
    n_ib = bank if go else ib
    n_rv0 = 1 if (iv and ir) else 0
    n_rb0 = ib if n_rv0 else 0
    n_rv1 = rv0
    n_rb1 = rb0
    n_p1 = ib if iv else -1
    n_p2, n_p3, n_p4 = p1, p2, p3

    # reads and rows of the merge pipeline; a take of another row clears every row match
    if variant == "e":
        n_rv0 = n_rb0 = n_rv1 = n_rb1 = 0
        issue_on_row = (sr if cv else 1) if iv else 0
        n_r1, n_r2, n_r3, n_r4 = ir if iv else 0, r1, r2, r3
        if take and not inp[1]:
            n_q1 = n_q2 = n_q3 = n_q4 = 0
        else:
            n_q1, n_q2, n_q3, n_q4 = issue_on_row, q1, q2, q3
    else:
        n_r1 = n_r2 = n_r3 = n_r4 = n_q1 = n_q2 = n_q3 = n_q4 = 0

    if not n_cv:
        n_cb = 0
    if not (n_cv and n_iv):
        n_sr = 0
    nxt = (n_cv, n_cb, n_sr, n_iv, n_ir, n_ib, n_rv0, n_rb0, n_rv1, n_rb1,
           n_p1, n_p2, n_p3, n_p4, n_r1, n_r2, n_r3, n_r4, n_q1, n_q2, n_q3, n_q4)
    return nxt, (go, bank, same_word, take)


MASKS = list(range(1, 16))
ALL_INPUTS = []


def set_masks(masks):
    global MASKS, ALL_INPUTS
    MASKS = masks
    ALL_INPUTS = [None] + [(m, s) for m in masks for s in (False, True)]


set_masks(MASKS)


def fmt_inp(inp):
    if inp is None:
        return "-"
    return "%X%s" % (inp[0], "s" if inp[1] else "d")


def fmt_issue(info):
    go, bank, same_word, _ = info
    if not go:
        return "."
    return ("%d*" if same_word else "%d") % bank


def explore(variant):
    """BFS of the reachable state graph from reset under all inputs."""
    parent = {}
    q = deque()
    for s in initial_states():
        if s not in parent:
            parent[s] = None
            q.append(s)
    edges = 0
    while q:
        s = q.popleft()
        for inp in ALL_INPUTS:
            n, _ = step(s, inp, variant)
            edges += 1
            if n not in parent:
                parent[n] = (s, inp)
                q.append(n)
    return parent, edges


def path_to(parent, s):
    inputs = []
    states = [s]
    while parent[s] is not None:
        p, inp = parent[s]
        inputs.append(inp)
        s = p
        states.append(s)
    inputs.reverse()
    states.reverse()
    return states[0], inputs


def replay(s0, inputs, variant):
    s = s0
    infos = []
    for inp in inputs:
        s, info = step(s, inp, variant)
        infos.append(info)
    return s, infos


def uniform_cycles(reach, variant, mask):
    """Cycles of the functional graph under input (mask, different row)."""
    inp = (mask, False)
    succ = {}
    for s in reach:
        succ[s] = step(s, inp, variant)
    color = {}
    cycles = []
    for s0 in reach:
        if s0 in color:
            continue
        path = []
        s = s0
        while s not in color:
            color[s] = s0
            path.append(s)
            s = succ[s][0]
        if color[s] == s0:
            # new cycle starting at s
            cyc = path[path.index(s):]
            cycles.append(cyc)
    out = []
    for cyc in cycles:
        gos = sum(1 for s in cyc if succ[s][1][0])
        pattern = [fmt_issue(succ[s][1]) for s in cyc]
        out.append((cyc, gos, len(cyc), pattern))
    return out


def min_mean_cycle(states, succ_fn):
    """Howard policy iteration for the minimum mean cycle.

    succ_fn(s) -> list of (weight, next_state, label). Every state in `states`
    must have at least one successor inside `states`.
    Returns (mean, cycle as list of (state, label, weight)).
    """
    idx = {s: i for i, s in enumerate(states)}
    n = len(states)
    adj = []
    for s in states:
        lst = []
        for w, t, lab in succ_fn(s):
            lst.append((w, idx[t], lab))
        adj.append(lst)
    pol = [0] * n
    eps = 1e-9
    for _ in range(10000):
        # evaluate policy
        eta = [None] * n
        x = [0.0] * n
        color = [0] * n  # 0 unseen, 1 on stack, 2 done
        for v0 in range(n):
            if color[v0]:
                continue
            path = []
            v = v0
            while color[v] == 0:
                color[v] = 1
                path.append(v)
                v = adj[v][pol[v]][1]
            if color[v] == 1:
                # cycle from v
                k = path.index(v)
                cyc = path[k:]
                tot = sum(adj[u][pol[u]][0] for u in cyc)
                lam = tot / len(cyc)
                # bias: root at cyc[0] x=0, go backwards
                eta[cyc[0]] = lam
                x[cyc[0]] = 0.0
                for u in reversed(cyc[1:]):
                    w, t, _ = adj[u][pol[u]]
                    eta[u] = lam
                    x[u] = w - lam + x[t]
                for u in cyc:
                    color[u] = 2
                rest = path[:k]
            else:
                rest = path
            for u in reversed(rest):
                w, t, _ = adj[u][pol[u]]
                eta[u] = eta[t]
                x[u] = w - eta[t] + x[t]
                color[u] = 2
        # improve eta
        changed = False
        for v in range(n):
            best = eta[v]
            bi = None
            for i, (w, t, _) in enumerate(adj[v]):
                if eta[t] < best - eps:
                    best = eta[t]
                    bi = i
            if bi is not None:
                pol[v] = bi
                changed = True
        if changed:
            continue
        for v in range(n):
            best = x[v]
            bi = None
            for i, (w, t, _) in enumerate(adj[v]):
                if abs(eta[t] - eta[v]) < eps:
                    val = w - eta[v] + x[t]
                    if val < best - eps:
                        best = val
                        bi = i
            if bi is not None:
                pol[v] = bi
                changed = True
        if not changed:
            break
    else:
        raise RuntimeError("Howard did not converge")
    vmin = min(range(n), key=lambda v: eta[v])
    # walk policy from vmin to its cycle
    seen = {}
    v = vmin
    order = []
    while v not in seen:
        seen[v] = len(order)
        order.append(v)
        v = adj[v][pol[v]][1]
    cyc = order[seen[v]:]
    out = [(states[u], adj[u][pol[u]][2], adj[u][pol[u]][0]) for u in cyc]
    return eta[vmin], out


def explore_class(variant, inputs):
    """BFS from reset using only the given inputs. Returns parent map."""
    parent = {}
    q = deque()
    for s in initial_states():
        if s not in parent:
            parent[s] = None
            q.append(s)
    while q:
        s = q.popleft()
        for inp in inputs:
            n, _ = step(s, inp, variant)
            if n not in parent:
                parent[n] = (s, inp)
                q.append(n)
    return parent


def prefix_classes(mask):
    """Restricted prefix input classes used to say what a lock needs to be entered."""
    return [
        ("no gap, any masks, same-row allowed",
         [(m, s) for m in MASKS for s in (False, True)]),
        ("mask %X only, gaps, no same-row" % mask, [None, (mask, False)]),
        ("mask %X only, no gap, same-row allowed" % mask, [(mask, False), (mask, True)]),
    ]


def report_entry_classes(variant, cyc, mask, cache):
    for name, inputs in prefix_classes(mask):
        if name not in cache:
            cache[name] = explore_class(variant, inputs)
        par = cache[name]
        hits = [s for s in cyc if s in par]
        if not hits:
            print("    entered with %-38s: no" % name)
            continue
        best = min(hits, key=lambda s: len(path_to(par, s)[1]))
        s0, pre = path_to(par, best)
        _, infos = replay(s0, pre, variant)
        print("    entered with %-38s: yes, prefix %s (issues %s)"
              % (name, " ".join(fmt_inp(i) for i in pre), " ".join(fmt_issue(i) for i in infos)))


def report_cycle(parent, variant, cyc_states, cyc_inputs, label):
    """Print shortest trace from reset into the cycle and the cycle itself."""
    # rotate the cycle to start at the state closest to reset
    dist = {}
    for s in cyc_states:
        _, inputs = path_to(parent, s)
        dist[s] = len(inputs)
    k = min(range(len(cyc_states)), key=lambda i: dist[cyc_states[i]])
    cyc_states = cyc_states[k:] + cyc_states[:k]
    cyc_inputs = cyc_inputs[k:] + cyc_inputs[:k]
    s0, prefix = path_to(parent, cyc_states[0])
    end, pinfos = replay(s0, prefix, variant)
    assert end == cyc_states[0]
    s = end
    cinfos = []
    for inp in cyc_inputs:
        s, info = step(s, inp, variant)
        cinfos.append(info)
    assert s == cyc_states[0], "cycle does not close"
    gos = sum(1 for i in cinfos if i[0])
    print("  %s: rate %d/%d, reset issue_bank=%d" % (label, gos, len(cinfos), s0[5]))
    print("    prefix inputs (%2d): %s" % (len(prefix), " ".join(fmt_inp(i) for i in prefix)))
    print("    prefix issues      : %s" % " ".join(fmt_issue(i) for i in pinfos))
    print("    cycle inputs  (%2d): %s" % (len(cyc_inputs), " ".join(fmt_inp(i) for i in cyc_inputs)))
    print("    cycle issues       : %s" % " ".join(fmt_issue(i) for i in cinfos))
    print("    cycle entry state  : %s" % fmt_state(cyc_states[0]))


def fmt_state(s):
    return " ".join("%s=%s" % (f, v) for f, v in zip(FIELDS, s))


def mixed_check(parent, variant, masks, threshold_num, threshold_den, label):
    """Minimum issue rate over reachable cycles using inputs (m, different row), m in masks."""
    reach = list(parent.keys())
    inputs = [(m, False) for m in masks]

    def succ_fn(s):
        out = []
        seen = {}
        for inp in inputs:
            n, info = step(s, inp, variant)
            key = (n, info[0])
            if key in seen:
                continue
            seen[key] = 1
            out.append((1.0 if info[0] else 0.0, n, inp))
        return out

    mean, cyc = min_mean_cycle(reach, succ_fn)
    below = mean * threshold_den < threshold_num - 1e-9
    print("  %s: min reachable cycle rate %.4f, threshold %d/%d -> %s"
          % (label, mean, threshold_num, threshold_den, "LOCK" if below else "ok"))
    if below:
        report_cycle(parent, variant, [c[0] for c in cyc], [c[1] for c in cyc],
                     "worst cycle")
    return below


def periodic_cycles(reach, variant, seq):
    """Cycles of the deterministic product graph (state, position in seq) where the
    head is always available, rows always differ, and the head mask is seq[pos];
    pos advances on take. Returns list of (gos, length, cycle as [(state,pos)])."""
    L = len(seq)
    succ = {}

    def nxt(node):
        r = succ.get(node)
        if r is None:
            s, pos = node
            n, info = step(s, (seq[pos], False), variant)
            r = ((n, (pos + 1) % L if info[3] else pos), info)
            succ[node] = r
        return r

    color = {}
    out = []
    for s in reach:
        for pos in range(L):
            v0 = (s, pos)
            if v0 in color:
                continue
            path = []
            v = v0
            while v not in color:
                color[v] = v0
                path.append(v)
                v = nxt(v)[0]
            if color[v] == v0:
                cyc = path[path.index(v):]
                gos = sum(1 for u in cyc if succ[u][1][0])
                out.append((gos, len(cyc), cyc))
    return out


def periodic_check(parent, variant, seqs, num, den, label):
    """Worst rate for every periodic stream in seqs; prints each stream below num/den."""
    reach = list(parent.keys())
    print("  %s, need >= %d/%d:" % (label, num, den))
    nlock = 0
    for seq in seqs:
        cycles = periodic_cycles(reach, variant, seq)
        worst = min(cycles, key=lambda c: c[0] / c[1])
        if worst[0] * den >= num * worst[1]:
            continue
        nlock += 1
        cyc = worst[2]
        # entry: cycle node nearest to reset, with its pos
        k = min(range(len(cyc)), key=lambda j: len(path_to(parent, cyc[j][0])[1]))
        cyc = cyc[k:] + cyc[:k]
        s0, pre = path_to(parent, cyc[0][0])
        pos = cyc[0][1]
        s = cyc[0][0]
        ins, iss = [], []
        for _ in range(len(cyc)):
            inp = (seq[pos], False)
            s, info = step(s, inp, variant)
            ins.append(fmt_inp(inp))
            iss.append(fmt_issue(info))
            if info[3]:
                pos = (pos + 1) % len(seq)
        rates = sorted(set("%d/%d" % (c[0], c[1]) for c in cycles))
        print("    %s: worst %d/%d (cycle rates %s)"
              % ("/".join("%X" % m for m in seq), worst[0], worst[1], ",".join(rates)))
        print("      prefix %s" % " ".join(fmt_inp(x) for x in pre))
        print("      cycle inputs %s" % " ".join(ins))
        print("      cycle issues %s" % " ".join(iss))
    print("    %d of %d streams below the rate" % (nlock, len(seqs)))
    return nlock


def pairs_check(parent, variant, masks, num, den, label):
    """Every periodic two-command stream (m1 m2 m1 m2 ...) from masks."""
    seqs = [[m1, m2] for i, m1 in enumerate(masks) for m2 in masks[i + 1:]]
    return periodic_check(parent, variant, seqs, num, den,
                          "%s, periodic pairs (m1 m2 repeated)" % label)


def turn_streams():
    """One-bank commands round three or four distinct banks, one stream per cyclic order,
    and the aligned pairs 3 and C in turn."""
    seqs = []
    for banks in itertools.chain(itertools.permutations(range(BANKS), 3),
                                 itertools.permutations(range(BANKS), 4)):
        # a cyclic order is counted once, from its lowest bank
        if banks[0] == min(banks):
            seqs.append([1 << b for b in banks])
    seqs.append([0x3, 0xC])
    return seqs


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--variant", choices="abcde", nargs="+", default=["e"])
    ap.add_argument("--masks", choices=("records", "all"), default="records")
    ap.add_argument("--no-mixed", action="store_true")
    ap.add_argument("--all-locks", action="store_true",
                    help="print a trace for every distinct lock cycle, not one per pattern")
    ap.add_argument("--pairs", action="store_true",
                    help="also check every periodic stream of two different masks")
    args = ap.parse_args()
    set_masks([1, 2, 4, 8, 3, 12, 15] if args.masks == "records" else list(range(1, 16)))
    found = []

    for variant in args.variant:
        print("=" * 78)
        print("variant %s, masks %s" % (variant, " ".join("%X" % m for m in MASKS)))
        parent, edges = explore(variant)
        reach = list(parent.keys())
        print("  reachable states %d, edges explored %d (%d inputs per state)"
              % (len(reach), edges, len(ALL_INPUTS)))
        for mask in MASKS:
            k = popcount(mask)
            # required rate min(1, k/2) as num/den
            num, den = (k, 2) if k < 2 else (1, 1)
            cycles = uniform_cycles(reach, variant, mask)
            locks = [c for c in cycles if c[1] * den < num * c[2]]
            rates = sorted(set("%d/%d" % (c[1], c[2]) for c in cycles))
            print("mask %X (k=%d, need >= %d/%d): %d distinct cycles, rates %s, locks %d"
                  % (mask, k, num, den, len(cycles), ",".join(rates), len(locks)))
            if locks:
                found.append("%s: mask %X" % (variant, mask))
            done_patterns = set()
            class_cache = {}
            for cyc, gos, length, pattern in locks:
                # group by issue pattern up to rotation
                rots = [tuple(pattern[i:] + pattern[:i]) for i in range(len(pattern))]
                key = min(rots)
                if key in done_patterns and not args.all_locks:
                    continue
                done_patterns.add(key)
                report_cycle(parent, variant, cyc, [(mask, False)] * len(cyc),
                             "lock pattern %s" % " ".join(key))
                report_entry_classes(variant, cyc, mask, class_cache)
        m2 = [m for m in MASKS if popcount(m) >= 2]
        m1 = [m for m in MASKS if popcount(m) == 1]
        if not args.no_mixed:
            if mixed_check(parent, variant, m2, 1, 1, "mixed masks k>=2"):
                found.append("%s: mixed masks k>=2" % variant)
            if mixed_check(parent, variant, m1, 1, 2, "mixed one-bank masks"):
                found.append("%s: mixed one-bank masks" % variant)
        if periodic_check(parent, variant, turn_streams(), 1, 1, "banks in turn"):
            found.append("%s: banks in turn" % variant)
        if args.pairs:
            if pairs_check(parent, variant, m2, 1, 1, "masks k>=2"):
                found.append("%s: pairs of masks k>=2" % variant)
            if pairs_check(parent, variant, m1, 1, 2, "one-bank masks"):
                found.append("%s: pairs of one-bank masks" % variant)
        sys.stdout.flush()

    if found:
        print("PROBE FAIL: rate below the bound in " + "; ".join(found))
        return 1
    print("PROBE PASS: no reachable cycle below the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
