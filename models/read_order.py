#!/usr/bin/env python3
"""Cycle model of the NEXT read order, the last-head rule and the scheduler's
weighted round-robin, for backlogged paths sending one-word packets with
credit to spare.

Each path starts with a number of heads and many packets in NEXT, and gets a
new packet every cycle, so it stays backlogged. Every run checks that, from the
cycle after the last held pick, the picks go to the top group alone and each
of its paths gets its weight in every window of W picks (W the sum of the
group's weights), and that the held picks number no more than the heads that
the paths lacked at the start. Starting states: every mix of 0 to 4 heads for
two paths in several group and weight settings, three paths at 0 to 3 heads,
and random draws of up to 16 paths.

usage: read_order.py [--hold none|any|want_before] [--draws N] [--seed S]
Exits 1 on the first starting state that breaks a check, 0 when all pass.
"""
import argparse
import itertools
import random
import sys

DEPTH = 4
CYCLES = 1200


def lowest(bits):
    return bits & -bits


class Block:
    """Path queues and scheduler of one starting state."""

    def __init__(self, paths, hold):
        self.paths = sorted(paths)
        self.group = {p: paths[p][0] for p in paths}
        self.weight = {p: paths[p][1] for p in paths}
        self.heads = {p: paths[p][2] for p in paths}
        self.queued = {p: 64 for p in paths}
        self.in_flight = dict.fromkeys(paths, 0)
        self.el_head0 = dict.fromkeys(paths, 0)
        self.el_head1 = dict.fromkeys(paths, 0)
        self.want_before = dict.fromkeys(paths, 0)
        self.hold_rule = hold
        self.short_hold = 0
        self.picked_last = 0
        self.chain_last = 0
        self.refill_turn = 1 << 15
        self.rr_from = [1 << 15] * 4
        self.rr_used = [0] * 4
        self.rr_keep = [1] * 4

    def mask(self, flags):
        return sum(1 << p for p in self.paths if flags[p])

    def read_select(self, want, short, thin):
        # release 1.1's order: short, then the thin path picked last, then thin, then any
        active_want, active_short, active_thin = self.mask(want), self.mask(short), self.mask(thin)
        if not active_short and active_thin & self.chain_last:
            return active_thin & self.chain_last
        request = active_short or active_thin or active_want
        upper = request & ~((self.refill_turn << 1) - 1)
        return lowest(upper) if upper else lowest(request)

    def pick(self):
        eligible = 0
        if not self.short_hold:
            for p in self.paths:
                backlog = self.el_head1[p] if self.picked_last >> p & 1 else self.el_head0[p]
                eligible |= backlog << p
        grant, win_group, group_from = 0, None, {}
        for g in range(4):
            start = self.rr_from[g] if self.rr_keep[g] else (self.rr_from[g] << 1) & 0xFFFF
            request = sum(1 << p for p in self.paths if self.group[p] == g and eligible >> p & 1)
            if request:
                upper = request & start
                chosen = lowest(upper) if upper else lowest(request)
                group_from[g] = (chosen | -chosen) & 0xFFFF
                grant, win_group = chosen, g
        return grant, win_group, group_from

    def update_round_robin(self, grant, win_group, group_from):
        for g in range(4):
            turn = self.rr_from[g] & ~(self.rr_from[g] << 1) & 0xFFFF
            turn_weight = max([self.weight[p] for p in self.paths if turn >> p & 1] or [1]) or 1
            if win_group == g:
                holder = self.rr_keep[g] and grant & turn
                self.rr_from[g] = group_from[g]
                self.rr_used[g] = self.rr_used[g] + 1 if holder else 1
                weight = max(self.weight[p] for p in self.paths if grant >> p & 1)
                self.rr_keep[g] = (self.rr_used[g] < turn_weight) if holder else weight > 1
            else:
                self.rr_keep[g] = self.rr_used[g] < turn_weight

    def step(self):
        want, short, thin = {}, {}, {}
        for p in self.paths:
            count = self.heads[p] + self.in_flight[p]
            want[p] = self.queued[p] > count and count < DEPTH
            short[p] = want[p] and count < 2
            thin[p] = want[p] and count < 3
        read = self.read_select(want, short, thin)
        held = self.short_hold
        grant, win_group, group_from = self.pick()
        self.update_round_robin(grant, win_group, group_from)
        for p in self.paths:
            kept = self.heads[p] + self.in_flight[p]
            follow_free = read >> p & 1 or self.queued[p] <= kept
            self.el_head0[p] = int(kept > 1 or (kept == 1 and follow_free))
            self.el_head1[p] = int(kept > 2 or (kept == 2 and follow_free))
            taken = grant >> p & 1
            self.heads[p] = kept - taken
            self.in_flight[p] = read >> p & 1
            self.queued[p] += 1 - taken
        if self.hold_rule == "any":
            self.short_hold = int(any(short.values()))
        elif self.hold_rule == "want_before":
            self.short_hold = int(any(short[p] and self.want_before[p] for p in self.paths))
        self.want_before = {p: int(want[p]) for p in self.paths}
        if not held:
            self.chain_last = grant
        self.picked_last = grant
        if read:
            self.refill_turn = read
        return grant, held


def check(paths, hold):
    block = Block(paths, hold)
    picks, held = [], []
    for _ in range(CYCLES):
        grant, was_held = block.step()
        picks.append(grant)
        held.append(was_held)
    last_held = max([t for t, h in enumerate(held) if h] + [-1])
    lacked = sum(DEPTH - v[2] for v in paths.values())
    if sum(held) > lacked:
        return f"{sum(held)} held picks, more than the {lacked} heads lacked"
    top = max(v[0] for v in paths.values())
    top_paths = [p for p in paths if paths[p][0] == top]
    window = sum(paths[p][1] for p in top_paths)
    # the eligibility registers start empty, so the first cycles pick nothing
    after = picks[max(last_held + 1, 8):]
    for i in range(len(after) - window + 1):
        for p in top_paths:
            got = sum(1 for g in after[i:i + window] if g >> p & 1)
            if got != paths[p][1]:
                return f"path {p} got {got} of {window} picks from cycle {i}, weight {paths[p][1]}"
    return None


def starting_states(draws, seed):
    for heads in itertools.product(range(5), repeat=2):
        for groups, weights in (((3, 1), (1, 1)), ((3, 3), (4, 1)), ((3, 3), (1, 4)), ((3, 3), (2, 1))):
            yield {p: (groups[p], weights[p], heads[p]) for p in range(2)}
    for heads in itertools.product(range(4), repeat=3):
        yield {0: (3, 4, heads[0]), 1: (3, 1, heads[1]), 2: (1, 1, heads[2])}
        yield {0: (2, 3, heads[0]), 5: (2, 2, heads[1]), 9: (2, 1, heads[2])}
    draw = random.Random(seed)
    for _ in range(draws):
        chosen = draw.sample(range(16), draw.randint(2, 16))
        yield {p: (draw.randrange(4), draw.randint(1, 15), draw.randint(0, DEPTH)) for p in chosen}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hold", choices=("none", "any", "want_before"), default="want_before")
    parser.add_argument("--draws", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    count = 0
    for paths in starting_states(args.draws, args.seed):
        count += 1
        fault = check(paths, args.hold)
        if fault:
            print(f"read_order: hold {args.hold}: FAIL from {paths} (path: group, weight, heads): {fault}")
            return 1
    print(f"read_order: hold {args.hold}: {count} starting states pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
