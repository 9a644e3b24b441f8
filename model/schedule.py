#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ulva_model as model  # noqa: E402

QUEUE_LIMIT = 2
DEPTHS = range(8, 13)
LANES = model.LANES


# LDPC PHASE 1

def row_word_walk(zc, rows):
    """(first edge cycle, last edge cycle) of each row word, row by row, word by word."""
    words = model.interleave(zc)[0]
    code = model.ldpc_code(zc, rows)
    cycle = 0
    walk = []
    for row in range(rows):
        degree = int((code.edge_row == row).sum())
        for _ in range(words):
            walk.append((cycle, cycle + degree - 1))
            cycle += degree
    return walk


def write_queue(walk, depth):
    """Greatest number of state writes still waiting at the end of a cycle, and the
    cycle of the last write. A write is ready `depth` cycles after its row word's last
    edge and goes in the first cycle from then on without a state read."""
    reads = {first for first, _ in walk}
    ready = sorted(last + depth for _, last in walk)
    waiting = 0
    worst = 0
    cycle = 0
    taken = 0
    last_write = None
    while taken < len(ready) or waiting:
        while taken < len(ready) and ready[taken] == cycle:
            waiting += 1
            taken += 1
        if waiting and cycle not in reads:
            waiting -= 1
            last_write = cycle
        worst = max(worst, waiting)
        cycle += 1
    return worst, last_write


def ldpc_table(depths=DEPTHS):
    rows_out = []
    for depth in depths:
        worst = (-1, None, None)
        for zc in model.lifting_sizes():
            for rows in range(4, model.BASE_ROWS + 1):
                queue, _ = write_queue(row_word_walk(zc, rows), depth)
                if queue > worst[0]:
                    worst = (queue, zc, rows)
        walk = row_word_walk(128, 42)
        edge_cycles = walk[-1][1] + 1
        _, last_write = write_queue(walk, depth)
        phase1 = last_write + 1
        phase2 = edge_cycles + depth
        rows_out.append(dict(depth=depth, queue=worst[0], zc=worst[1], rows=worst[2],
                             edge_cycles=edge_cycles, phase1=phase1, phase2=phase2,
                             iteration=phase1 + phase2))
    return rows_out


# POLAR STAGES

def read_order(n, stage):
    words = (1 << n) // LANES
    if stage < 5:
        return list(range(words))
    distance = 1 << (stage - 5)
    order = []
    for x in range(words):
        if not x & distance:
            order += [x, x + distance]
    return order


def home(column, word, n, iteration):
    kind, s = column
    if kind == "L" and s == n:
        return ("channel", word)
    if kind == "R" and s == 0:
        return ("channel", 224 + word // 2)
    if kind == "L":
        return (f"state{s % 3}", 32 * (s // 3) + word)
    if kind == "R":
        return (f"state{(s + 2) % 3}", 128 + 32 * (s // 3) + word)
    if iteration % 2 == 0:
        return ("state0", 224 + word)
    return ("state2", 96 + word)


def tail_home(column, slot, n):
    kind, s = column
    if kind == "L":
        return ("totals", 16 * s + slot)
    if s <= n - 2:
        return ("channel", 32 + 16 * s + slot)
    return ("totals", 192 + slot)


def other_bank(iteration):
    return home(("D", 0), 0, 0, iteration + 1)[0]


def stage_list(n, iterations):
    stages = []
    for iteration in range(iterations):
        stages += [("L", s, iteration) for s in range(n - 1, -1, -1)]
        stages += [("R", s, iteration) for s in range(n - 1)]
    return stages


class PolarWalk:
    """Places the stages of a block one after another on the single-port memories."""

    def __init__(self, n, depth, overlap, tails=None, iterations=3):
        self.n = n
        self.depth = depth
        self.overlap = overlap
        self.tails = overlap if tails is None else tails
        self.words = (1 << n) // LANES
        self.busy = {}
        self.written = {}   # (column, word) -> (location, cycle of the write)
        for word in range(self.words):
            self.written[(("L", n), word)] = (home(("L", n), word, n, 0), -1)
            self.written[(("R", 0), word)] = (home(("R", 0), word, n, 0), -1)
        self.placed = []
        for kind, stage, iteration in stage_list(n, iterations):
            self.place(kind, stage, iteration)

    def accesses(self, kind, stage, iteration, start):
        n, depth, words = self.n, self.depth, self.words
        order = read_order(n, stage)
        if kind == "L":
            inputs = [("L", stage + 1), ("R", stage)]
            output = ("L", stage) if stage else ("D", 0)
        else:
            inputs = [("R", stage), ("L", stage + 1)]
            output = ("R", stage + 1)
        if kind == "L" and iteration == 0:
            # The first L sweep takes every R of columns 1 to n-1 as 0 and reads none.
            inputs = [c for c in inputs if c[0] == "L" or c[1] == 0]

        reads, writes = [], []
        for position, word in enumerate(order):
            cycle = start + position
            for column in inputs:
                location, ready = self.written[(column, word)]
                reads.append((cycle, location, ready, (column, word)))
            write_cycle = cycle + depth
            tail = position - (words - depth)
            if output[0] == "D":
                writes.append((write_cycle, home(output, word, n, iteration), None))
                reads.append((write_cycle, (other_bank(iteration), word), -1, None))
            elif self.tails and tail >= 0:
                writes.append((write_cycle, tail_home(output, tail, n), (output, word)))
            else:
                writes.append((write_cycle, home(output, word, n, iteration), (output, word)))
        return reads, writes

    def fits(self, reads, writes):
        used = set()
        for cycle, location, ready, _ in reads:
            if cycle <= ready:
                return False
            key = (location[0], cycle)
            if key in self.busy or key in used:
                return False
            used.add(key)
        for cycle, location, _ in writes:
            key = (location[0], cycle)
            if key in self.busy or key in used:
                return False
            used.add(key)
        return True

    def place(self, kind, stage, iteration):
        if self.placed:
            *_, last_read, last_write = self.placed[-1]
            earliest = last_read + 1 if self.overlap else last_write + 1
        else:
            earliest = 0
        wait = 0
        while True:
            reads, writes = self.accesses(kind, stage, iteration, earliest + wait)
            if self.fits(reads, writes):
                break
            wait += 1
            if wait > 4 * self.words + self.depth:
                raise RuntimeError(f"no start found for {kind} stage {stage}")
        for cycle, location, _, _ in reads:
            self.busy[(location[0], cycle)] = (kind, stage)
        for cycle, location, target in writes:
            self.busy[(location[0], cycle)] = (kind, stage)
            if target is not None:
                self.written[target] = (location, cycle)
        start = earliest + wait
        self.placed.append((kind, stage, iteration, start, wait,
                            start + self.words - 1, max(c for c, _, _ in writes)))

    def iteration_cycles(self, iteration):
        starts = [p[3] for p in self.placed if p[2] == iteration and p[0] == "L"
                  and p[1] == self.n - 1]
        following = [p[3] for p in self.placed if p[2] == iteration + 1 and p[0] == "L"
                     and p[1] == self.n - 1]
        return following[0] - starts[0]

    def waits(self, iteration):
        return [(p[0], p[1], p[4]) for p in self.placed if p[2] == iteration]


def polar_table(depths=DEPTHS):
    lines = []
    for depth in depths:
        walk = PolarWalk(10, depth, overlap=True)
        steady = walk.waits(1)
        if steady != walk.waits(2):
            raise RuntimeError("polar waits differ between iterations")
        lines.append(dict(depth=depth, waits=[w for w in steady if w[2]],
                          iteration=walk.iteration_cycles(1)))
    return lines


def polar_serial(depths=DEPTHS):
    lines = []
    for depth in depths:
        for n in range(5, 10):
            walk = PolarWalk(n, depth, overlap=False)
            extra = [w for it in (0, 1, 2) for w in walk.waits(it) if w[2]]
            lines.append(dict(depth=depth, size=1 << n, extra=extra,
                              iteration=walk.iteration_cycles(1)))
    return lines


# REPORT

def main(argv=None):
    parser = argparse.ArgumentParser(description="Walk the LDPC and polar schedules.")
    parser.add_argument("--depth", type=int, action="append",
                        help="pipeline depth D (default 8 to 12)")
    args = parser.parse_args(argv)
    depths = args.depth or list(DEPTHS)
    failed = False

    print("LDPC phase 1 state write queue, all NR Zc <= 128, rows 4 to 42")
    print(f"{'D':>3} {'queue':>6} {'at Zc/rows':>11} {'edges':>6} {'phase 1':>8} "
          f"{'phase 2':>8} {'iteration':>10}   (cycles at Zc 128, 42 rows)")
    for row in ldpc_table(depths):
        print(f"{row['depth']:>3} {row['queue']:>6} {row['zc']:>6}/{row['rows']:<4} "
              f"{row['edge_cycles']:>6} {row['phase1']:>8} {row['phase2']:>8} "
              f"{row['iteration']:>10}")
        failed |= row["queue"] > QUEUE_LIMIT

    print()
    print("Polar N = 1,024, stages overlapped with tails")
    print(f"{'D':>3} {'iteration':>10}   waits before stages (others 0)")
    for row in polar_table(depths):
        waits = ", ".join(f"{k} stage {s}: {w}" for k, s, w in row["waits"]) or "none"
        print(f"{row['depth']:>3} {row['iteration']:>10}   {waits}")

    print()
    print("Polar N <= 512, each stage after the previous stage's last write")
    print(f"{'D':>3} {'N':>5} {'iteration':>10}   extra wait")
    for row in polar_serial(depths):
        extra = "none" if not row["extra"] else str(row["extra"])
        print(f"{row['depth']:>3} {row['size']:>5} {row['iteration']:>10}   {extra}")
        failed |= bool(row["extra"])

    print()
    print("SCHEDULE FAIL" if failed else "SCHEDULE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
