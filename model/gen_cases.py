#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tempfile
import zlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ulva_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# CHANNEL SETTINGS
SCALE = 4               # LLR step is a quarter of the BPSK amplitude
EBN0_LOW_RATE = 5.0     # dB, BG2 with 42 rows
EBN0_HIGH_RATE = 9.0    # dB, BG2 with 4 or 6 rows
EBN0_POLAR = 4.5        # dB, polar N = 1,024
EBN0_POLAR_SHORT = 4.0  # dB, polar up to 512
EBN0_RANDOM_MASK = 8.0  # dB, polar N = 1,024 with a random mask
EBN0_FAIL = -2.0        # dB, blocks that must run to their cap
CAP = 20


def ldpc_rate(rows):
    return model.INFO_COLUMNS / (model.INFO_COLUMNS - 2 + rows)


class Case:
    def __init__(self, name, config=model.Config()):
        self.name = name
        self.config = config
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.jobs = []
        self.llrs = []
        self.tag = 0x100 * (zlib.crc32(name.encode()) % 0x80)

    def next_tag(self):
        self.tag += 1
        return self.tag & 0xFFFF

    # DESCRIPTORS

    def descriptor(self, code, size, rows=0, cap=CAP, reserved=0):
        tag = self.next_tag()
        self.jobs.append(model.Descriptor(code, size, rows, cap, tag, reserved).word())
        return tag

    def mask(self, frozen):
        # Flags at N and above are random because the block must ignore them.
        flags = np.concatenate([frozen.astype(int),
                                self.rng.integers(0, 2, 64 * model.MASK_BEATS - len(frozen))])
        for beat in range(model.MASK_BEATS):
            chunk = flags[64 * beat:64 * beat + 64]
            self.jobs.append(sum(int(b) << i for i, b in enumerate(chunk)))

    # LLR BEATS

    def send(self, values, beats=None, last_at=None):
        count = -(-len(values) // model.LANES)
        beats = count if beats is None else beats
        last_at = beats - 1 if last_at is None else last_at
        padded = np.concatenate([values, self.rng.integers(-32, 32, beats * model.LANES - len(values))])
        for beat in range(beats):
            chunk = padded[beat * model.LANES:(beat + 1) * model.LANES]
            self.llrs.append((model.pack_llrs(chunk), beat == last_at))

    # BLOCKS

    def ldpc_block(self, zc, rows, ebn0=None, noiseless=False, punctured_zero=True, scale=SCALE):
        info = self.rng.integers(0, 2, model.INFO_COLUMNS * zc)
        word = model.ldpc_encode(zc, rows, info)
        if noiseless:
            llr = np.where(word == 0, SCALE, -SCALE)
        else:
            llr = model.bpsk_llrs(word, ebn0, ldpc_rate(rows), self.rng, scale)
        if punctured_zero:
            llr[:2 * zc] = 0
        return llr

    def ldpc(self, zc, rows, ebn0=None, cap=CAP, noiseless=False, punctured_zero=True,
             llr=None, reserved=0):
        if llr is None:
            llr = self.ldpc_block(zc, rows, ebn0, noiseless, punctured_zero)
        self.descriptor(model.CODE_LDPC, zc, rows, cap, reserved)
        self.send(llr)
        return llr

    def polar_block(self, n, info_bits, ebn0=None, noiseless=False, scale=SCALE):
        size = 1 << n
        frozen = model.frozen_set(size, info_bits)
        u = np.zeros(size, dtype=np.uint8)
        u[~frozen] = self.rng.integers(0, 2, info_bits)
        x = model.polar_encode(u)
        if noiseless:
            llr = np.where(x == 0, SCALE, -SCALE)
        else:
            llr = model.bpsk_llrs(x, ebn0, info_bits / size, self.rng, scale)
        return frozen, llr

    def polar(self, n, info_bits, ebn0=None, cap=CAP, noiseless=False, block=None,
              rows=0, reserved=0):
        frozen, llr = block if block is not None else self.polar_block(n, info_bits, ebn0, noiseless)
        self.descriptor(model.CODE_POLAR, n, rows, cap, reserved)
        self.mask(frozen)
        self.send(llr)
        return frozen, llr

    def illegal(self, code, size, rows=0):
        self.descriptor(code, size, rows)
        if code == model.CODE_POLAR:
            self.mask(np.ones(1, dtype=bool))

    # OUTPUT

    def results(self):
        return model.run(self.jobs, self.llrs, self.config)

    def write(self, directory):
        outs = model.output_beats(self.results())
        model.write_case(pathlib.Path(directory) / self.name, self.jobs, self.llrs, outs)
        return outs


def expect(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


# FAULT PROBES

class SaturatingAccumulator(model.LdpcDecoder):
    """Column sums saturated to 8 bits after every add, in row order, a fault that
    sat_degree23 must expose."""

    def phase2(self):
        code = self.code
        c2v = self.c2v()
        sums = self.channel.copy()
        for edge in range(len(code.edge_row)):
            target = code.variable[edge]
            sums[target] = np.clip(sums[target] + c2v[edge], -model.TOTAL_MAX, model.TOTAL_MAX)
        self.totals = sums


class IdleLaneCopy(model.LdpcDecoder):
    """Lane 26 of a variable word takes its c2v at a reverse rotation of 25 lanes from idle
    lane L + 1 instead of lane 1, a fault that rotation_z60 must expose. The idle lane
    repeats check lane 1, except that a forward rotation of L - 1 lanes brings it the same
    place of the next column. Exact up to the first phase 2, so for cap 1 only."""

    def __init__(self, code, channel):
        super().__init__(code, channel)
        self.hits = idle_lane_hits(code)

    def phase1(self, first):
        self.seen = self.totals.copy()
        return super().phase1(first)

    def phase2(self):
        code = self.code
        c2v = self.c2v()
        for edge, check, wrapped in self.hits:
            row = code.edge_row[edge]
            members = code.row_edges[row][code.row_edges[row] >= 0]
            inputs = self.seen[code.variable[members, check]]
            for place, member in enumerate(members):
                if member in wrapped:
                    inputs[place] = self.seen[code.variable[member, check] + code.zc]
            magnitude = np.abs(model.clamp(inputs))
            position = int(code.edge_position[edge])
            others = np.delete(np.arange(len(members)), position)
            sign = int((inputs[others] < 0).sum()) & 1
            size = (3 * int(magnitude[others].min())) >> 2
            c2v[edge, check] = -size if sign else size
        sums = self.channel + np.bincount(code.variable.ravel(), weights=c2v.ravel(),
                                          minlength=code.length).astype(np.int64)
        self.sums = sums
        self.totals = model.clamp(sums, model.TOTAL_MAX)


def idle_lane_hits(code, lane=26):
    # (edge, check, wrapping edges of its row) for every lane 26 that the edge reaches by a
    # reverse rotation of 25 lanes from a check word that some forward rotation of L - 1 feeds.
    words, lanes = model.interleave(code.zc)
    hits = []
    for edge in range(len(code.edge_row)):
        row = code.edge_row[edge]
        members = code.row_edges[row][code.row_edges[row] >= 0]
        quotient, rest = divmod(int(code.edge_shift[edge]), words)
        for word in range(words):
            if quotient + int(word < rest) != lane - 1:
                continue
            check_word = (word - rest) % words
            wrapped = []
            for member in members:
                q, r = divmod(int(code.edge_shift[member]), words)
                if q + int(check_word + r >= words) == lanes - 1:
                    wrapped.append(member)
            if wrapped and lane < lanes < model.LANES:
                value = lane * words + word
                hits.append((edge, (value - int(code.edge_shift[edge])) % code.zc, wrapped))
    return hits


def column_peak(code, llr, cap, column):
    decoder = model.LdpcDecoder(code, llr)
    peak = 0
    for iteration in range(cap + 1):
        if decoder.phase1(iteration == 0):
            break
        decoder.phase2()
        part = decoder.sums[column * code.zc:(column + 1) * code.zc]
        peak = max(peak, int(np.abs(part).max()))
    return peak


# CASES

def workload():
    case = Case("workload")
    for _ in range(4):
        case.ldpc(128, 42, EBN0_LOW_RATE)
        case.polar(10, 512, EBN0_POLAR)
    converged = [r.iterations for r in case.results() if r.converged]
    expect(len(converged) >= 6, "workload blocks do not converge")
    return [case]


def figures():
    cases = []
    source = Case("figure_ldpc")
    ldpc_llr = source.ldpc_block(128, 42, EBN0_FAIL)
    source = Case("figure_polar")
    polar_block = source.polar_block(10, 512, EBN0_FAIL)
    for cap in (2, 6):
        case = Case(f"figure_ldpc_cap{cap}")
        case.ldpc(128, 42, cap=cap, llr=ldpc_llr)
        cases.append(case)
        case = Case(f"figure_polar_cap{cap}")
        case.polar(10, 512, cap=cap, block=polar_block)
        cases.append(case)
    for case in cases:
        result = case.results()[0]
        expect(result.at_cap and not result.converged, f"{case.name} converges")
    return cases


def lifting():
    cases = []
    for zc in (120, 96, 80, 36, 8, 2):
        case = Case(f"lifting_z{zc}")
        shapes = [(4, EBN0_HIGH_RATE)] * 2 + [(42, EBN0_LOW_RATE)] * 2
        if zc == 2:
            shapes += [(6, EBN0_HIGH_RATE)] * 2
        for rows, ebn0 in shapes:
            case.ldpc(zc, rows, ebn0)
        cases.append(case)
    return cases


def polar_sizes():
    case = Case("polar_sizes")
    for n, info_bits in ((5, 16), (5, 9), (5, 24), (6, 32), (6, 20), (6, 48),
                         (8, 128), (8, 64), (8, 200), (9, 256)):
        case.polar(n, info_bits, EBN0_POLAR_SHORT)
    return [case]


def polar_odd_words():
    # Every 32 positions of the mask hold 15 or 17 information bits, so the bits of
    # each word start at a new offset in the output beats, odd after an odd word.
    case = Case("polar_odd_words")
    size = 1024
    frozen = np.ones(size, dtype=bool)
    for word in range(size // 32):
        count = int(case.rng.choice((15, 17)))
        frozen[32 * word + case.rng.choice(32, count, replace=False)] = False
    info_bits = int((~frozen).sum())
    u = np.zeros(size, dtype=np.uint8)
    u[~frozen] = case.rng.integers(0, 2, info_bits)
    llr = model.bpsk_llrs(model.polar_encode(u), EBN0_RANDOM_MASK, info_bits / size, case.rng)
    case.polar(10, info_bits, block=(frozen, llr))
    result = case.results()[0]
    expect(result.converged and np.array_equal(result.bits, u[~frozen]),
           "polar_odd_words does not decode")
    return [case]


def r1():
    pair = Case("r1_back_to_back")
    pair.ldpc(128, 42, noiseless=True, punctured_zero=False)
    pair.ldpc(128, 42, EBN0_LOW_RATE)
    pair.polar(10, 512, noiseless=True)
    pair.polar(10, 512, EBN0_POLAR)
    results = pair.results()
    expect(results[0].converged and results[0].iterations == 0, "noiseless block iterates")
    expect(results[1].iterations > 0, "second block stops at once")
    expect(results[3].iterations > 2, "second polar block stops early")

    cap0 = Case("r1_cap0")
    cap0.ldpc(128, 42, EBN0_LOW_RATE)
    cap0.ldpc(128, 42, EBN0_LOW_RATE, cap=0)
    cap0.ldpc(128, 42, cap=0, noiseless=True, punctured_zero=False)
    cap0.polar(10, 512, EBN0_POLAR)
    cap0.polar(10, 512, EBN0_POLAR, cap=0)
    results = cap0.results()
    expect(results[1].at_cap and not results[1].converged, "cap 0 block converges")
    expect(results[2].converged and results[2].iterations == 0, "clean cap 0 block")
    expect(results[4].at_cap and results[4].iterations == 0, "polar cap 0 block")
    return [pair, cap0]


def saturation():
    cases = []
    for name, value in (("sat_plus31", 31), ("sat_minus31", -31)):
        case = Case(name)
        case.ldpc(128, 42, llr=np.full(52 * 128, value))
        case.ldpc(8, 4, llr=np.full(14 * 8, value))
        frozen = model.frozen_set(1024, 512)
        case.polar(10, 512, block=(frozen, np.full(1024, value)))
        cases.append(case)

    # A coarse scale drives many channel values to -32, which must decode as -31. The
    # LDPC block needs a higher SNR at this scale to converge.
    case = Case("sat_minus32")
    ldpc_llr = case.ldpc(128, 42, llr=case.ldpc_block(128, 42, 8.0, scale=16))
    frozen, polar_llr = case.polar(10, 512, block=case.polar_block(10, 512, EBN0_POLAR, scale=16))
    expect((ldpc_llr == -32).sum() > 100 and (polar_llr == -32).sum() > 5,
           "too few -32 inputs")
    cases.append(case)

    cases.append(degree23())
    return cases


def degree23():
    # Column 1 is punctured and has degree 23 at 42 rows. With every other bit strong
    # and one weak error in a parity column, all its c2v are positive and its sum
    # passes 127 before the block converges.
    case = Case("sat_degree23")
    zc = 128
    code = model.ldpc_code(zc, 42)
    expect((code.edge_column == 1).sum() == 23, "column 1 degree is not 23")
    word = model.ldpc_encode(zc, 42, np.zeros(model.INFO_COLUMNS * zc, dtype=np.uint8))
    llr = np.where(word == 0, 31, -31)
    llr[:2 * zc] = 0
    llr[20 * zc + 5] = -1
    expect(column_peak(code, llr, CAP, 1) > model.TOTAL_MAX, "column 1 stays below 127")
    case.ldpc(zc, 42, llr=llr)

    # Column 1 lane 0 gets +23 from the first half of its rows and -23 from the rest,
    # each negative one made by a wrong degree-1 parity bit in that row. An adder that
    # saturates to 8 bits in row order ends negative where the true sum is not, and
    # cap 1 sends that decision out.
    shift = {(int(r), int(c)): int(s) for r, c, s in
             zip(code.edge_row, code.edge_column, code.edge_shift)}
    rows = [r for r in range(4, 42) if (r, 1) in shift and (r, 0) not in shift]
    llr = np.where(word == 0, 31, -31)
    llr[:2 * zc] = 0
    for row in rows[(len(rows) + 1) // 2:]:
        check = -shift[(row, 1)] % zc
        parity = model.INFO_COLUMNS + row
        llr[parity * zc + (check + shift[(row, parity)]) % zc] = -31
    good = model.decode_ldpc(code, llr, 1)
    bad = model.run_iterations(SaturatingAccumulator(code, llr), 1, True)
    expect(not np.array_equal(good.bits, bad.bits), "8-bit accumulation not caught")
    case.ldpc(zc, 42, llr=llr, cap=1)
    return case


def rotation():
    # At Zc 60 a column is two words of 30 lanes. Row 3's check 2 (word 0, lane 1) reads
    # punctured column 1 through a forward rotation of 29 lanes, and sends to column 2 value
    # 53 and column 5 value 52 (lane 26 of words 1 and 0) through a reverse rotation of 25.
    # Each block is clean but for one weak wrong bit at one of them, whose checks all have a
    # punctured input and send it 0, so the bit leaves wrong at cap 1.
    case = Case("rotation_z60")
    zc, rows = 60, 4
    code = model.ldpc_code(zc, rows)
    for column, value in ((2, 53), (5, 52)):
        word = model.ldpc_encode(zc, rows, case.rng.integers(0, 2, model.INFO_COLUMNS * zc))
        llr = np.where(word == 0, SCALE, -SCALE)
        llr[:2 * zc] = 0
        target = column * zc + value
        llr[target] = 1 if word[target] else -1
        case.ldpc(zc, rows, cap=1, llr=llr)
        good = model.decode_ldpc(code, llr, 1)
        bad = model.run_iterations(IdleLaneCopy(code, llr), 1, True)
        expect(good.bits[target] != word[target], f"bit {target} of rotation_z60 decodes right")
        expect(not np.array_equal(good.bits, bad.bits), "idle lane copy not caught")
    return [case]


def illegal():
    case = Case("illegal")
    case.ldpc(8, 4, EBN0_HIGH_RATE)
    case.illegal(2, 8, 4)
    case.polar(6, 32, EBN0_POLAR_SHORT)
    case.illegal(3, 128, 42)
    case.illegal(model.CODE_LDPC, 17, 10)
    case.illegal(model.CODE_LDPC, 34, 10)
    case.illegal(model.CODE_LDPC, 144, 10)
    case.illegal(model.CODE_LDPC, 0, 10)
    case.illegal(model.CODE_LDPC, 8, 3)
    case.illegal(model.CODE_LDPC, 8, 43)
    reserved = (0xA5A5 << 48) | (3 << 30) | (3 << 22) | (0x3F << 2)
    case.ldpc(36, 42, EBN0_LOW_RATE, reserved=reserved)
    case.illegal(model.CODE_POLAR, 4)
    case.illegal(model.CODE_POLAR, 11)
    case.polar(5, 16, EBN0_POLAR_SHORT, rows=42, reserved=reserved)
    case.ldpc(2, 6, EBN0_HIGH_RATE)
    results = case.results()
    expect([r.illegal for r in results] == [False, True, False] + [True] * 7 + [False]
           + [True] * 2 + [False] * 2, "illegal pattern")
    return [case]


def length():
    case = Case("length")
    for code, build in ((model.CODE_LDPC, lambda: case.ldpc_block(36, 10, EBN0_HIGH_RATE)),
                        (model.CODE_POLAR, lambda: case.polar_block(8, 128, EBN0_POLAR_SHORT))):
        for shift in (-1, +1, 0):
            if code == model.CODE_LDPC:
                llr = build()
                case.descriptor(code, 36, 10)
            else:
                frozen, llr = build()
                case.descriptor(code, 8)
                case.mask(frozen)
            beats = -(-len(llr) // model.LANES) + shift
            case.send(llr[:beats * model.LANES], beats=beats)

    # One-beat block sent with an extra beat, then a clean one.
    for beats in (2, 1):
        frozen, llr = case.polar_block(5, 16, EBN0_POLAR_SHORT)
        case.descriptor(model.CODE_POLAR, 5)
        case.mask(frozen)
        case.send(llr, beats=beats)
    errors = [r.length_error for r in case.results()]
    expect(errors == [True, True, False, True, True, False, True, False], "length pattern")
    return [case]


def config():
    early = Case("config_early_stop_0", model.Config(early_stop=False))
    early.ldpc(128, 42, cap=4, noiseless=True, punctured_zero=False)
    early.ldpc(128, 42, EBN0_LOW_RATE, cap=9)
    early.ldpc(128, 42, EBN0_FAIL, cap=3)
    early.polar(10, 512, EBN0_POLAR, cap=8)
    early.polar(6, 32, EBN0_POLAR_SHORT, cap=0)
    results = early.results()
    expect(all(r.at_cap for r in results), "early stop 0 block stops early")
    expect(results[0].converged and results[1].converged, "clean block at cap")

    limit = Case("config_iteration_limit_3", model.Config(iteration_limit=3))
    limit.ldpc(128, 42, EBN0_FAIL, cap=63)
    limit.ldpc(128, 42, EBN0_FAIL, cap=2)
    limit.ldpc(128, 42, EBN0_LOW_RATE, cap=20)
    limit.polar(10, 512, EBN0_FAIL, cap=10)
    limit.ldpc(8, 42, cap=20, noiseless=True)
    results = limit.results()
    expect([r.iterations for r in results][:4] == [3, 2, 3, 3], "iteration limit")
    expect(results[4].converged and results[4].iterations < 3, "block within the limit")
    return [early, limit]


GROUPS = (workload, figures, lifting, rotation, polar_sizes, polar_odd_words, r1, saturation, illegal,
          length, config)


def all_cases():
    return [case for group in GROUPS for case in group()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases of ulva_fec.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES,
                        help=f"output folder (default {CASES.relative_to(ROOT)})")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args(argv)

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            names = []
            for case in all_cases():
                case.write(scratch)
                names.append(case.name)
            stale = []
            for name in names:
                for suffix in (".job.hex", ".llr.hex", ".out.hex", ".len.hex"):
                    fresh = pathlib.Path(scratch, name + suffix).read_text()
                    kept = args.out / (name + suffix)
                    if not kept.exists() or kept.read_text() != fresh:
                        stale.append(kept.name)
            for name in stale:
                print("STALE", name)
            print(f"{len(names)} cases, {len(stale)} stale files")
            return 1 if stale else 0

    args.out.mkdir(parents=True, exist_ok=True)
    for case in all_cases():
        outs = case.write(args.out)
        results = case.results()
        decoded = [r for r in results if not (r.illegal or r.length_error)]
        iterations = [r.iterations for r in decoded]
        print(f"{case.name:26s} blocks {len(results):2d} beats job {len(case.jobs):4d} "
              f"llr {len(case.llrs):5d} out {len(outs):4d} "
              f"converged {sum(r.converged for r in decoded)}/{len(decoded)} "
              f"iterations {iterations}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
