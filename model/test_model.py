import pathlib

import numpy as np
import py3gpp
import pytest

import gen_cases
import schedule
import ulva_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_CONFIG = {
    "config_early_stop_0": model.Config(early_stop=False),
    "config_iteration_limit_3": model.Config(iteration_limit=3),
}


def codeword(zc, rows, rng):
    return model.ldpc_encode(zc, rows, rng.integers(0, 2, model.INFO_COLUMNS * zc))


# CODE TABLES AND ENCODERS

def test_lifting_sizes_are_the_specified_list():
    listed = (list(range(2, 17)) + list(range(18, 33, 2)) + list(range(36, 65, 4))
              + list(range(72, 129, 8)))
    assert list(model.lifting_sizes()) == listed


def test_bg2_edges_and_column_1():
    code = model.ldpc_code(128, 42)
    assert len(code.edge_row) == 197
    assert (code.edge_column == 1).sum() == 23


@pytest.mark.parametrize("zc,rows", [(2, 4), (9, 6), (36, 42), (72, 5), (120, 17), (128, 42)])
def test_encoder_parity(zc, rows):
    rng = np.random.default_rng(zc * 100 + rows)
    word = codeword(zc, rows, rng)
    code = model.ldpc_code(zc, rows)
    assert not model.ldpc_syndrome(code, word).any()
    word[rng.integers(len(word))] ^= 1
    assert model.ldpc_syndrome(code, word).any()


@pytest.mark.parametrize("n", range(5, 11))
def test_polar_encoder_matches_py3gpp(n):
    rng = np.random.default_rng(n)
    size = 1 << n
    info_bits = size // 2 - 3
    payload = rng.integers(0, 2, info_bits)
    u = np.zeros(size, dtype=np.uint8)
    u[~model.frozen_set(size, info_bits)] = payload
    expected = py3gpp.nrPolarEncode(payload, size, nmax=n)
    assert np.array_equal(model.polar_encode(u), expected)


# DECODERS

def test_noiseless_ldpc_converges_at_zero():
    rng = np.random.default_rng(1)
    for zc, rows in ((2, 6), (64, 42), (128, 42)):
        word = codeword(zc, rows, rng)
        result = model.decode_ldpc(model.ldpc_code(zc, rows), np.where(word, -4, 4), 20)
        assert (result.iterations, result.converged, result.at_cap) == (0, True, False)
        assert np.array_equal(result.bits, word[:model.INFO_COLUMNS * zc])


def test_noiseless_polar_stops_after_two_stable_sweeps():
    size, info_bits = 1024, 512
    frozen = model.frozen_set(size, info_bits)
    u = np.zeros(size, dtype=np.uint8)
    u[~frozen] = np.random.default_rng(2).integers(0, 2, info_bits)
    x = model.polar_encode(u)
    result = model.decode_polar(np.where(x, -4, 4), frozen, 20)
    assert (result.iterations, result.converged) == (2, True)
    assert np.array_equal(result.bits, u[~frozen])


def test_moderate_snr_converges_in_a_few_iterations():
    rng = np.random.default_rng(3)
    code = model.ldpc_code(128, 42)
    iterations = []
    for _ in range(4):
        word = codeword(128, 42, rng)
        llr = model.bpsk_llrs(word, gen_cases.EBN0_LOW_RATE, gen_cases.ldpc_rate(42), rng)
        llr[:256] = 0
        result = model.decode_ldpc(code, llr, 20)
        assert result.converged
        assert np.array_equal(result.bits, word[:1280])
        iterations.append(result.iterations)
    assert max(iterations) <= 8


@pytest.mark.parametrize("zc,rows", [(8, 6), (36, 5), (72, 4), (120, 4)])
def test_vector_decoder_matches_edge_walk(zc, rows):
    rng = np.random.default_rng(zc)
    code = model.ldpc_code(zc, rows)
    llr = model.bpsk_llrs(codeword(zc, rows, rng), 6.0, gen_cases.ldpc_rate(rows), rng)
    llr[:2 * zc] = 0
    fast = model.LdpcDecoder(code, llr)
    slow = model.LdpcReference(code, llr)
    for iteration in range(4):
        assert fast.phase1(iteration == 0) == slow.phase1(iteration == 0)
        fast.phase2()
        slow.phase2()
        assert np.array_equal(fast.totals, slow.flat_totals())


def test_degree23_column_saturates_on_write():
    code = model.ldpc_code(128, 42)
    word = model.ldpc_encode(128, 42, np.zeros(1280, dtype=np.uint8))
    llr = np.where(word, -31, 31)
    llr[:256] = 0
    llr[20 * 128 + 5] = -1
    decoder = model.LdpcDecoder(code, llr)
    decoder.phase1(True)
    decoder.phase2()
    column = slice(128, 256)
    assert decoder.sums[column].max() > model.TOTAL_MAX
    assert decoder.totals[column].max() == model.TOTAL_MAX


def test_idle_lane_copy_hits():
    code = model.ldpc_code(60, 4)
    hits = [(int(code.edge_row[e]), int(code.edge_column[e]), check)
            for e, check, _ in gen_cases.idle_lane_hits(code)]
    assert hits == [(3, 2, 2), (3, 5, 2)]
    assert gen_cases.idle_lane_hits(model.ldpc_code(128, 42)) == []


def test_idle_lane_copy_without_hits_is_the_decoder():
    rng = np.random.default_rng(11)
    code = model.ldpc_code(120, 4)
    llr = model.bpsk_llrs(codeword(120, 4, rng), 2.0, gen_cases.ldpc_rate(4), rng)
    good = model.decode_ldpc(code, llr, 1)
    probe = model.run_iterations(gen_cases.IdleLaneCopy(code, llr), 1, True)
    assert np.array_equal(good.bits, probe.bits)


def test_minus32_decodes_as_minus31():
    case = gen_cases.Case("minus32")
    llr = case.ldpc_block(36, 42, 5.0, scale=16)
    assert (llr == -32).any()
    outputs = []
    for values in (llr, np.maximum(llr, -31)):
        case.jobs, case.llrs, case.tag = [], [], 0
        case.ldpc(36, 42, llr=values)
        outputs.append(model.output_beats(case.results()))
    assert outputs[0] == outputs[1]


def lane_form_polar(channel, frozen, cap):
    """Each node forms a = clamp(L + R) and b = f(L, R) and sends them to its pair."""
    def clamp(value):
        return max(-31, min(31, value))

    def f(a, b):
        return (-1 if (a < 0) != (b < 0) else 1) * min(abs(a), abs(b))

    size = len(channel)
    stages = size.bit_length() - 1
    left = {stages: [clamp(int(v)) for v in channel]}
    right = {s: [0] * size for s in range(stages)}
    right[0] = [31 if flag else 0 for flag in frozen]
    history = []
    for iteration in range(cap + 1):
        for stage in range(stages - 1, -1, -1):
            out = [0] * size
            for node in range(size):
                pair = node ^ (1 << stage)
                own_l, own_r = left[stage + 1][node], right[stage][node]
                a = clamp(left[stage + 1][pair] + right[stage][pair])
                b = f(left[stage + 1][pair], right[stage][pair])
                out[node] = f(own_l, a) if node < pair else clamp(b + own_l)
            left[stage] = out
        history.append([int(left[0][i] + right[0][i] < 0) for i in range(size)])
        for stage in range(stages - 1):
            out = [0] * size
            for node in range(size):
                pair = node ^ (1 << stage)
                own_r = right[stage][node]
                a = clamp(left[stage + 1][pair] + right[stage][pair])
                b = f(left[stage + 1][pair], right[stage][pair])
                out[node] = f(own_r, a) if node < pair else clamp(b + own_r)
            right[stage + 1] = out
    return history


def test_polar_matches_lane_form():
    rng = np.random.default_rng(4)
    frozen = model.frozen_set(64, 32)
    u = np.zeros(64, dtype=np.uint8)
    u[~frozen] = rng.integers(0, 2, 32)
    llr = model.bpsk_llrs(model.polar_encode(u), 1.0, 0.5, rng)
    history = lane_form_polar(llr, frozen, 6)
    for cap in range(7):
        result = model.decode_polar(llr, frozen, cap, early_stop=False)
        assert result.bits.tolist() == [history[cap][i] for i in np.flatnonzero(~frozen)]


# PORTS

@pytest.mark.parametrize("code,size,rows,legal", [
    (0, 128, 42, True), (0, 2, 4, True), (0, 15, 4, True), (0, 17, 4, False),
    (0, 34, 10, False), (0, 144, 10, False), (0, 0, 10, False), (0, 8, 3, False),
    (0, 8, 43, False), (1, 5, 0, True), (1, 10, 63, True), (1, 4, 0, False),
    (1, 11, 0, False), (2, 8, 4, False), (3, 8, 4, False)])
def test_descriptor_legality(code, size, rows, legal):
    assert model.Descriptor(code, size, rows).legal == legal


def test_illegal_and_length_errors_send_status_alone():
    case = gen_cases.Case("errors")
    case.illegal(model.CODE_POLAR, 11)
    case.illegal(2, 8, 4)
    frozen, llr = case.polar_block(5, 16, noiseless=True)
    case.descriptor(model.CODE_POLAR, 5)
    case.mask(frozen)
    case.send(llr, beats=2)
    case.polar(5, 16, block=(frozen, llr))
    beats = model.output_beats(case.results())
    status = [data for data, last in beats if last]
    assert [s >> 24 & 7 for s in status] == [0b101, 0b001, 0b110, 0b100]
    assert [s >> 32 & 0xFFFF for s in status] == [0, 0, 0, 16]
    assert len(beats) == 5


# CASE FILES

def case_names():
    return sorted(p.name[:-len(".job.hex")] for p in CASES.glob("*.job.hex"))


@pytest.mark.parametrize("name", case_names())
def test_case_matches_model(name):
    jobs, llrs, expected = model.read_case(CASES / name)
    counts = model.read_hex(CASES / f"{name}.len.hex")
    assert counts == [len(jobs), len(llrs), len(expected)]
    for suffix in (".job.hex", ".llr.hex", ".out.hex", ".len.hex"):
        first = (CASES / (name + suffix)).read_text().splitlines()[0]
        assert first == model.GENERATED
    actual = model.output_beats(model.run(jobs, llrs, CASE_CONFIG.get(name, model.Config())))
    assert model.compare_beats(expected, actual) == []


def test_wrong_expected_value_is_reported(tmp_path, capsys):
    jobs, llrs, expected = model.read_case(CASES / "workload")
    wrong = list(expected)
    data, last = wrong[3]
    wrong[3] = (data ^ 1 << 17, last)
    actual = model.output_beats(model.run(jobs, llrs))
    assert model.compare_beats(expected, actual) == []
    assert len(model.compare_beats(wrong, actual)) == 1

    prefix = tmp_path / "workload"
    model.write_case(prefix, jobs, llrs, wrong)
    assert model.main([str(prefix), "--quiet"]) == 1
    assert "MISMATCH beat 3" in capsys.readouterr().out


def test_cases_are_current():
    assert gen_cases.main(["--check"]) == 0


# SCHEDULE

def test_ldpc_write_queue_depth():
    for row in schedule.ldpc_table([10]):
        assert row["queue"] <= schedule.QUEUE_LIMIT
        assert row["iteration"] == 1596
    # A state read in every cycle holds back every write: the check must see it.
    walk = [(cycle, cycle) for cycle in range(20)]
    assert schedule.write_queue(walk, 10)[0] > schedule.QUEUE_LIMIT


def test_polar_stage_waits():
    row = schedule.polar_table([10])[0]
    assert row["iteration"] == 614
    assert all(not row["extra"] for row in schedule.polar_serial([10]))
    # Overlapping without tails at N = 512 needs waits, so the serial check can fail.
    walk = schedule.PolarWalk(9, 10, overlap=True, tails=False)
    assert any(wait for _, _, wait in walk.waits(1))
