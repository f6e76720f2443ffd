#!/usr/bin/env python3
"""Exhaustive rate probe of the bank choice of the slice's issue stage (rte_slice_issue).

Cycle-accurate model of the issue stage (command register, bank choice,
issue register, read history) plus the valid, bank, read and row match of
the merge pipeline (read, capture, correct, merge registers of
rte_slice_merge.sv). The write deferral and the fifth history position change
no choice and are left out. sweep_done is taken as 1.

Variants (--variant):
  e  the RTL: every op holds its bank for the next cycle, a same-word op of the
     previous cycle is never held, and an op on the word of the op in the merge
     register reads nothing
  f  the rule of commit 65ffc4b: a read is held by the read of its bank in the
     previous cycle, and by the op in the merge register on its bank when that
     op read nothing or is on the command's row (its write cannot be deferred)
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
cycle: one word per cycle across banks and one per two cycles within a bank. An
op without a read counts as an op. The probe builds the states reachable from
reset under every input, then looks for the cycle of states with the lowest issue
rate, with the head always available and each command on the previous command's
row or a new one: for each mask alone, for every mix of masks of two or more
banks, for every mix of one-bank masks, for one-bank commands that go round three
or four banks in turn and for masks 3 and C in turn (bound 1 for both), and
(--pairs) for every stream that alternates two masks. --new-rows keeps every
command of the cycle on a new row, so that no same-word op occurs. The probe
exits with status 1 when a cycle is below its bound.

Input each cycle: None (no head available), or (mask, same_row) with mask in
1..15 and same_row True when the head command's copy/row equals the previous
command's copy/row. Mask and same_row only matter in a cycle with take. A row
that is not the previous command's differs from every row in the pipeline.
"""

import argparse
import itertools
import sys
import time
from collections import deque
from fractions import Fraction

import numpy as np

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
#   r1..r4     the op in that register read its word (variant f only)
#   q1..q4     its row equals command_row (variants e and f)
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
    elif variant in ("c", "e", "f"):
        hold3 = False
    else:
        raise ValueError(variant)

    # the merge register's write can be deferred unless it read nothing or is on this row
    write_fixed = p4 >= 0 and variant != "e"
    if variant == "f":
        write_fixed = write_fixed and (not r4 or q4)

    bank_free = 0
    for i in range(BANKS):
        free = (not (iv and (ir or variant == "e") and ib == i)) \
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
    merge_word = variant == "e" and p4 >= 0 and q4 and onehot == 1 << p4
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
    n_ir = (0 if same_word or merge_word else 1) if go else 0
    n_ib = bank if go else ib
    n_rv0 = 1 if (iv and ir) else 0
    n_rb0 = ib if n_rv0 else 0
    n_rv1 = rv0
    n_rb1 = rb0
    n_p1 = ib if iv else -1
    n_p2, n_p3, n_p4 = p1, p2, p3

    # reads and rows of the merge pipeline; a take of another row clears every row match
    if variant in ("e", "f"):
        n_rv0 = n_rb0 = n_rv1 = n_rb1 = 0
        issue_on_row = (sr if cv else 1) if iv else 0
        if variant == "f":
            n_r1, n_r2, n_r3, n_r4 = ir if iv else 0, r1, r2, r3
        else:
            n_r1 = n_r2 = n_r3 = n_r4 = 0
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


def fmt_state(s):
    return " ".join("%s=%s" % (f, v) for f, v in zip(FIELDS, s))


class Graph:
    """Reachable states from reset under every input, with the step of each state
    and input in arrays: succ[i, j] the next state, go and take its outputs."""

    def __init__(self, variant):
        self.variant = variant
        self.parent = {}
        index = {}
        states = []
        q = deque()
        for s in initial_states():
            if s not in index:
                index[s] = len(states)
                states.append(s)
                self.parent[s] = None
                q.append(s)
        succ, go, take = [], [], []
        while q:
            s = q.popleft()
            row_succ, row_go, row_take = [], [], []
            for inp in ALL_INPUTS:
                n, info = step(s, inp, variant)
                if n not in index:
                    index[n] = len(states)
                    states.append(n)
                    self.parent[n] = (s, inp)
                    q.append(n)
                row_succ.append(index[n])
                row_go.append(info[0])
                row_take.append(info[3])
            succ.append(row_succ)
            go.append(row_go)
            take.append(row_take)
        # BFS order equals index order, so row i belongs to states[i]
        self.states = states
        self.index = index
        self.succ = np.array(succ, dtype=np.int64)
        self.go = np.array(go, dtype=bool)
        self.take = np.array(take, dtype=bool)
        self.column = {inp: j for j, inp in enumerate(ALL_INPUTS)}

    def path_to(self, s):
        inputs = []
        while self.parent[s] is not None:
            p, inp = self.parent[s]
            inputs.append(inp)
            s = p
        inputs.reverse()
        return s, inputs


def replay(s0, inputs, variant):
    s = s0
    infos = []
    for inp in inputs:
        s, info = step(s, inp, variant)
        infos.append(info)
    return s, infos


def policy_values(target, weight):
    """Mean weight of the cycle that each node's path reaches, and its bias, for a
    functional graph given by target (next node) and weight (of the edge out)."""
    n = len(target)
    rounds = max(1, int(n).bit_length())

    # a node 2^rounds >= n steps on lies on its cycle
    ahead = target.copy()
    low = np.minimum(np.arange(n), target)
    for _ in range(rounds):
        low = np.minimum(low, low[ahead])
        ahead = ahead[ahead]
    on_cycle = np.zeros(n, dtype=bool)
    on_cycle[ahead] = True

    # each cycle is named by its lowest node
    root = np.where(on_cycle, low, -1)
    members = np.flatnonzero(on_cycle)
    total = np.bincount(root[members], weights=weight[members], minlength=n)
    length = np.bincount(root[members], minlength=n)
    node_root = root[ahead]
    mean = total[node_root] / length[node_root]

    # bias: summed weight less the mean on the way to the root, which is made absorbing
    absorb = target.copy()
    step_weight = weight - mean
    roots = np.flatnonzero(length)
    absorb[roots] = roots
    step_weight[roots] = 0.0
    bias = step_weight.copy()
    jump = absorb.copy()
    for _ in range(rounds):
        bias = bias + bias[jump]
        jump = jump[jump]
    return mean, bias


def min_mean_cycle(succ, weight):
    """Howard policy iteration for the cycle of lowest mean weight in a graph with
    every node's edges in the rows of succ and weight. Returns the mean and the
    cycle as (node, edge column) pairs."""
    n, degree = succ.shape
    rows = np.arange(n)
    policy = np.zeros(n, dtype=np.int64)
    eps = 1e-7
    for _ in range(100000):
        target = succ[rows, policy]
        mean, bias = policy_values(target, weight[rows, policy])
        edge_mean = mean[succ]
        best = edge_mean.argmin(axis=1)
        better = edge_mean[rows, best] < mean - eps
        if better.any():
            policy = np.where(better, best, policy)
            continue
        level = np.abs(edge_mean - mean[:, None]) < eps
        value = np.where(level, weight - mean[:, None] + bias[succ], np.inf)
        best = value.argmin(axis=1)
        better = value[rows, best] < bias - 1e-6
        if not better.any():
            break
        policy = np.where(better, best, policy)
    else:
        raise RuntimeError("Howard did not converge")

    node = int(mean.argmin())
    seen = {}
    order = []
    while node not in seen:
        seen[node] = len(order)
        order.append(node)
        node = int(succ[node, policy[node]])
    return float(mean.min()), [(v, int(policy[v])) for v in order[seen[node]:]]


def stream_graph(graph, seq, same_rows):
    """Product of the state graph with the position in a stream of masks, which
    advances on take. Node s * len(seq) + pos, one edge per same_row choice."""
    length = len(seq)
    n = len(graph.states)
    succ = np.empty((n * length, len(same_rows)), dtype=np.int64)
    weight = np.empty((n * length, len(same_rows)))
    for pos, mask in enumerate(seq):
        for k, same in enumerate(same_rows):
            j = graph.column[(mask, same)]
            after = np.where(graph.take[:, j], (pos + 1) % length, pos)
            succ[pos::length, k] = graph.succ[:, j] * length + after
            weight[pos::length, k] = graph.go[:, j]
    return succ, weight


def mix_graph(graph, masks, same_rows):
    inputs = [(m, same) for m in masks for same in same_rows]
    columns = [graph.column[inp] for inp in inputs]
    return graph.succ[:, columns], graph.go[:, columns].astype(float), inputs


def report_cycle(graph, states, inputs, indent="    "):
    """Shortest trace from reset into the cycle, then the cycle itself."""
    variant = graph.variant
    distance = [len(graph.path_to(s)[1]) for s in states]
    k = min(range(len(states)), key=lambda i: distance[i])
    states = states[k:] + states[:k]
    inputs = inputs[k:] + inputs[:k]
    s0, prefix = graph.path_to(states[0])
    end, prefix_infos = replay(s0, prefix, variant)
    assert end == states[0]
    end, infos = replay(end, inputs, variant)
    assert end == states[0], "cycle does not close"
    print("%sreset issue_bank=%d" % (indent, s0[5]))
    print("%sprefix inputs (%2d): %s" % (indent, len(prefix), " ".join(fmt_inp(i) for i in prefix)))
    print("%sprefix issues      : %s" % (indent, " ".join(fmt_issue(i) for i in prefix_infos)))
    print("%scycle inputs  (%2d): %s" % (indent, len(inputs), " ".join(fmt_inp(i) for i in inputs)))
    print("%scycle issues       : %s" % (indent, " ".join(fmt_issue(i) for i in infos)))
    print("%scycle entry state  : %s" % (indent, fmt_state(states[0])))


def rate_check(graph, succ, weight, bound, label, decode):
    """Lowest-rate cycle of a graph; decode(node, column) gives (state, input)."""
    mean, cycle = min_mean_cycle(succ, weight)
    gos = int(round(sum(weight[v, j] for v, j in cycle)))
    rate = Fraction(gos, len(cycle))
    below = rate < bound
    print("  %s: lowest cycle rate %d/%d, bound %s -> %s"
          % (label, gos, len(cycle), bound, "BELOW" if below else "ok"))
    assert abs(mean - float(rate)) < 1e-6
    if below:
        pairs = [decode(v, j) for v, j in cycle]
        report_cycle(graph, [p[0] for p in pairs], [p[1] for p in pairs])
    return below


def mix_check(graph, masks, bound, label, same_rows):
    succ, weight, inputs = mix_graph(graph, masks, same_rows)
    return rate_check(graph, succ, weight, bound, label,
                      lambda v, j: (graph.states[v], inputs[j]))


def stream_check(graph, seq, bound, label, same_rows):
    succ, weight = stream_graph(graph, seq, same_rows)
    length = len(seq)
    return rate_check(graph, succ, weight, bound, label,
                      lambda v, j: (graph.states[v // length], (seq[v % length], same_rows[j])))


def bound_of(masks):
    return Fraction(1) if min(popcount(m) for m in masks) >= 2 else Fraction(1, 2)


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
    ap.add_argument("--variant", choices="abcdef", nargs="+", default=["e"])
    ap.add_argument("--masks", choices=("records", "all"), default="records")
    ap.add_argument("--no-mixed", action="store_true")
    ap.add_argument("--pairs", action="store_true",
                    help="also check every periodic stream of two different masks")
    ap.add_argument("--new-rows", action="store_true",
                    help="every command of a cycle on a new row, so no same-word op")
    args = ap.parse_args()
    set_masks([1, 2, 4, 8, 3, 12, 15] if args.masks == "records" else list(range(1, 16)))
    same_rows = (False,) if args.new_rows else (False, True)
    found = []

    for variant in args.variant:
        started = time.time()
        print("=" * 78)
        print("variant %s, masks %s, cycles with %s"
              % (variant, " ".join("%X" % m for m in MASKS),
                 "new rows only" if args.new_rows else "same-row commands"))
        graph = Graph(variant)
        print("  reachable states %d, edges %d (%d inputs per state)"
              % (len(graph.states), graph.succ.size, len(ALL_INPUTS)))

        for mask in MASKS:
            if mix_check(graph, [mask], bound_of([mask]), "mask %X" % mask, same_rows):
                found.append("%s: mask %X" % (variant, mask))
        m2 = [m for m in MASKS if popcount(m) >= 2]
        m1 = [m for m in MASKS if popcount(m) == 1]
        if not args.no_mixed:
            if mix_check(graph, m2, Fraction(1), "mixed masks k>=2", same_rows):
                found.append("%s: mixed masks k>=2" % variant)
            if mix_check(graph, m1, Fraction(1, 2), "mixed one-bank masks", same_rows):
                found.append("%s: mixed one-bank masks" % variant)
        streams = [("banks in turn", seq, Fraction(1)) for seq in turn_streams()]
        if args.pairs:
            streams += [("pair", [m, n], bound_of([m, n]))
                        for group in (m2, m1) for i, m in enumerate(group) for n in group[i + 1:]]
        for kind, seq, bound in streams:
            label = "%s %s" % (kind, "/".join("%X" % m for m in seq))
            if stream_check(graph, seq, bound, label, same_rows):
                found.append("%s: %s" % (variant, label))
        print("  variant %s: %d states, %.0f s" % (variant, len(graph.states), time.time() - started))
        sys.stdout.flush()

    if found:
        print("PROBE FAIL: rate below the bound in " + "; ".join(found))
        return 1
    print("PROBE PASS: no reachable cycle below the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
