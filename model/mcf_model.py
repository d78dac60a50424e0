#!/usr/bin/env python3

import argparse
import multiprocessing
import random
import sys
import time
from collections import deque

PORTS = 16
OUTPUTS = 64
QUEUE_SLOTS = 8
IGNORE_CYCLES = 5
DEPTH_THRESHOLD = 6
SHARE_LOW = 0x10
SHARE_HIGH = 0x20

IDLE, ACTIVE, LAST = 0, 1, 2


def bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


class Slice:
    def __init__(self, entries, hold_time, mask_sizes, seed, groups=0, return_latency=0):
        self.entries = entries
        self.hold_time = hold_time
        self.mask_sizes = mask_sizes
        self.random = random.Random(seed)
        self.cycle = 0

        # WORKLOAD GROUPS
        # With groups, descriptors draw their masks from a fixed set, as traffic to a
        # limited number of multicast groups does; 0 draws a new mask for each one.
        self.groups = []
        chooser = random.Random(1000 * seed + groups)
        for _ in range(groups):
            outputs = chooser.sample(range(OUTPUTS), chooser.randint(*mask_sizes))
            self.groups.append(sum(1 << o for o in outputs))
        self.return_delay = deque([-1] * return_latency)

        # FRONT END
        self.skid = [None] * PORTS
        self.queue = [deque() for _ in range(PORTS)]
        self.depth = [0] * PORTS               # registered depth seen by grading
        self.enqueue_pointer = 0
        self.dequeue_pointer = 0
        self.free = (1 << entries) - 1
        self.fe_phase = [0] * entries
        self.alloc = None                      # (entry, phase, class, mask, descriptor)

        # QUADRANTS
        self.lookup_input = None
        self.lookup_data = None
        self.pending = [0] * entries
        self.row_phase = [0] * entries
        self.row_class = [0] * entries
        self.row_valid = [False] * entries     # looked up, so done can be reported
        self.holder = [-1] * OUTPUTS
        self.freed = [False] * OUTPUTS
        self.pointer = [0] * OUTPUTS
        self.held = [0] * entries              # outputs held by each entry
        self.fired = [0] * entries
        self.stat = [(True, False, 0)] * entries
        self.rel_input_fire = 0
        self.read_input = None

        # TOP
        self.stat_input = [(True, False, 0)] * entries
        self.state = [IDLE] * entries
        self.phase = [0] * entries
        self.timer = [0] * entries             # 0 while stopped
        self.ignore = [0] * entries
        self.rel_fire = 0
        self.last_bits = 0
        self.partial_bits = 0
        self.last_pointer = 0
        self.partial_pointer = 0
        self.read_request = None
        self.read_answer = None
        self.read_return = None
        self.free_out = -1

        # FIGURES
        self.measuring = False
        self.transfers = 0
        self.last_dispatches = 0
        self.partial_dispatches = 0
        self.partial_releases = 0
        self.last_releases = 0
        self.accept_cycle = [0] * OUTPUTS
        self.complete_cycle = [0] * entries
        self.longest_hold = 0
        self.longest_complete_to_free = 0

    # WORKLOAD

    def new_descriptor(self, port):
        if self.groups:
            return self.random.choice([mask for mask in self.groups if not mask >> port & 1])
        size = self.random.randint(*self.mask_sizes)
        outputs = self.random.sample([o for o in range(OUTPUTS) if o != port], size)
        mask = 0
        for o in outputs:
            mask |= 1 << o
        return mask

    # GRADING

    def grade(self, port, backlog):
        d = self.depth[port]
        if d >= DEPTH_THRESHOLD:
            return 3
        if 256 * d >= SHARE_HIGH * backlog:
            return 2
        if 256 * d >= SHARE_LOW * backlog:
            return 1
        return 0

    def pick_queue(self):
        backlog = sum(self.depth)
        best = None
        best_class = -1
        for step in range(PORTS):
            port = (self.dequeue_pointer + step) % PORTS
            if not self.queue[port] or self.depth[port] == 0:
                continue
            grade = self.grade(port, backlog)
            if grade > best_class:
                best, best_class = port, grade
        return best, best_class

    # ONE CYCLE

    def step(self):
        entries = self.entries
        n = self.cycle

        # ARBITERS
        requests = {}
        for e in range(entries):
            for o in bits(self.pending[e]):
                requests.setdefault(o, []).append(e)
        grants = []
        for o, candidates in requests.items():
            if self.holder[o] >= 0 and not self.freed[o]:
                continue
            pointer = self.pointer[o]
            best = min(candidates, key=lambda e: (-self.row_class[e], (e - pointer) % entries))
            grants.append((o, best))

        # FIRE AND FREED BITS
        fire = []
        next_freed = [False] * OUTPUTS
        for e in bits(self.rel_input_fire | self.rel_fire):
            for o in bits(self.held[e]):
                if self.rel_input_fire >> e & 1:
                    fire.append(o)
                elif self.rel_fire >> e & 1:
                    next_freed[o] = True

        # RELEASE DECISIONS
        release_last = 0
        release_partial = 0
        for e in range(entries):
            if self.state[e] != ACTIVE:
                continue
            done, held, phase = self.stat_input[e]
            match = phase == self.phase[e]
            any_held = match and held and self.ignore[e] == 0
            if match and done:
                release_last |= 1 << e
            elif self.timer[e] == self.hold_time and any_held:
                release_partial |= 1 << e

        # DISPATCH SELECTION
        request = None
        if self.last_bits:
            e = self.first_at(self.last_bits, self.last_pointer)
            request = (e, True)
        elif self.partial_bits:
            e = self.first_at(self.partial_bits, self.partial_pointer)
            request = (e, False)

        # READOUT ANSWER AND DISPATCH
        answer = None
        if self.read_input is not None:
            e, last = self.read_input
            answer = (e, last, self.fired[e])
        next_free = -1
        if self.read_return is not None:
            e, last, mask = self.read_return
            if last:
                self.state[e] = IDLE
                next_free = e
                if self.measuring:
                    self.last_dispatches += 1
            elif mask and self.measuring:
                self.partial_dispatches += 1

        # FRONT END
        next_alloc = None
        if self.free:
            port, grade = self.pick_queue()
            if port is not None:
                e = (self.free & -self.free).bit_length() - 1
                self.free &= ~(1 << e)
                self.fe_phase[e] ^= 1
                next_alloc = (e, self.fe_phase[e], grade, self.queue[port].popleft())
                self.dequeue_pointer = (port + 1) % PORTS
        self.return_delay.append(self.free_out)
        returned = self.return_delay.popleft()
        if returned >= 0:
            self.free |= 1 << returned

        enqueued = None
        for step in range(PORTS):
            port = (self.enqueue_pointer + step) % PORTS
            if self.skid[port] is not None and len(self.queue[port]) < QUEUE_SLOTS:
                enqueued = port
                break
        for port in range(PORTS):
            if self.skid[port] is None:
                self.skid[port] = self.new_descriptor(port)
                if self.measuring:
                    self.transfers += 1
        if enqueued is not None:
            self.queue[enqueued].append(self.skid[enqueued])
            self.skid[enqueued] = None
            self.enqueue_pointer = (enqueued + 1) % PORTS
        self.depth = [len(q) for q in self.queue]

        # STATUS
        next_stat = [(self.row_valid[e] and self.pending[e] == 0, self.held[e] != 0, self.row_phase[e])
                     for e in range(entries)]

        # TOP ENTRIES
        for e in range(entries):
            if self.state[e] == ACTIVE:
                if release_last >> e & 1:
                    self.state[e] = LAST
                    self.timer[e] = 0
                    if self.measuring:
                        self.last_releases += 1
                elif release_partial >> e & 1:
                    self.timer[e] = 1
                    if self.measuring:
                        self.partial_releases += 1
                elif self.timer[e]:
                    self.timer[e] = 0 if self.timer[e] == self.hold_time else self.timer[e] + 1
                else:
                    done, held, phase = self.stat_input[e]
                    if phase == self.phase[e] and held and self.ignore[e] == 0:
                        self.timer[e] = 1
            if (release_last | release_partial) >> e & 1:
                self.ignore[e] = IGNORE_CYCLES
            elif self.ignore[e]:
                self.ignore[e] -= 1
        if self.alloc is not None:
            e, phase = self.alloc[0], self.alloc[1]
            assert self.state[e] == IDLE
            self.state[e] = ACTIVE
            self.phase[e] = phase
            self.timer[e] = 0
            self.ignore[e] = 0

        # DISPATCH BITS
        if request is not None:
            e, last = request
            if last:
                self.last_bits &= ~(1 << e)
                self.partial_bits &= ~(1 << e)
                self.last_pointer = (e + 1) % entries
            else:
                self.partial_bits &= ~(1 << e)
                self.partial_pointer = (e + 1) % entries
        self.last_bits |= release_last
        self.partial_bits |= release_partial

        # QUADRANT TABLES
        if self.read_input is not None:
            self.fired[self.read_input[0]] = 0
        for o in fire:
            e = self.holder[o]
            self.fired[e] |= 1 << o
            self.held[e] &= ~(1 << o)
            self.holder[o] = -1
            if not self.freed[o]:
                self.note_free(o, e, n + 1)
        for o in range(OUTPUTS):
            if next_freed[o]:
                self.note_free(o, self.holder[o], n + 1)
        for o, e in grants:
            self.pending[e] &= ~(1 << o)
            self.holder[o] = e
            self.held[e] |= 1 << o
            self.pointer[o] = (e + 1) % entries
            self.accept_cycle[o] = n
            if self.pending[e] == 0:
                self.complete_cycle[e] = n
            next_freed[o] = False
        self.freed = next_freed
        if self.lookup_data is not None:
            e, phase, grade, mask = self.lookup_data
            assert not self.held[e] and not self.fired[e] and not self.pending[e]
            self.row_phase[e] = phase
            self.row_class[e] = grade
            self.pending[e] = mask
            self.row_valid[e] = True
            if mask == 0:
                self.complete_cycle[e] = n

        # PIPELINE REGISTERS
        self.free_out = next_free
        self.read_return = self.read_answer
        self.read_answer = answer
        self.read_input = self.read_request
        self.read_request = request
        self.stat_input = self.stat
        self.stat = next_stat
        self.rel_input_fire = self.rel_fire
        self.rel_fire = release_last | release_partial
        self.lookup_data = self.lookup_input
        self.lookup_input = self.alloc
        self.alloc = next_alloc
        self.cycle += 1

    def first_at(self, vector, pointer):
        rotated = ((vector >> pointer) | (vector << (self.entries - pointer))) & ((1 << self.entries) - 1)
        return ((rotated & -rotated).bit_length() - 1 + pointer) % self.entries

    def note_free(self, output, entry, free_cycle):
        if not self.measuring:
            return
        hold = free_cycle - self.accept_cycle[output]
        self.longest_hold = max(self.longest_hold, hold)
        if self.pending[entry] == 0 and self.state[entry] != ACTIVE:
            since = free_cycle - max(self.accept_cycle[output], self.complete_cycle[entry])
            self.longest_complete_to_free = max(self.longest_complete_to_free, since)

    def run(self, warmup, measured):
        for _ in range(warmup):
            self.step()
        self.measuring = True
        for _ in range(measured):
            self.step()
        releases = self.last_releases + self.partial_releases
        return {
            "descriptors_per_cycle": self.transfers / measured,
            "releases_per_cycle": self.last_dispatches / measured,
            "partial_share": self.partial_releases / releases if releases else 0.0,
            "partial_dispatches": self.partial_dispatches / measured,
            "longest_hold": self.longest_hold,
            "longest_complete_to_free": self.longest_complete_to_free,
        }


# SWEEP

ENTRY_COUNTS = (16, 20, 24, 28, 32)
WIDE_ENTRY_COUNTS = (16, 24, 32)
HOLD_TIMES = (8, 12, 16, 24)
NARROW = (2, 4)
WIDE = (8, 32)

# Group count against the RTL's longer entry return, at the sizes that were run on the RTL
GROUP_ENTRY_COUNTS = (24, 32)
GROUP_HOLD_TIMES = (8, 12)
GROUP_COUNTS = (0, 32, 256)
RETURN_LATENCY = 3


def run_one(job):
    entries, hold_time, mask_sizes, seed, warmup, measured = job
    figures = Slice(entries, hold_time, mask_sizes, seed).run(warmup, measured)
    return job, figures


def run_group(job):
    entries, hold_time, groups, seed, warmup, measured = job
    figures = Slice(entries, hold_time, NARROW, seed, groups, RETURN_LATENCY).run(warmup, measured)
    return job, figures


def group_table(results):
    table = {}
    for (entries, hold_time, groups, _, _, _), figures in results:
        table.setdefault((entries, hold_time), {}).setdefault(groups, []).append(figures["releases_per_cycle"])
    header = ("ENTRIES", "HOLD_TIME") + tuple("random" if g == 0 else "%d groups" % g for g in GROUP_COUNTS)
    cells = [header]
    for (entries, hold_time), by_groups in sorted(table.items()):
        cells.append((str(entries), str(hold_time)) + tuple("%.3f" % min(by_groups[g]) for g in GROUP_COUNTS))
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def summarize(results, mask_sizes):
    table = {}
    for (entries, hold_time, sizes, seed, _, _), figures in results:
        if sizes != mask_sizes:
            continue
        table.setdefault((entries, hold_time), []).append(figures)
    rows = []
    for (entries, hold_time), runs in sorted(table.items()):
        rows.append((
            entries, hold_time,
            min(r["descriptors_per_cycle"] for r in runs),
            min(r["releases_per_cycle"] for r in runs),
            sum(r["partial_share"] for r in runs) / len(runs),
            sum(r["partial_dispatches"] for r in runs) / len(runs),
            max(r["longest_complete_to_free"] for r in runs),
            max(r["longest_hold"] for r in runs),
        ))
    return rows


def rst_table(rows):
    header = ("ENTRIES", "HOLD_TIME", "descriptors_per_cycle", "releases_per_cycle",
              "partial share", "partial dispatches", "complete to free", "longest hold")
    cells = [header] + [(str(r[0]), str(r[1]), "%.3f" % r[2], "%.3f" % r[3], "%.3f" % r[4], "%.3f" % r[5],
                         str(r[6]), str(r[7])) for r in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sweep ENTRIES and HOLD_TIME on the cycle model of the slice.")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--warmup", type=int, default=1024)
    parser.add_argument("--cycles", type=int, default=8192)
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--output", help="write the tables to this file")
    args = parser.parse_args()

    jobs = []
    for entries in ENTRY_COUNTS:
        for hold_time in HOLD_TIMES:
            for sizes in (NARROW, WIDE):
                if sizes == WIDE and entries not in WIDE_ENTRY_COUNTS:
                    continue
                for seed in range(args.seeds):
                    jobs.append((entries, hold_time, sizes, seed + 1, args.warmup, args.cycles))

    group_jobs = [(entries, hold_time, groups, seed + 1, args.warmup, args.cycles)
                  for entries in GROUP_ENTRY_COUNTS for hold_time in GROUP_HOLD_TIMES
                  for groups in GROUP_COUNTS for seed in range(args.seeds)]

    start = time.time()
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(run_one, jobs, chunksize=1)
        group_results = pool.map(run_group, group_jobs, chunksize=1)
    elapsed = time.time() - start

    narrow = summarize(results, NARROW)
    wide = summarize(results, WIDE)
    text = RESULTS.format(
        command="python3 model/mcf_model.py --output model/results.rst",
        seeds=args.seeds, warmup=args.warmup, cycles=args.cycles,
        narrow=rst_table(narrow), wide=rst_table(wide), latency=RETURN_LATENCY,
        groups=group_table(group_results))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print("%d runs in %.0f s" % (len(jobs) + len(group_jobs), elapsed), file=sys.stderr)

    # A model that cannot reach the bound at the design's size is a failure.
    planned = [r for r in narrow if r[0] == 32 and r[1] == 8]
    if not planned or planned[0][2] < 0.98 or planned[0][3] < 0.98:
        print("FAIL: 32 entries with a hold time of 8 below 0.98", file=sys.stderr)
        return 1
    return 0


RESULTS = """Performance model results
=========================

Generated by ``{command}``. Do not edit.

Every link is valid, credit is present on every VL, and the figures are
taken over {cycles} cycles after a {warmup}-cycle warm-up. The rates are the
lowest of {seeds} seeds, the partial share is their mean, and the two
times are the longest seen, in cycles from an accept to the first cycle in
which its output can accept again.

Masks of two to four outputs
----------------------------

{narrow}

Masks of 8 to 32 outputs
------------------------

{wide}

Multicast groups
----------------

Releases per cycle, lowest of the seeds, with masks of two to four outputs
drawn either anew for each descriptor (random) or from a fixed set of
groups, and {latency} more cycles on the entry return, nearer the RTL's.

{groups}
"""

if __name__ == "__main__":
    sys.exit(main())
