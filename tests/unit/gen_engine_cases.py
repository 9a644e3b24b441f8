#!/usr/bin/env python3
"""Writes block cases and expected packer beats for the engine unit bench."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import ulva_model as model  # noqa: E402

LANES = 32
HEADER, WORD, STATUS = 0, 1, 2


def llr_words(values):
    values = list(values) + [0] * (-len(values) % LANES)
    return [model.pack_llrs(values[i:i + LANES]) for i in range(0, len(values), LANES)]


def ldpc_channel(rng, zc, rows, snr, clean=False):
    code = model.ldpc_code(zc, rows)
    info = rng.integers(0, 2, code.info_bits, dtype=np.uint8)
    word = model.ldpc_encode(zc, rows, info)
    if clean:
        channel = np.where(word == 1, -20, 20)
    else:
        channel = model.bpsk_llrs(word, snr, code.info_bits / code.length, rng)
    channel[:2 * zc] = 0
    return model.clamp(channel)


def ldpc_block(rng, zc, rows, cap, snr, early=1, limit=63, tag=1, clean=False, channel=None):
    code = model.ldpc_code(zc, rows)
    if channel is None:
        channel = ldpc_channel(rng, zc, rows, snr, clean)
    result = model.decode_ldpc(code, channel, min(cap, limit), bool(early))
    words, lanes = model.interleave(zc)
    memory = dict(enumerate(llr_words(channel)))
    beats = [(HEADER, zc | words << 8 | lanes << 16, (1 << 64) - 1)]
    keep = (1 << lanes) - 1
    for column in range(10):
        for w in range(words):
            bits = 0
            for lane in range(lanes):
                bits |= int(result.bits[column * zc + lane * words + w]) << lane
            beats.append((WORD, bits | keep << 32, keep | 0xFFFFFFFF << 32))
    status = model.BlockResult(tag, 0, result.iterations, result.converged, result.at_cap,
                               bits=result.bits).status()
    beats.append((STATUS, status, (1 << 64) - 1))
    head = dict(code=0, size=zc, rows=rows, cap=cap, tag=tag, info=code.info_bits,
                illegal=0, length_error=0, early=early, limit=limit)
    return head, memory, beats, result


def polar_block(rng, order, info_bits, cap, snr, early=1, limit=63, tag=2):
    size = 1 << order
    frozen = model.frozen_set(size, info_bits)
    u = np.zeros(size, dtype=np.uint8)
    u[~frozen] = rng.integers(0, 2, info_bits, dtype=np.uint8)
    x = model.polar_encode(u)
    channel = model.clamp(model.bpsk_llrs(x, snr, info_bits / size, rng))
    result = model.decode_polar(channel, frozen, min(cap, limit), bool(early))
    decisions = np.zeros(size, dtype=np.uint8)
    decisions[~frozen] = result.bits
    memory = dict(enumerate(llr_words(channel)))
    mask = [0] * 16
    for position in range(size):
        if frozen[position]:
            mask[position // 64] |= 1 << (position % 64)
    for beat in range(16):
        memory[224 + beat] = mask[beat]
    beats = [(HEADER, 1 << 24, (1 << 64) - 1)]
    for x_word in range(size // LANES):
        bits = sum(int(decisions[x_word * LANES + l]) << l for l in range(LANES))
        keep = sum(int(not frozen[x_word * LANES + l]) << l for l in range(LANES))
        beats.append((WORD, bits | keep << 32, keep | 0xFFFFFFFF << 32))
    status = model.BlockResult(tag, 1, result.iterations, result.converged, result.at_cap,
                               bits=result.bits).status()
    beats.append((STATUS, status, (1 << 64) - 1))
    head = dict(code=1, size=order, rows=0, cap=cap, tag=tag, info=info_bits,
                illegal=0, length_error=0, early=early, limit=limit)
    return head, memory, beats, result


def error_block(code, size, illegal, length_error, tag):
    status = tag | illegal << 24 | length_error << 25 | code << 26
    beats = [(HEADER, code << 24, (1 << 64) - 1), (STATUS, status, (1 << 64) - 1)]
    head = dict(code=code, size=size, rows=4, cap=5, tag=tag, info=0, illegal=illegal,
                length_error=length_error, early=1, limit=63)
    return head, {}, beats, None


def write(path, blocks):
    lines = []
    for head, memory, beats, _ in blocks:
        lines.append("B %x %x %x %x %x %x %x %x %x %x %x %x" % (
            head["code"], head["size"], head["rows"], head["cap"], head["tag"], head["info"],
            head["illegal"], head["length_error"], head["early"], head["limit"],
            len(memory), len(beats)))
        for address, data in sorted(memory.items()):
            lines.append("M %x %x" % (address, data))
        for kind, data, care in beats:
            lines.append("O %x %x %x" % (kind, data, care))
    lines.append("E")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "engine" / "cases"))
    parser.add_argument("--every-size", action="store_true",
                        help="also write every lifting size with every row count")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)
    large = ldpc_channel(rng, 128, 42, 0.3)
    suites = {
        "ldpc_small": [
            ldpc_block(rng, 8, 42, 12, 1.0, tag=11),
            ldpc_block(rng, 2, 4, 5, 1.0, tag=12),
            ldpc_block(rng, 36, 20, 8, 1.5, tag=13),
            ldpc_block(rng, 72, 6, 6, 2.0, tag=14),
            ldpc_block(rng, 120, 10, 4, 1.5, tag=15),
            ldpc_block(rng, 15, 30, 10, 0.5, early=0, tag=16),
            ldpc_block(rng, 80, 8, 0, 2.0, tag=17),
            ldpc_block(rng, 104, 5, 3, 2.0, tag=18, clean=True),
            error_block(0, 8, 1, 0, 19),
            error_block(1, 7, 0, 1, 20),
        ],
        # same channel at two caps, so that load and unload cancel in the difference
        "ldpc_large": [
            ldpc_block(rng, 128, 42, 4, 0.3, early=0, tag=21, channel=large),
            ldpc_block(rng, 128, 42, 5, 0.3, early=0, tag=22, channel=large),
        ],
        "polar": [
            polar_block(rng, 5, 12, 6, 2.0, tag=31),
            polar_block(rng, 6, 30, 8, 2.0, tag=32),
            polar_block(rng, 8, 100, 10, 2.0, tag=33),
            polar_block(rng, 9, 200, 5, 2.0, early=0, tag=34),
        ],
        "polar_large": [
            polar_block(rng, 10, 300, 20, 2.5, tag=43),
            polar_block(rng, 10, 500, 3, 1.5, early=0, tag=41),
            polar_block(rng, 10, 500, 4, 1.5, early=0, tag=42),
        ],
    }
    sweep = []
    for number, zc in enumerate(model.lifting_sizes()):
        rows = int(rng.integers(4, 43))
        cap = int(rng.integers(0, 7))
        sweep.append(ldpc_block(rng, zc, rows, cap, float(rng.uniform(0.5, 3.0)),
                                early=int(rng.integers(0, 2)), limit=int(rng.integers(2, 64)),
                                tag=100 + number))
    suites["ldpc_sweep"] = sweep
    polar_sweep = []
    for number, order in enumerate([5, 6, 7, 8, 9, 10, 5, 7, 9, 10]):
        size = 1 << order
        info = int(rng.integers(1, size))
        polar_sweep.append(polar_block(rng, order, info, int(rng.integers(0, 9)),
                                       float(rng.uniform(0.5, 4.0)),
                                       early=int(rng.integers(0, 2)),
                                       limit=int(rng.integers(1, 64)), tag=200 + number))
    suites["polar_sweep"] = polar_sweep
    if args.every_size:
        suites["ldpc_every"] = [ldpc_block(rng, zc, rows, 1, 2.0, early=0, tag=rows)
                                for zc in model.lifting_sizes() for rows in range(4, 43)]
    for name, blocks in suites.items():
        for head, _, _, result in blocks:
            if result is not None and name != "ldpc_every":
                print(f"{name}: tag {head['tag']} iterations {result.iterations} "
                      f"converged {int(result.converged)} at_cap {int(result.at_cap)}")
        write(out / f"{name}.txt", blocks)


if __name__ == "__main__":
    main()
