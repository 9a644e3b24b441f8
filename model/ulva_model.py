#!/usr/bin/env python3
import argparse
import dataclasses
import functools
import pathlib
import sys

import numpy as np
from py3gpp.helper import generate_5g_ranking
from py3gpp.nrDLSCHInfo import getZarray
from py3gpp.nrLDPCEncode import _load_basegraph

# NUMBER FORMATS
LLR_MAX = 31            # channel LLRs, v2c and polar messages
TOTAL_MAX = 127         # stored column total
MIN_START = 31          # min2 of a row word's first edge
LANES = 32
LLR_BITS = 6
MASK_BEATS = 16
INFO_COLUMNS = 10
BASE_ROWS = 42

CODE_LDPC = 0
CODE_POLAR = 1


def clamp(values, limit=LLR_MAX):
    return np.clip(values, -limit, limit)


def hard(values):
    return (np.asarray(values) < 0).astype(np.uint8)


# BASE GRAPH 2

@functools.cache
def lifting_sizes():
    return tuple(sorted(z for row in getZarray() for z in row if z <= 128))


def set_index(zc):
    for index, row in enumerate(getZarray()):
        if zc in row:
            return index
    raise ValueError(f"{zc} is not an NR lifting size")


@functools.cache
def base_matrix(index):
    return _load_basegraph(index, 2).astype(int)


@dataclasses.dataclass(frozen=True)
class LdpcCode:
    zc: int
    rows: int
    edge_row: np.ndarray      # edges in row order, columns ascending in a row
    edge_column: np.ndarray
    edge_shift: np.ndarray    # table value modulo Zc
    edge_position: np.ndarray # p: the edge's place in its row
    row_edges: np.ndarray     # rows x 10 edge numbers, -1 past the row degree
    variable: np.ndarray      # edges x Zc variable index of check (r, j)

    @property
    def columns(self):
        return INFO_COLUMNS + self.rows

    @property
    def length(self):
        return self.columns * self.zc

    @property
    def info_bits(self):
        return INFO_COLUMNS * self.zc


@functools.cache
def ldpc_code(zc, rows):
    if zc not in lifting_sizes() or not 4 <= rows <= BASE_ROWS:
        raise ValueError(f"no BG2 code for Zc {zc} with {rows} rows")
    matrix = base_matrix(set_index(zc))[:rows, :INFO_COLUMNS + rows]
    edge_row, edge_column = np.nonzero(matrix >= 0)
    edge_shift = matrix[edge_row, edge_column] % zc
    edge_position = np.zeros(len(edge_row), dtype=int)
    row_edges = np.full((rows, 10), -1, dtype=int)
    for row in range(rows):
        members = np.flatnonzero(edge_row == row)
        edge_position[members] = np.arange(len(members))
        row_edges[row, :len(members)] = members
    lane = np.arange(zc)
    variable = edge_column[:, None] * zc + (lane[None, :] + edge_shift[:, None]) % zc
    return LdpcCode(zc, rows, edge_row, edge_column, edge_shift, edge_position,
                    row_edges, variable)


def interleave(zc):
    for words in (1, 2, 3, 4):
        if zc % words == 0 and zc // words <= LANES:
            return words, zc // words
    raise ValueError(f"Zc {zc} does not fit {LANES} lanes")


def ldpc_syndrome(code, bits):
    bits = np.asarray(bits, dtype=np.uint8)
    checks = np.zeros((code.rows, code.zc), dtype=np.uint8)
    np.bitwise_xor.at(checks, code.edge_row, bits[code.variable])
    return checks


# LDPC ENCODER

@functools.cache
def _core_solver(zc):
    # Parity columns 10 to 13 against rows 0 to 3, as bit rows for elimination.
    code = ldpc_code(zc, 4)
    size = 4 * zc
    rows = [0] * size
    for edge in range(len(code.edge_row)):
        column = code.edge_column[edge]
        if column < INFO_COLUMNS:
            continue
        for j in range(zc):
            check = int(code.edge_row[edge]) * zc + j
            rows[check] |= 1 << int(code.variable[edge, j] - INFO_COLUMNS * zc)
    return rows


def _solve_gf2(matrix_rows, rhs, size):
    rows = [row | (int(bit) << size) for row, bit in zip(matrix_rows, rhs)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i] >> column & 1)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column and rows[i] >> column & 1:
                rows[i] ^= rows[column]
    return np.array([row >> size & 1 for row in rows], dtype=np.uint8)


def ldpc_encode(zc, rows, info):
    code = ldpc_code(zc, rows)
    info = np.asarray(info, dtype=np.uint8)
    if info.shape != (code.info_bits,):
        raise ValueError(f"need {code.info_bits} information bits")
    word = np.zeros(code.length, dtype=np.uint8)
    word[:code.info_bits] = info

    core = ldpc_code(zc, 4)
    partial = ldpc_syndrome(core, np.concatenate([info, np.zeros(4 * zc, np.uint8)]))
    word[code.info_bits:code.info_bits + 4 * zc] = _solve_gf2(
        _core_solver(zc), partial.ravel(), 4 * zc)

    # Extension rows each add one parity column, reached by a plain rotation.
    for row in range(4, rows):
        members = code.row_edges[row][code.row_edges[row] >= 0]
        rhs = np.zeros(zc, dtype=np.uint8)
        for edge in members[:-1]:
            rhs ^= word[code.variable[edge]]
        last = members[-1]
        assert code.edge_column[last] == INFO_COLUMNS + row
        word[code.variable[last]] = rhs
    return word


# LDPC DECODER

@dataclasses.dataclass
class DecodeResult:
    bits: np.ndarray
    iterations: int
    converged: bool
    at_cap: bool


@functools.cache
def _parity_table():
    table = np.zeros(1 << 10, dtype=np.int64)
    for value in range(1 << 10):
        table[value] = bin(value).count("1") & 1
    return table


def c2v_value(min1, min2, index, signs, position):
    magnitude = np.where(index == position, min2, min1)
    magnitude = (3 * magnitude) >> 2
    sign = _parity_table()[signs] ^ ((signs >> position) & 1)
    return np.where(sign == 1, -magnitude, magnitude)


class LdpcDecoder:
    def __init__(self, code, channel):
        self.code = code
        self.channel = clamp(np.asarray(channel, dtype=np.int64))
        shape = (code.rows, code.zc)
        self.min1 = np.zeros(shape, dtype=np.int64)
        self.min2 = np.zeros(shape, dtype=np.int64)
        self.index = np.zeros(shape, dtype=np.int64)
        self.signs = np.zeros(shape, dtype=np.int64)
        self.totals = self.channel.copy()

    def c2v(self):
        code = self.code
        row = code.edge_row
        position = code.edge_position[:, None]
        return c2v_value(self.min1[row], self.min2[row], self.index[row],
                         self.signs[row], position)

    def phase1(self, first):
        code = self.code
        totals = self.totals[code.variable]
        old = np.zeros_like(totals) if first else self.c2v()
        v2c = clamp(totals - old)
        magnitude = np.abs(v2c)
        negative = (v2c < 0).astype(np.int64)

        first_edge = code.row_edges[:, 0]
        self.min1 = magnitude[first_edge].copy()
        self.min2 = np.full_like(self.min1, MIN_START)
        self.index = np.zeros_like(self.min1)
        self.signs = negative[first_edge].copy()
        for position in range(1, code.row_edges.shape[1]):
            edges = code.row_edges[:, position]
            present = (edges >= 0)[:, None]
            value = magnitude[edges]
            below1 = present & (value < self.min1)
            below2 = present & ~below1 & (value < self.min2)
            self.min2 = np.where(below1, self.min1, np.where(below2, value, self.min2))
            self.min1 = np.where(below1, value, self.min1)
            self.index = np.where(below1, position, self.index)
            self.signs = self.signs | np.where(present, negative[edges] << position, 0)

        checks = np.zeros((code.rows, code.zc), dtype=np.uint8)
        np.bitwise_xor.at(checks, code.edge_row, hard(totals))
        return not checks.any()

    def phase2(self):
        code = self.code
        sums = self.channel + np.bincount(code.variable.ravel(),
                                          weights=self.c2v().ravel(),
                                          minlength=code.length).astype(np.int64)
        self.sums = sums
        self.totals = clamp(sums, TOTAL_MAX)

    def decisions(self):
        return hard(self.totals[:self.code.info_bits])


def run_iterations(decoder, cap, early_stop):
    iteration = 0
    while True:
        clean = decoder.phase1(iteration == 0)
        if clean and early_stop:
            return DecodeResult(decoder.decisions(), iteration, True, False)
        if iteration == cap:
            return DecodeResult(decoder.decisions(), iteration, clean, True)
        decoder.phase2()
        iteration += 1


def decode_ldpc(code, channel, cap, early_stop=True):
    return run_iterations(LdpcDecoder(code, channel), cap, early_stop)


class LdpcReference:
    """Edge by edge in the interleaved word and lane layout, for cross-checking."""

    def __init__(self, code, channel):
        self.code = code
        self.words, self.lanes = interleave(code.zc)
        self.channel = [max(-LLR_MAX, min(LLR_MAX, int(x))) for x in channel]
        self.totals = [[[self.channel[c * code.zc + l * self.words + w]
                         for l in range(self.lanes)]
                        for w in range(self.words)]
                       for c in range(code.columns)]
        self.state = [[None] * self.words for _ in range(code.rows)]
        self.row_list = [[(int(code.edge_column[e]), int(code.edge_shift[e]))
                          for e in code.row_edges[r] if e >= 0]
                         for r in range(code.rows)]

    @staticmethod
    def rebuild(state, position):
        min1, min2, index, signs = state
        magnitude = (3 * (min2 if index == position else min1)) >> 2
        sign = (bin(signs).count("1") - (signs >> position & 1)) & 1
        return -magnitude if sign else magnitude

    def phase1(self, first):
        clean = True
        for row, edges in enumerate(self.row_list):
            for word in range(self.words):
                old = self.state[row][word]
                new = [None] * self.lanes
                parity = [0] * self.lanes
                for position, (column, shift) in enumerate(edges):
                    q, r = divmod(shift, self.words)
                    carry = 1 if word + r >= self.words else 0
                    source = self.totals[column][(word + r) % self.words]
                    for lane in range(self.lanes):
                        total = source[(lane + q + carry) % self.lanes]
                        parity[lane] ^= int(total < 0)
                        c2v = 0 if first else self.rebuild(old[lane], position)
                        v2c = max(-LLR_MAX, min(LLR_MAX, total - c2v))
                        magnitude, negative = abs(v2c), int(v2c < 0)
                        if position == 0:
                            new[lane] = [magnitude, MIN_START, 0, negative]
                            continue
                        state = new[lane]
                        if magnitude < state[0]:
                            state[1], state[0], state[2] = state[0], magnitude, position
                        elif magnitude < state[1]:
                            state[1] = magnitude
                        state[3] |= negative << position
                self.state[row][word] = [tuple(s) for s in new]
                clean = clean and not any(parity)
        return clean

    def phase2(self):
        columns = [[] for _ in range(self.code.columns)]
        for row, edges in enumerate(self.row_list):
            for position, (column, shift) in enumerate(edges):
                columns[column].append((row, shift, position))
        for column, edges in enumerate(columns):
            for word in range(self.words):
                sums = [self.channel[column * self.code.zc + l * self.words + word]
                        for l in range(self.lanes)]
                for row, shift, position in edges:
                    q, r = divmod(shift, self.words)
                    borrow = 1 if word < r else 0
                    source = self.state[row][(word - r) % self.words]
                    for lane in range(self.lanes):
                        sums[lane] += self.rebuild(source[(lane - q - borrow) % self.lanes],
                                                   position)
                self.totals[column][word] = [max(-TOTAL_MAX, min(TOTAL_MAX, s))
                                             for s in sums]

    def flat_totals(self):
        out = np.zeros(self.code.length, dtype=np.int64)
        for column in range(self.code.columns):
            for word in range(self.words):
                for lane in range(self.lanes):
                    out[column * self.code.zc + lane * self.words + word] = \
                        self.totals[column][word][lane]
        return out

    def decisions(self):
        return hard(self.flat_totals()[:self.code.info_bits])


def decode_ldpc_reference(code, channel, cap, early_stop=True):
    return run_iterations(LdpcReference(code, channel), cap, early_stop)


# POLAR CODE

def frozen_set(size, info_bits):
    frozen = np.ones(size, dtype=bool)
    frozen[generate_5g_ranking(int(info_bits), int(size))[1]] = False
    return frozen


def polar_encode(u):
    x = np.array(u, dtype=np.uint8)
    span = 1
    while span < len(x):
        for start in range(0, len(x), 2 * span):
            x[start:start + span] ^= x[start + span:start + 2 * span]
        span *= 2
    return x


def _pairs(size, stage):
    index = np.arange(size)
    upper = index[(index >> stage) & 1 == 0]
    return upper, upper + (1 << stage)


def _f(a, b):
    sign = np.where((a < 0) ^ (b < 0), -1, 1)
    return sign * np.minimum(np.abs(a), np.abs(b))


def decode_polar(channel, frozen, cap, early_stop=True):
    channel = clamp(np.asarray(channel, dtype=np.int64))
    frozen = np.asarray(frozen, dtype=bool)
    size = len(channel)
    stages = size.bit_length() - 1
    left = [None] * (stages + 1)
    left[stages] = channel
    right = [np.zeros(size, dtype=np.int64) for _ in range(stages + 1)]
    right[0] = np.where(frozen, LLR_MAX, 0)

    iteration = 0
    stable = 0
    previous = None
    while True:
        # L sweep
        for stage in range(stages - 1, -1, -1):
            i, j = _pairs(size, stage)
            upper, lower = left[stage + 1][i], left[stage + 1][j]
            column = np.empty(size, dtype=np.int64)
            column[i] = _f(upper, clamp(lower + right[stage][j]))
            column[j] = clamp(_f(upper, right[stage][i]) + lower)
            left[stage] = column
        decisions = hard(left[0] + right[0])

        if iteration == 0 or not np.array_equal(decisions, previous):
            stable = 0
        else:
            stable += 1
        previous = decisions
        if stable >= 2 and early_stop:
            return DecodeResult(decisions[~frozen], iteration, True, False)
        if iteration == cap:
            return DecodeResult(decisions[~frozen], iteration, stable >= 2, True)

        # R sweep
        for stage in range(stages - 1):
            i, j = _pairs(size, stage)
            own_upper, own_lower = right[stage][i], right[stage][j]
            column = np.empty(size, dtype=np.int64)
            column[i] = _f(own_upper, clamp(left[stage + 1][j] + own_lower))
            column[j] = clamp(_f(left[stage + 1][i], own_upper) + own_lower)
            right[stage + 1] = column
        iteration += 1


# CHANNEL

def bpsk_llrs(bits, ebn0_db, rate, rng, scale=4):
    """BPSK over AWGN, quantized so that one LLR step is 1/scale of the amplitude."""
    esn0 = rate * 10 ** (ebn0_db / 10)
    sigma = np.sqrt(1 / (2 * esn0))
    received = 1 - 2 * np.asarray(bits, dtype=float) + sigma * rng.standard_normal(len(bits))
    return np.clip(np.rint(scale * received), -32, 31).astype(np.int64)


# DESCRIPTORS AND BEATS

@dataclasses.dataclass
class Descriptor:
    code: int
    size: int
    rows: int = 0
    cap: int = 63
    tag: int = 0
    reserved: int = 0   # bits that the block ignores, placed as they arrive

    @classmethod
    def parse(cls, word):
        reserved = word & ~((3 << 0) | (0xFF << 8) | (0x3F << 16) | (0x3F << 24) | (0xFFFF << 32))
        return cls(word & 3, word >> 8 & 0xFF, word >> 16 & 0x3F, word >> 24 & 0x3F,
                   word >> 32 & 0xFFFF, reserved)

    def word(self):
        return (self.code | self.size << 8 | self.rows << 16 | self.cap << 24
                | self.tag << 32 | self.reserved)

    @property
    def legal(self):
        if self.code == CODE_LDPC:
            return self.size in lifting_sizes() and 4 <= self.rows <= BASE_ROWS
        if self.code == CODE_POLAR:
            return 5 <= self.size <= 10
        return False

    @property
    def length(self):
        if self.code == CODE_LDPC:
            return (INFO_COLUMNS + self.rows) * self.size
        return 1 << self.size

    @property
    def beats(self):
        return -(-self.length // LANES)


@dataclasses.dataclass
class Config:
    job_enable: bool = True
    early_stop: bool = True
    iteration_limit: int = 63


@dataclasses.dataclass
class BlockResult:
    tag: int
    code: int
    iterations: int = 0
    converged: bool = False
    at_cap: bool = False
    illegal: bool = False
    length_error: bool = False
    bits: np.ndarray = dataclasses.field(default_factory=lambda: np.zeros(0, np.uint8))

    def status(self):
        return (self.tag | self.iterations << 16 | self.converged << 22 | self.at_cap << 23
                | self.illegal << 24 | self.length_error << 25 | self.code << 26
                | len(self.bits) << 32)

    def beats(self):
        out = []
        for start in range(0, len(self.bits), 64):
            chunk = self.bits[start:start + 64]
            out.append((sum(int(b) << i for i, b in enumerate(chunk)), False))
        out.append((self.status(), True))
        return out


def unpack_llrs(beat):
    values = [(beat >> (LLR_BITS * lane)) & 0x3F for lane in range(LANES)]
    return [max(v - 64 if v & 0x20 else v, -LLR_MAX) for v in values]


def pack_llrs(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (int(value) & 0x3F) << (LLR_BITS * lane)
    return word


def mask_flags(mask_beats, size):
    return np.array([(mask_beats[p // 64] >> (p % 64)) & 1 for p in range(size)], dtype=bool)


def run(job_beats, llr_beats, config=Config()):
    """Decode a job stream and an LLR stream as the ports see them."""
    if not config.job_enable:
        return []
    results = []
    jobs = iter(job_beats)
    llrs = iter(llr_beats)
    for word in jobs:
        descriptor = Descriptor.parse(word)
        mask = None
        if descriptor.code == CODE_POLAR:
            mask = [next(jobs) for _ in range(MASK_BEATS)]
        code_bit = int(descriptor.code == CODE_POLAR)
        if not descriptor.legal:
            results.append(BlockResult(descriptor.tag, code_bit, illegal=True))
            continue

        values = []
        counted = descriptor.beats
        taken = 0
        length_error = False
        while True:
            data, last = next(llrs)
            taken += 1
            if taken <= counted:
                values.extend(unpack_llrs(data))
            if taken == counted and last:
                break
            if last:
                length_error = True
                break
        if length_error:
            results.append(BlockResult(descriptor.tag, code_bit, length_error=True))
            continue

        cap = min(descriptor.cap, config.iteration_limit)
        channel = np.array(values[:descriptor.length], dtype=np.int64)
        if descriptor.code == CODE_LDPC:
            outcome = decode_ldpc(ldpc_code(descriptor.size, descriptor.rows), channel,
                                  cap, config.early_stop)
        else:
            frozen = mask_flags(mask, descriptor.length)
            outcome = decode_polar(channel, frozen, cap, config.early_stop)
        results.append(BlockResult(descriptor.tag, code_bit, outcome.iterations,
                                   outcome.converged, outcome.at_cap, bits=outcome.bits))
    if next(llrs, None) is not None:
        raise ValueError("LLR beats left over after the last job")
    return results


def output_beats(results):
    return [beat for result in results for beat in result.beats()]


# CASE FILES

JOB_DIGITS = 16
LLR_DIGITS = 49
OUT_DIGITS = 17
GENERATED = "// generated by model/gen_cases.py"


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    lines = [GENERATED] + [f"{value:0{digits}x}" for value in values]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def split_last(values, width):
    return [(value & ((1 << width) - 1), bool(value >> width & 1)) for value in values]


def join_last(beats, width):
    return [data | int(last) << width for data, last in beats]


def read_case(prefix):
    prefix = str(prefix)
    jobs = read_hex(prefix + ".job.hex")
    llrs = split_last(read_hex(prefix + ".llr.hex"), 192)
    out_path = pathlib.Path(prefix + ".out.hex")
    outs = split_last(read_hex(out_path), 64) if out_path.exists() else None
    return jobs, llrs, outs


def write_case(prefix, jobs, llrs, outs):
    prefix = str(prefix)
    write_hex(prefix + ".job.hex", jobs, JOB_DIGITS)
    write_hex(prefix + ".llr.hex", join_last(llrs, 192), LLR_DIGITS)
    write_hex(prefix + ".out.hex", join_last(outs, 64), OUT_DIGITS)
    write_hex(prefix + ".len.hex", [len(jobs), len(llrs), len(outs)], 1)


def compare_beats(expected, actual):
    problems = []
    for number, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"beat {number}: expected {want[0]:016x} last {int(want[1])}, "
                            f"got {got[0]:016x} last {int(got[1])}")
    if len(expected) != len(actual):
        problems.append(f"expected {len(expected)} beats, got {len(actual)}")
    return problems


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Decode a case's job and LLR streams as ulva_fec does, "
                    "and compare with its expected output beats.")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--early-stop", type=int, choices=(0, 1), default=1,
                        help="CONFIG early stop bit (reset 1)")
    parser.add_argument("--iteration-limit", type=int, default=63,
                        help="CONFIG iteration limit (reset 63)")
    parser.add_argument("--write", metavar="FILE",
                        help="write the decoded output beats in .out.hex format")
    parser.add_argument("--quiet", action="store_true", help="no per-block lines")
    args = parser.parse_args(argv)

    jobs, llrs, expected = read_case(args.case)
    config = Config(early_stop=bool(args.early_stop), iteration_limit=args.iteration_limit)
    results = run(jobs, llrs, config)
    beats = output_beats(results)
    if not args.quiet:
        for result in results:
            print(f"tag {result.tag:5d} code {result.code} K {len(result.bits):5d} "
                  f"iterations {result.iterations:2d} converged {int(result.converged)} "
                  f"at_cap {int(result.at_cap)} illegal {int(result.illegal)} "
                  f"length_error {int(result.length_error)}")
    if args.write:
        write_hex(args.write, join_last(beats, 64), OUT_DIGITS)
    if expected is None:
        print(f"{len(beats)} output beats, no expected file")
        return 0
    problems = compare_beats(expected, beats)
    for problem in problems[:10]:
        print("MISMATCH", problem)
    print(f"{len(beats)} output beats, {'MATCH' if not problems else 'DIFFER'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
