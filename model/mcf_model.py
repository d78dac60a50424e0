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
    def __init__(self, entries, hold_time, mask_sizes, seed, groups=0, return_latency=0,
                 dispatch="last_first", offered=1.0):
        # DISPATCH DESIGN
        # last_first: last releases before partial ones, partial releases aged after three
        # 16-cycle ticks, accepts and dispatches paired by entry. ordered: records in release
        # order, a waiting partial merged into its entry's last release unless another entry
        # takes one of its outputs first. ordered_at_release: the same, with the partial sent
        # ahead only at the other entry's release, seen four cycles later.
        self.dispatch = dispatch
        ordered = dispatch != "last_first"
        at_release = dispatch == "ordered_at_release"
        self.offered = offered
        self.partial_since = [0] * entries
        self.source = [0] * PORTS
        self.source_peak = 0
        self.at_release = at_release
        self.delay = 4 if at_release else 0
        self.go_events = deque()
        self.ordered = ordered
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
        self.fired_p = [0] * entries
        self.fired_l = [0] * entries
        self.rel_input_last = 0
        self.rel_last = 0
        self.alloc_serial = [0] * entries
        self.serial = 0
        self.accept_queue = [deque() for _ in range(OUTPUTS)]
        self.order_errors = 0
        self.longest_wait = 0
        self.p_wait = [False] * entries
        self.p_go = [False] * entries
        self.p_key = [0] * entries
        self.p_since = [0] * entries
        self.l_wait = [False] * entries
        self.l_key = [0] * entries
        self.merges = 0
        self.stalled_partials = 0
        self.stat = [(True, False, 0, False, False)] * entries
        self.rel_input_fire = 0
        self.read_input = None

        # TOP
        self.stat_input = [(True, False, 0, False, False)] * entries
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
            done, held, phase, taken, over = self.stat_input[e]
            match = phase == self.phase[e]
            any_held = match and held and self.ignore[e] == 0
            if match and done:
                release_last |= 1 << e
            elif self.timer[e] == self.hold_time and any_held and not self.p_wait[e]:
                release_partial |= 1 << e

        # DISPATCH SELECTION
        request = None
        old = [e for e in bits(self.partial_bits) if (n + 1) // 16 - (self.partial_since[e] + 1) // 16 >= 3]
        if not self.ordered and old:
            e = min(old, key=lambda e: (self.partial_since[e], e))
            request = (e, False, True)
        elif not self.ordered:
            if self.last_bits:
                e = self.first_at(self.last_bits, self.last_pointer)
                request = (e, True, True)
            elif self.partial_bits:
                e = self.first_at(self.partial_bits, self.partial_pointer)
                request = (e, False, True)
        else:
            while self.go_events and self.go_events[0][0] <= n:
                _, e, key = self.go_events.popleft()
                if self.p_wait[e] and not self.p_go[e]:
                    self.p_go[e] = True
                    self.p_key[e] = key
            for e in range(entries):
                if self.p_wait[e] and not self.p_go[e]:
                    if self.stat_input[e][3] and not self.at_release:
                        self.p_go[e] = True
                        self.p_key[e] = (n, 0)
            candidates = []
            for e in range(entries):
                if self.at_release and self.l_wait[e] and self.p_wait[e] and not self.p_go[e] and n >= self.l_key[e][0] + self.delay:
                    self.p_wait[e] = False
                    if self.measuring:
                        self.merges += 1
                if self.p_wait[e] and self.p_go[e]:
                    candidates.append((self.p_key[e], (e - self.last_pointer) % entries, e, False, False))
                elif self.l_wait[e] and not self.p_wait[e] and n >= self.l_key[e][0] + self.delay:
                    candidates.append((self.l_key[e], (e - self.last_pointer) % entries, e, True, True))
            if candidates:
                _, _, e, last, both = min(candidates)
                request = (e, last, both)
            else:
                waiting = [(self.p_since[e], e) for e in range(entries) if self.p_wait[e] and n >= self.p_since[e] + self.delay]
                if waiting:
                    request = (min(waiting)[1], False, False)

        # READOUT ANSWER AND DISPATCH
        answer = None
        if self.read_input is not None:
            e, last, both = self.read_input
            answer = (e, last, self.fired_p[e] | (self.fired_l[e] if both else 0))
        next_free = -1
        if self.read_return is not None:
            e, last, mask = self.read_return
            for o in bits(mask):
                serial, accepted = self.accept_queue[o].popleft()
                if serial != self.alloc_serial[e]:
                    self.order_errors += 1
                if self.measuring:
                    self.longest_wait = max(self.longest_wait, n - accepted)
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
                self.alloc_serial[e] = self.serial
                self.serial += 1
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
            if self.offered < 1.0 and self.random.random() < self.offered / PORTS:
                self.source[port] += 1
                self.source_peak = max(self.source_peak, self.source[port])
            if self.skid[port] is None and (self.offered >= 1.0 or self.source[port] > 0):
                if self.offered < 1.0:
                    self.source[port] -= 1
                self.skid[port] = self.new_descriptor(port)
                if self.measuring:
                    self.transfers += 1
        if enqueued is not None:
            self.queue[enqueued].append(self.skid[enqueued])
            self.skid[enqueued] = None
            self.enqueue_pointer = (enqueued + 1) % PORTS
        self.depth = [len(q) for q in self.queue]

        # STATUS
        column = 0
        for e in range(entries):
            column |= self.fired_p[e]
        next_stat = [(self.row_valid[e] and self.pending[e] == 0, self.held[e] != 0, self.row_phase[e],
                      any(self.holder[o] >= 0 for o in bits(self.fired_p[e])), (self.held[e] & column) != 0)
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
                    self.timer[e] = 0 if self.ordered else 1
                    if self.measuring:
                        self.partial_releases += 1
                elif self.timer[e]:
                    self.timer[e] = 0 if self.timer[e] == self.hold_time else self.timer[e] + 1
                else:
                    done, held, phase, taken, over = self.stat_input[e]
                    if phase == self.phase[e] and held and self.ignore[e] == 0 and not self.p_wait[e]:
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
        if request is not None and self.ordered:
            e, last, both = request
            if both:
                self.l_wait[e] = False
            else:
                self.p_wait[e] = False
                self.p_go[e] = False
            self.last_pointer = (e + 1) % entries
        for e in bits(release_partial if self.ordered else 0):
            self.p_wait[e] = True
            self.p_go[e] = False
            self.p_since[e] = n
        for e in bits(release_last if self.ordered else 0):
            self.l_wait[e] = True
            self.l_key[e] = (n, 1)
            if not self.at_release and self.p_wait[e] and not self.p_go[e]:
                self.p_wait[e] = False
                if self.measuring:
                    self.merges += 1
        if request is not None and not self.ordered:
            e, last, both = request
            if last:
                self.last_bits &= ~(1 << e)
                self.partial_bits &= ~(1 << e)
                self.last_pointer = (e + 1) % entries
            else:
                self.partial_bits &= ~(1 << e)
                self.partial_pointer = (e + 1) % entries
        for e in bits(release_partial & ~self.partial_bits):
            self.partial_since[e] = n
        if self.measuring and not self.ordered:
            self.merges += bin((release_partial | release_last) & self.partial_bits).count("1")
        self.last_bits |= release_last
        self.partial_bits |= release_partial

        # QUADRANT TABLES
        if self.read_input is not None:
            e, last, both = self.read_input
            self.fired_p[e] = 0
            if both:
                self.fired_l[e] = 0
        for o in fire:
            e = self.holder[o]
            if self.at_release:
                for other in range(entries):
                    if other != e and self.fired_p[other] >> o & 1:
                        self.go_events.append((n + 2, other, (n - 2, 0)))
            if self.ordered and not self.rel_input_last >> e & 1:
                self.fired_p[e] |= 1 << o
            else:
                self.fired_l[e] |= 1 << o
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
            self.accept_queue[o].append((self.alloc_serial[e], n))
            if self.pending[e] == 0:
                self.complete_cycle[e] = n
            next_freed[o] = False
        self.freed = next_freed
        if self.lookup_data is not None:
            e, phase, grade, mask = self.lookup_data
            assert not self.held[e] and not self.fired_p[e] and not self.fired_l[e] and not self.pending[e]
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
        self.rel_input_last = self.rel_last
        self.rel_last = release_last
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
            "order_errors": self.order_errors,
            "source_peak": self.source_peak,
            "source_end": sum(self.source),
            "longest_wait": self.longest_wait,
            "merges": self.merges / measured,
            "partial_releases": self.partial_releases / measured,
        }


# SWEEP

ENTRY_COUNTS = (16, 20, 24, 28, 32)
WIDE_ENTRY_COUNTS = (16, 24, 32)
HOLD_TIMES = (8, 12, 16, 24)
NARROW = (2, 4)
WIDE = (8, 32)

# Group count against the RTL's longer entry return, at the sizes that were run on the RTL
GROUP_ENTRY_COUNTS = (24, 28, 32)
GROUP_HOLD_TIMES = (8, 12)
GROUP_COUNTS = (0, 32, 256)
RETURN_LATENCY = 3


# Dispatch designs at the design's size, with fresh masks and with 32 groups
DISPATCH_DESIGNS = ("last_first", "ordered", "ordered_at_release")
DESIGN_ENTRIES = 28
DESIGN_CYCLES = 16384
# Line rate of 1 KB packets: 16 links, one descriptor every 16.4 cycles each
LINE_RATE = 16 / 16.4


def run_design(job):
    dispatch, groups, offered, seed, warmup, measured = job
    figures = Slice(DESIGN_ENTRIES, 8, NARROW, seed, groups, RETURN_LATENCY if groups else 0, dispatch, offered).run(
        warmup, measured)
    return job, figures


def design_table(results):
    table = {}
    for (dispatch, groups, offered, _, _, _), figures in results:
        table.setdefault((dispatch, groups, offered), []).append(figures)
    header = ("design", "masks", "offered", "descriptors", "last releases", "partial releases",
              "merged", "partial dispatches", "out of order", "accept to dispatch", "backlog")
    cells = [header]
    for dispatch in DISPATCH_DESIGNS:
        for groups in (0, 32):
            for offered in (1.0, LINE_RATE):
                runs = table.get((dispatch, groups, offered))
                if not runs:
                    continue
                cells.append((
                    dispatch.replace("_", " "), "random" if groups == 0 else "%d groups" % groups,
                    "all" if offered >= 1.0 else "%.3f" % offered,
                    "%.3f" % min(r["descriptors_per_cycle"] for r in runs),
                    "%.3f" % min(r["releases_per_cycle"] for r in runs),
                    "%.3f" % (sum(r["partial_releases"] for r in runs) / len(runs)),
                    "%.3f" % (sum(r["merges"] for r in runs) / len(runs)),
                    "%.4f" % (sum(r["partial_dispatches"] for r in runs) / len(runs)),
                    str(max(r["order_errors"] for r in runs)),
                    str(max(r["longest_wait"] for r in runs)),
                    str(max(r["source_end"] for r in runs))))
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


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

    design_jobs = [(dispatch, groups, offered, seed + 1, args.warmup, DESIGN_CYCLES)
                   for dispatch in DISPATCH_DESIGNS for groups in (0, 32) for offered in (1.0, LINE_RATE)
                   for seed in range(args.seeds)]

    start = time.time()
    with multiprocessing.Pool(args.processes) as pool:
        results = pool.map(run_one, jobs, chunksize=1)
        group_results = pool.map(run_group, group_jobs, chunksize=1)
        design_results = pool.map(run_design, design_jobs, chunksize=1)
    elapsed = time.time() - start

    narrow = summarize(results, NARROW)
    wide = summarize(results, WIDE)
    text = RESULTS.format(
        command="python3 model/mcf_model.py --output model/results.rst",
        seeds=args.seeds, warmup=args.warmup, cycles=args.cycles,
        narrow=rst_table(narrow), wide=rst_table(wide), latency=RETURN_LATENCY,
        groups=group_table(group_results), designs=design_table(design_results),
        design_cycles=DESIGN_CYCLES, design_entries=DESIGN_ENTRIES)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print("%d runs in %.0f s" % (len(jobs) + len(group_jobs) + len(design_jobs), elapsed), file=sys.stderr)

    # A model that cannot reach the bound at the design's size is a failure.
    planned = [r for r in narrow if r[0] == DESIGN_ENTRIES and r[1] == 8]
    if not planned or planned[0][2] < 0.98 or planned[0][3] < 0.98:
        print("FAIL: %d entries with a hold time of 8 below 0.98" % DESIGN_ENTRIES, file=sys.stderr)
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

Dispatch designs
----------------

A hold of 8 and masks of two to four outputs, over {design_cycles}
cycles, at {design_entries} entries. Offered is the descriptors a cycle that the links
offer, all of them valid in every cycle or at the line rate of 1 KB
packets. The rates are the lowest of the seeds; partial releases, merged
partial releases and partial dispatches are means a cycle; out of order
counts the dispatches that an output link pairing by position would
have taken for another descriptor; accept to dispatch is the longest, in
cycles; backlog is the most descriptors waiting at the links at the end.
Flows are not modelled, so the flow rule of the dispatch is not here.

{designs}
"""

if __name__ == "__main__":
    sys.exit(main())
