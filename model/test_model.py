#!/usr/bin/env python3
import math
import os
import sys
import traceback
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cnb_model import (  # noqa: E402
    LANES, WORD_ELEMENTS, ID_VALUE, grouped_dot, _dot, SEED_TABLE, CnbCore, CnbSystem, StreamFramer,
    LFSR_SEED, decode_config, pack_matrix, restart_pattern,
    pack_subband, pack_vector, register_reset_values, round_half_up, rsqrt, saturate16,
    split_frames, unpack_matrix, unpack_subband, unpack_vector,
)

FULL_SCALE = 32768
SYMMETRIC_SCALE = 32767


# TEST DATA

def quantize(values):
    values = np.asarray(values, dtype=complex) * FULL_SCALE
    real = np.clip(np.round(values.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(values.imag), -32768, 32767).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def quantize_matrix(matrix):
    return [quantize(row) for row in matrix]


def quantize_symmetric(values):
    # Scaled by 32767 so that parts up to 1 in magnitude never clip.
    values = np.asarray(values, dtype=complex) * SYMMETRIC_SCALE
    real = np.round(values.real).astype(int)
    imag = np.round(values.imag).astype(int)
    return [(int(i), int(q)) for i, q in zip(real, imag)]


def to_complex(vector):
    return np.array([complex(i, q) for i, q in vector]) / FULL_SCALE


def random_beams(rng, amplitude=12000):
    return [[(int(i), int(q)) for i, q in rng.integers(-amplitude, amplitude + 1, (64, 2))]
            for _ in range(16)]


def random_phase_vector(rng, magnitude):
    return magnitude * np.exp(2j * np.pi * rng.random(64))


def orthonormal_columns(rng, count):
    gaussian = rng.standard_normal((64, count)) + 1j * rng.standard_normal((64, count))
    columns, _ = np.linalg.qr(gaussian)
    return columns


def installed_basis(core):
    half = core.projection_half
    return [to_complex(vector) for k, vector in enumerate(core.basis(half))
            if core.valid_mask >> k & 1]


def lfsr_bits(count, state=0xACE1):
    bits = [(state >> n) & 1 for n in range(16)]
    out = []
    for _ in range(count):
        new = bits[15] ^ bits[13] ^ bits[12] ^ bits[10]
        bits = [new] + bits[:15]
        out.append(new)
    return out


# NUMBER FORMATS

def test_round_half_up_ties():
    assert round_half_up(3, 1) == 2
    assert round_half_up(-3, 1) == -1
    assert round_half_up(-5, 1) == -2
    assert round_half_up(5, 1) == 3
    assert round_half_up(-12345, 0) == -12345
    assert round_half_up(3 << 14, 15) == 2
    assert round_half_up(-(1 << 14), 15) == 0


def test_saturate16():
    assert saturate16(32767) == (32767, False)
    assert saturate16(32768) == (32767, True)
    assert saturate16(-32768) == (-32768, False)
    assert saturate16(-32769) == (-32768, True)
    assert saturate16(-5) == (-5, False)


def test_beat_layout():
    elements = [(e + 1, -(e + 1)) for e in range(64)]
    beats = pack_vector(elements)
    assert len(beats) == 16
    assert beats[0] & 0xFFFF_FFFF == 0xFFFF_0001
    assert (beats[1] >> 32) & 0xFFFF_FFFF == 0xFFFA_0006
    assert beats[15] >> 96 == 0xFFC0_0040
    assert unpack_vector(beats) == elements

    rng = np.random.default_rng(11)
    extremes = [(-32768, 32767), (32767, -32768)] + [
        (int(i), int(q)) for i, q in rng.integers(-32768, 32768, (62, 2))]
    assert unpack_vector(pack_vector(extremes)) == extremes
    assert all(0 <= word < 1 << (32 * WORD_ELEMENTS) for word in pack_vector(extremes))

    rows = [[(r, c) for c in range(64)] for r in range(64)]
    matrix_beats = pack_matrix(rows)
    assert len(matrix_beats) == 1024
    assert matrix_beats[16 * 5 + 3] == pack_vector(rows[5])[3]
    assert unpack_matrix(matrix_beats) == rows

    beams = random_beams(rng)
    subband_beats = pack_subband(beams)
    assert len(subband_beats) == 256
    assert subband_beats[16 * 9:16 * 10] == pack_vector(beams[9])
    assert unpack_subband(subband_beats) == beams


def test_register_reset_values():
    values = register_reset_values()
    assert values[0x00] == 0x434E_0301
    assert values[0x01] == 0x0000_1514
    assert decode_config(values[0x01]) == (4, 1, 21)
    assert values[0x02] == 38
    assert all(values[address] == 0 for address in range(0x03, 0x0B))

    system = CnbSystem()
    assert all(system.read_register(address) == value for address, value in values.items())
    assert system.read_register(0x3F) == 0


# NORMALIZATION

def test_rsqrt_accuracy():
    rng = np.random.default_rng(5)
    norms = list(range(1, 3000))
    norms += [int(n) for n in rng.integers(1, 1 << 40, 20000, dtype=np.int64)]
    norms += [(1 << k) + d for k in range(41) for d in (-1, 0, 1) if 0 < (1 << k) + d < 1 << 40]
    for norm in norms:
        mantissa, shift = rsqrt(norm)
        assert mantissa <= 32767
        exact = FULL_SCALE / math.sqrt(norm)
        assert abs(mantissa / 2 ** shift / exact - 1) < 2 ** -12, norm


def test_seed_table_exact():
    assert len(SEED_TABLE) == 64
    for index, seed in enumerate(SEED_TABLE):
        odd, fraction = index >> 5, index & 31
        # seed = floor(y + 1/2) with y^2 = 2^38 / ((65 + 2 fraction) 2^odd)
        denominator = (65 + 2 * fraction) << odd
        assert (2 * seed - 1) ** 2 * denominator <= 1 << 40
        assert (2 * seed + 1) ** 2 * denominator > 1 << 40


# RESTART PATTERNS

def test_lfsr_first_outputs():
    bits = lfsr_bits(4)
    assert bits == [1, 1, 1, 0]
    core = CnbCore()
    core.set_config(1, 1, 15, 38)
    core.iteration_job([[(0, 0)] * 64 for _ in range(64)])
    pattern = core.basis(0)[0]
    assert [i for i, _ in pattern[:4]] == [-4096, -4096, -4096, 4096]
    assert [i for i, _ in pattern] == [-4096 if bit else 4096 for bit in lfsr_bits(64)]


def test_restart_patterns():
    core = CnbCore()
    core.set_config(2, 1, 15, 38)
    quiet = [[(0, 0)] * 64 for _ in range(64)]
    core.iteration_job(quiet)
    assert core.zero_flags == 0b11 and core.valid_mask == 0
    patterns = core.basis(0)[:2]
    core.iteration_job(quiet)
    assert core.zero_flags == 0b11 and core.valid_mask == 0
    patterns += core.basis(1)[:2]

    for pattern in patterns:
        assert len(pattern) == 64
        assert all(i in (4096, -4096) and q == 0 for i, q in pattern)
    assert len({tuple(pattern) for pattern in patterns}) == 4
    expected = lfsr_bits(256)
    assert [i for pattern in patterns for i, _ in pattern] == [-4096 if bit else 4096 for bit in expected]


# PROJECTION

def test_empty_mask_passthrough():
    rng = np.random.default_rng(7)
    beams = random_beams(rng, 32767)
    beams[0][0] = (-32768, -32768)
    beams[3][63] = (32767, -32768)
    core = CnbCore()
    assert core.projection_job(beams) == beams

    core.set_config(0, 3, 15, 38)
    core.iteration_job(quantize_matrix(0.01 * np.eye(64)))
    assert core.valid_mask == 0
    assert core.projection_job(beams) == beams
    assert core.projection_jobs == 2 and core.iteration_jobs == 1


def test_rank_one_nulling():
    rng = np.random.default_rng(21)
    u = random_phase_vector(rng, 0.12)
    core = CnbCore()
    core.set_config(1, 2, 15, 38)
    core.iteration_job(quantize_matrix(np.outer(u, u.conj())))
    assert core.valid_mask == 0b1

    other = rng.standard_normal(64) + 1j * rng.standard_normal(64)
    other -= u * (np.vdot(u, other) / np.vdot(u, u))
    other *= 0.9 / np.linalg.norm(other)
    u_beam = quantize(u)
    other_beam = quantize(other)
    beams = [u_beam, other_beam] * 8
    out = core.projection_job(beams)

    u_in = to_complex(u_beam)
    other_in = to_complex(other_beam)
    assert np.linalg.norm(to_complex(out[0])) < 1e-2 * np.linalg.norm(u_in)
    assert np.linalg.norm(to_complex(out[1]) - other_in) < 1e-2 * np.linalg.norm(other_in)
    assert out[2] == out[0] and out[3] == out[1]


def test_orthonormal_basis_d4():
    rng = np.random.default_rng(33)
    columns = orthonormal_columns(rng, 4)
    eigenvalues = np.array([8.0, 6.0, 4.0, 3.0])
    covariance = (columns * eigenvalues) @ columns.conj().T + 0.05 * np.eye(64)
    covariance *= 0.9 / np.abs(covariance).max() * 0.5
    core = CnbCore()
    core.set_config(4, 6, 18, 38)
    core.iteration_job(quantize_matrix(covariance))
    assert core.valid_mask == 0b1111
    assert core.zero_flags == 0 and core.weak_flags == 0

    basis = installed_basis(core)
    for k, q in enumerate(basis):
        assert abs(np.linalg.norm(q) - 1) < 2 ** -10, k
        for i in range(k):
            assert abs(np.vdot(basis[i], q)) < 2 ** -10, (i, k)

    # the span should match the dominant subspace
    span = np.array(basis).T
    residual = columns - span @ (span.conj().T @ columns)
    assert np.linalg.norm(residual) < 0.05


def test_coefficient_saturation_counted():
    core = CnbCore()
    core.set_config(1, 1, 15, 38)
    core.iteration_job([[(2048, 0)] * 64 for _ in range(64)])
    assert core.valid_mask == 0b1
    before = core.coef_saturations
    beams = [[(32767, 0)] * 64 for _ in range(16)]
    core.projection_job(beams)
    assert core.coef_saturations - before == 16
    core.projection_job([[(100, 0)] * 64 for _ in range(16)])
    assert core.coef_saturations - before == 16


def test_counters_wrap():
    core = CnbCore()
    core.projection_jobs = 0xFFFF
    core.projection_job([[(0, 0)] * 64 for _ in range(16)])
    assert core.projection_jobs == 0
    core.cov_frame_errors = 0xFFFF
    core.count_frame_error("cov")
    assert core.cov_frame_errors == 0


def test_core_reset():
    rng = np.random.default_rng(41)
    u = random_phase_vector(rng, 0.12)
    matrix = quantize_matrix(np.outer(u, u.conj()))
    beams = [quantize(u)] * 16
    core = CnbCore()
    core.set_config(2, 2, 15, 38)
    core.iteration_job(matrix)
    first_status = (core.valid_mask, core.zero_flags, core.weak_flags)
    first_basis = core.basis(core.projection_half)
    assert core.projection_job(beams) != beams

    core.core_reset()
    assert core.valid_mask == 0 and core.iteration_jobs == 0 and core.projection_jobs == 0
    assert (core.dims, core.iterations, core.rq_shift, core.residual_min) == (4, 1, 21, 38)
    assert core.projection_job(beams) == beams

    core.set_config(2, 2, 15, 38)
    core.iteration_job(matrix)
    assert (core.valid_mask, core.zero_flags, core.weak_flags) == first_status
    assert core.basis(core.projection_half) == first_basis


# SECOND REVIEW CASES

def test_weak_second_vector():
    matrix = [[(4096, 0)] * 64 for _ in range(64)]
    matrix[1][5] = (4097, 0)
    matrix[5][1] = (4097, 0)
    core = CnbCore()
    core.set_config(2, 1, 12, 38)
    core.iteration_job(matrix)
    assert core.weak_flags == 0b10
    assert core.zero_flags == 0
    assert core.valid_mask == 0b01

    # the weak direction is mostly antenna 1, and only q0 (all ones) acts on it
    probe = [(0, 0)] * 64
    probe[1] = (16384, 0)
    out = core.projection_job([probe] * 16)[0]
    expected = np.zeros(64, dtype=complex)
    expected[1] = 0.5
    expected -= 0.5 / 64
    assert np.abs(to_complex(out) - expected).max() < 4 / FULL_SCALE


def test_zero_row_and_column():
    rng = np.random.default_rng(55)
    aggressor = random_phase_vector(rng, 0.5)
    aggressor[0] = 0
    matrix = quantize_matrix(np.outer(aggressor, aggressor.conj()))
    assert all(element == (0, 0) for element in matrix[0])
    assert all(row[0] == (0, 0) for row in matrix)

    direction = aggressor / np.linalg.norm(aggressor)
    beam = quantize(0.9 * direction)

    for dims, iterations, shift, nulls in ((1, 1, 21, True), (4, 1, 21, True), (4, 3, 18, True)):
        core = CnbCore()
        core.set_config(dims, iterations, shift, 38)
        core.iteration_job(matrix)
        assert core.valid_mask & 1, (dims, iterations, shift)
        assert core.zero_flags & 1 == 0
        first = to_complex(core.basis(core.projection_half)[0])
        assert abs(np.vdot(first, direction)) > 0.999

        if nulls:
            out = core.projection_job([beam] * 16)[0]
            assert np.linalg.norm(to_complex(out)) < 1e-2 * np.linalg.norm(to_complex(beam))


def test_config_sampled_at_job_start():
    rng = np.random.default_rng(66)
    columns = orthonormal_columns(rng, 2)
    covariance = (columns * np.array([0.3, 0.2])) @ columns.conj().T
    matrix = quantize_matrix(covariance)
    sampled = (2, 2, 15, 38)
    changed = (1, 5, 17, 0x10)

    def outcome(core):
        return (core.valid_mask, core.zero_flags, core.weak_flags,
                core.basis(0), core.basis(1), core.projection_half)

    reference = CnbCore()
    reference.set_config(*sampled)
    reference.iteration_job(matrix)

    other = CnbCore()
    other.set_config(*changed)
    other.iteration_job(matrix)
    assert outcome(other) != outcome(reference)

    core = CnbCore()
    core.set_config(*sampled)
    job = core.begin_iteration_job(matrix)
    core.set_config(*changed)
    job.finish()
    assert outcome(core) == outcome(reference)

    # the change applies from the next job
    reference.set_config(*changed)
    reference.iteration_job(matrix)
    core.iteration_job(matrix)
    assert outcome(core) == outcome(reference)


def test_tie_runs_projection_first():
    rng = np.random.default_rng(77)
    u = random_phase_vector(rng, 0.12)
    matrix = quantize_matrix(np.outer(u, u.conj()))
    beams = [quantize(u)] * 16

    system = CnbSystem()
    system.set_config(1, 2, 15, 38)
    system.frame_done(500, "cov", matrix)
    system.frame_done(500, "wgt", pack_subband(beams))
    outputs = system.run()
    assert outputs == [beams]
    assert system.core.iteration_jobs == 1 and system.core.projection_jobs == 1

    system.frame_done(600, "wgt", beams)
    nulled = system.run()[0]
    assert np.linalg.norm(to_complex(nulled[0])) < 1e-2 * np.linalg.norm(to_complex(beams[0]))

    late = CnbSystem()
    late.set_config(1, 2, 15, 38)
    late.frame_done(501, "wgt", beams)
    late.frame_done(500, "cov", matrix)
    assert late.run() == [nulled]


def test_framing_rule():
    good = list(range(256))
    lasts = [False] * 255 + [True]
    assert split_frames(good, lasts, 256) == [("good", good)]

    # a missing tlast loses that frame only
    beats = list(range(512))
    lasts = [False] * 511 + [True]
    frames = split_frames(beats, lasts, 256)
    assert [kind for kind, _ in frames] == ["error", "good"]
    assert frames[1][1] == beats[256:]

    # an early tlast ends the frame and the next beat starts a new one
    lasts = [False] * 99 + [True] + [False] * 255 + [True]
    frames = split_frames(list(range(356)), lasts, 256)
    assert [(kind, len(data)) for kind, data in frames] == [("error", 100), ("good", 256)]

    # 1,024 covariance beats without tlast are dropped at the last beat
    framer = StreamFramer(1024)
    results = [framer.accept(n, False) for n in range(1024)]
    assert results[:1023] == [None] * 1023 and results[1023][0] == "error"

    system = CnbSystem()
    rng = np.random.default_rng(88)
    beams = random_beams(rng)
    payload = pack_subband(beams)
    for n, word in enumerate(payload[:201]):
        system.accept_beat(1000 + n, "wgt", word, n == 200)
    for n, word in enumerate(payload):
        system.accept_beat(2000 + n, "wgt", word, n == 255)
    assert system.core.wgt_frame_errors == 1
    assert system.read_register(0x09) == 1
    assert system.run() == [beams]


def test_lane_grouping():
    # Regrouping the elements changes no inner product, and the lane sum and accumulator
    # widths of the specification hold at the extremes.
    assert LANES == 3 and WORD_ELEMENTS == 4 and ID_VALUE == 0x434E_0301
    rng = np.random.default_rng(21)
    cases = [([-32768] * 64, [-32768] * 64, [-32768] * 64, [32767] * 64),
             ([-32768] * 64, [-32768] * 64, [-32768] * 64, [-32768] * 64)]
    for _ in range(20):
        cases.append(tuple([int(v) for v in rng.integers(-32768, 32768, 64)] for _ in range(4)))
    for u_real, u_imag, w_real, w_imag in cases:
        exact = _dot(u_real, u_imag, w_real, w_imag)
        for lanes in (3, 4):
            value, sum_bits, acc_bits = grouped_dot(u_real, u_imag, w_real, w_imag, lanes)
            assert value == exact
            assert sum_bits <= 35 and acc_bits <= 40


# RANK-ONE AGGRESSORS

def rank_one_matrix(aggressor, power):
    return [quantize_symmetric(row) for row in power * np.outer(aggressor, aggressor.conj())]


def aggressor_beam(aggressor):
    return [(int(round(2048 * z.real)), int(round(2048 * z.imag))) for z in aggressor]


def plane_wave(k):
    return np.exp(2j * np.pi * k * np.arange(64) / 64)


def rank_one_case(case):
    _, phases, power, shift, iterations = case
    aggressor = np.exp(2j * np.pi * np.asarray(phases))
    core = CnbCore()
    core.set_config(4, iterations, shift, 38)
    job = core.begin_iteration_job(rank_one_matrix(aggressor, power))
    job.finish()
    if job.rq_saturated:
        return None

    basis = installed_basis(core)
    norm_error = max((abs(np.linalg.norm(q) - 1) for q in basis), default=0.0)
    overlap = max((abs(np.vdot(basis[i], basis[j])) for j in range(len(basis)) for i in range(j)),
                  default=0.0)

    # sine of the angle between the aggressor and the span of the valid vectors
    direction = aggressor / np.linalg.norm(aggressor)
    if basis:
        span, _ = np.linalg.qr(np.array(basis).T)
        sine = np.linalg.norm(direction - span @ (span.conj().T @ direction))
    else:
        sine = 1.0

    beam = aggressor_beam(aggressor)
    outputs = core.projection_job([beam] * 16)
    left = max(np.linalg.norm(to_complex(out)) for out in outputs) / np.linalg.norm(to_complex(beam))
    return len(basis), norm_error, overlap, sine, left


def test_rank_one_sweep():
    rng = np.random.default_rng(99)
    directions = [("k=%d" % k, k * np.arange(64) / 64) for k in range(64)]
    directions += [("random %d" % n, rng.random(64)) for n in range(16)]
    shifts = range(14, 23)
    cases = [(name, phases, float(rng.uniform(0.3, 0.9)), shift, iterations)
             for name, phases in directions for shift in shifts for iterations in (1, 4)]

    # A worker's exception is raised again here, and a lost worker breaks the pool.
    with ProcessPoolExecutor(4) as pool:
        results = list(pool.map(rank_one_case, cases, chunksize=8, timeout=600))

    kept = {shift: 0 for shift in shifts}
    totals = {shift: 0 for shift in shifts}
    failures = {"valid count": [], "norm": [], "overlap": [], "aggressor left": []}
    failed_cases = 0
    worst_overlap = worst_left = worst_margin = 0.0
    for case, result in zip(cases, results):
        name, _, power, shift, iterations = case
        totals[shift] += 1
        if result is None:
            continue
        kept[shift] += 1

        count, norm_error, overlap, sine, left = result
        label = "%s p=%.3f shift %d iterations %d" % (name, power, shift, iterations)
        problems = []
        if count != 1:
            problems.append(("valid count", "%s: %d valid" % (label, count)))
        if norm_error > 2 ** -10:
            problems.append(("norm", "%s: norm off by %.2e" % (label, norm_error)))
        if overlap > 2 ** -6:
            problems.append(("overlap", "%s: overlap %.4f" % (label, overlap)))
        if left > sine + 2 ** -9:
            problems.append(("aggressor left", "%s: left %.4f, sine %.4f" % (label, left, sine)))
        for kind, text in problems:
            failures[kind].append(text)
        failed_cases += bool(problems)
        worst_overlap = max(worst_overlap, overlap)
        worst_left = max(worst_left, left)
        worst_margin = max(worst_margin, left - sine)

    run = sum(kept.values())
    print("     rank-one sweep: %d cases run, %d skipped for R Q saturation, worst pair overlap %.4f,"
          " worst aggressor left %.5f (at most %.5f over the sine), run per RQ_SHIFT %s"
          % (run, len(cases) - run, worst_overlap, worst_left, worst_margin,
             " ".join("%d:%d" % item for item in kept.items())))

    # the sweep must not skip its way to a pass
    for shift in range(18, 23):
        assert kept[shift] >= 0.75 * totals[shift], (shift, kept[shift], totals[shift])

    summary = ", ".join("%s %d" % (kind, len(texts)) for kind, texts in failures.items())
    examples = [text for texts in failures.values() for text in texts[:3]]
    assert failed_cases == 0, "%d of %d cases failed (%s)\n    %s" % (
        failed_cases, run, summary, "\n    ".join(examples))


def test_rank_one_plane_cases():
    for k, shift, leading in ((10, 16, [(1, 0), (1, 0), (-1, 0)]), (24, 21, None)):
        aggressor = plane_wave(k)
        matrix = rank_one_matrix(aggressor, 0.5)
        beams = [aggressor_beam(aggressor)] * 16
        outputs = {}
        for dims in (4, 1):
            core = CnbCore()
            core.set_config(dims, 1, shift, 38)
            core.iteration_job(matrix)
            assert core.valid_mask == 0x1, (k, dims, hex(core.valid_mask))
            if dims == 4 and leading:
                assert core.weak_flags == 0xE, (k, hex(core.weak_flags))
            outputs[dims] = core.projection_job(beams)

        if leading:
            assert all(out[:3] == leading for out in outputs[4]), (k, outputs[4][0][:3])
        assert outputs[4] == outputs[1], k


# INTEGER-RANK COVARIANCES

SWEEP_KINDS = ("rand", "plane", "near", "real", "shaped", "late")
SWEEP_SHIFTS = range(12, 25)
SWEEP_SEEDS = 32

# A valid vector may carry each error that the residual test weighs at up to 11 * 2^-8
# (4.3%) of its power at RESIDUAL_MIN 38. The R Q rounding and the leak of an earlier
# vector can add in amplitude, which gives about 17% for two. A vector built on error
# alone has nearly all of its power outside the span.
OUTSIDE_LIMIT = 0.25
OVERLAP_LIMIT = 0.1

# One rounding of 64 complex elements is about 11 squared LSBs. A projection output holds
# its own rounding and those of up to four basis vectors, so even an exact basis leaves
# about 64 squared LSBs.
ROUNDING_FLOOR = 64


def restart_columns():
    state = LFSR_SEED
    columns = []
    for _ in range(4):
        real, _, state = restart_pattern(state)
        columns.append(np.array(real) / FULL_SCALE)
    return np.array(columns).T


def sweep_seed(rank, kind, number):
    if kind == "shaped":
        return 70000 + 1000 * rank + number
    if kind == "late":
        return 100000 + 10000 * rank + number
    return 1000 * rank + 100 * SWEEP_KINDS.index(kind) + number


def aggressor_directions(rank, kind, seed):
    # The order of the generator calls fixes the covariance of each seed.
    rng = np.random.default_rng(seed)
    if kind in ("shaped", "late"):
        return shaped_directions(rng, rank, kind)

    if kind == "rand":
        directions = [np.exp(2j * np.pi * rng.random(64)) for _ in range(rank)]
    elif kind == "plane":
        bins = rng.choice(64, rank, replace=False)
        directions = [plane_wave(k) for k in bins]
    elif kind == "near":
        base = np.exp(2j * np.pi * rng.random(64))
        directions = [base]
        for _ in range(rank - 1):
            spread = 10 ** rng.uniform(-2.5, -0.5)
            directions.append(base * np.exp(2j * np.pi * spread * rng.standard_normal(64)))
    else:
        directions = [rng.choice([-1.0, 1.0], 64) + 0j for _ in range(rank)]

    powers = [1.0] + list(10 ** rng.uniform(-4, 0, rank - 1))
    total = 2 ** rng.uniform(4, 14.9)
    return directions, [np.sqrt(p * total / sum(powers)) for p in powers]


def shaped_directions(rng, rank, kind):
    # Each direction keeps a chosen share of its component along each restart pattern, so
    # that a slot's start vector excites the aggressors weakly or strongly. For "late",
    # slot 0 sees them weakly and the later slots strongly.
    patterns, _ = np.linalg.qr(restart_columns())
    directions = []
    for _ in range(rank):
        direction = rng.standard_normal(64) + 1j * rng.standard_normal(64)
        coordinates = patterns.conj().T @ direction
        if kind == "shaped":
            keep = 10 ** rng.uniform(-3, 0, 4)
        else:
            keep = np.concatenate([10 ** rng.uniform(-3, -1.5, 1), 10 ** rng.uniform(-1, 0, 3)])
        direction = direction - patterns @ (coordinates * (1 - keep))
        directions.append(direction / np.abs(direction).max())

    low, total_low = (-3, 6) if kind == "shaped" else (-1.5, 8)
    ratios = [1.0] + list(10 ** rng.uniform(low, 0, rank - 1))
    total = 2 ** rng.uniform(total_low, 14.9)
    return directions, [np.sqrt(q * total / sum(ratios)) for q in ratios]


def integer_rank_matrix(directions, amplitudes):
    # R is the sum of a a^H over Gaussian-integer vectors a, so its rank is exact.
    vectors = [np.round(a * d.real) + 1j * np.round(a * d.imag) for a, d in zip(amplitudes, directions)]
    covariance = sum(np.outer(v, v.conj()) for v in vectors)
    if max(np.abs(covariance.real).max(), np.abs(covariance.imag).max()) > SYMMETRIC_SCALE:
        return None, vectors
    matrix = [[(int(z.real), int(z.imag)) for z in row] for row in covariance]
    return matrix, vectors


def signal_span(vectors):
    columns = np.array(vectors).T
    rank = np.linalg.matrix_rank(columns)
    left, _, _ = np.linalg.svd(columns, full_matrices=False)
    return left[:, :rank]


def outside_power(q, span):
    outside = q - span @ (span.conj().T @ q)
    return float(np.linalg.norm(outside) ** 2 / np.linalg.norm(q) ** 2)


def pair_overlap(basis):
    return max((abs(np.vdot(basis[i], basis[j])) for j in range(len(basis)) for i in range(j)),
               default=0.0)


def half_scale_beam(vector):
    vector = vector / np.linalg.norm(vector) * 0.5 * FULL_SCALE
    return [(int(round(z.real)), int(round(z.imag))) for z in vector]


def vector_power(vector):
    return sum(i * i + q * q for i, q in vector)


def review_case(rank, kind, seed, shift):
    directions, amplitudes = aggressor_directions(rank, kind, seed)
    matrix, vectors = integer_rank_matrix(directions, amplitudes)
    assert matrix is not None
    beams = ([half_scale_beam(v) for v in vectors] * 16)[:16]

    results = {}
    for dims in (4, rank):
        core = CnbCore()
        core.set_config(dims, 1, shift, 38)
        job = core.begin_iteration_job(matrix)
        job.finish()
        assert not job.rq_saturated, dims
        slots = core.basis(core.projection_half)
        valid = [slots[k] for k in range(4) if core.valid_mask >> k & 1]
        results[dims] = (core.valid_mask, valid, core.projection_job(beams))
    return [round(float(a), 2) for a in amplitudes], signal_span(vectors), beams, results


def check_aggressor_left(rank, beams, results):
    left = []
    for k in range(rank):
        wide = vector_power(results[4][2][k])
        narrow = vector_power(results[rank][2][k])
        left.append((wide / vector_power(beams[k]), narrow / vector_power(beams[k])))
        assert wide <= 2 * narrow + ROUNDING_FLOOR, (
            "aggressor %d: %d squared LSBs left at DIMS 4, %d at DIMS %d" % (k, wide, narrow, rank))
    return " ".join("%.2e/%.2e" % pair for pair in left)


def test_review_gain_error():
    # Two real aggressors, the second 29 dB down. A valid slot 3 here stands on q0's gain error.
    amplitudes, span, beams, results = review_case(2, "real", 2328, 13)
    assert amplitudes == [65.46, 2.22], amplitudes
    assert span.shape[1] == 2
    mask, valid, outputs = results[4]
    assert results[2][0] == 0x1, hex(results[2][0])

    if mask == results[2][0]:
        assert valid == results[2][1]
        assert outputs == results[2][2]
    else:
        basis = [to_complex(q) for q in valid]
        assert max(outside_power(q, span) for q in basis) < OUTSIDE_LIMIT, hex(mask)
        assert pair_overlap(basis) < OVERLAP_LIMIT, (hex(mask), pair_overlap(basis))

    left = check_aggressor_left(2, beams, results)
    print("     gain error case: mask 0x%x at DIMS 4, 0x%x at DIMS 2, aggressor power left %s"
          % (mask, results[2][0], left))


def test_review_inherited_leak():
    # Slot 0 barely excites the aggressors. A valid slot 3 here stands on q0's span error alone.
    amplitudes, span, beams, results = review_case(2, "late", 121314, 14)
    assert amplitudes == [157.04, 64.32], amplitudes
    assert span.shape[1] == 2
    mask, valid, _ = results[4]
    assert bin(mask).count("1") <= 2, hex(mask)

    basis = [to_complex(q) for q in valid]
    outside = [outside_power(q, span) for q in basis]
    assert max(outside) < OUTSIDE_LIMIT, (hex(mask), outside)
    assert pair_overlap(basis) < OVERLAP_LIMIT, (hex(mask), pair_overlap(basis))

    left = check_aggressor_left(2, beams, results)
    print("     inherited leak case: mask 0x%x at DIMS 4, 0x%x at DIMS 2, worst outside power %.4f,"
          " aggressor power left %s" % (mask, results[2][0], max(outside), left))


def core_state(core):
    return (core.valid_mask, core.zero_flags, core.weak_flags, core.projection_half,
            core.basis(0), core.basis(1))


def integer_rank_case(case):
    rank, kind, seed = case
    directions, amplitudes = aggressor_directions(rank, kind, seed)
    matrix, vectors = integer_rank_matrix(directions, amplitudes)
    if matrix is None:
        return None
    span = signal_span(vectors)

    # Four jobs of one iteration leave the state of one job of four iterations. One shift
    # per covariance checks that against a single job.
    checked_shift = SWEEP_SHIFTS[seed % len(SWEEP_SHIFTS)]
    rows = []
    chain_matches = None
    for shift in SWEEP_SHIFTS:
        core = CnbCore()
        core.set_config(4, 1, shift, 38)
        for iterations in range(1, 5):
            job = core.begin_iteration_job(matrix)
            job.finish()
            if job.rq_saturated:
                break
            basis = installed_basis(core)
            outside = max((outside_power(q, span) for q in basis), default=0.0)
            rows.append((shift, iterations, core.valid_mask, outside, pair_overlap(basis)))
        else:
            if shift == checked_shift:
                single = CnbCore()
                single.set_config(4, 4, shift, 38)
                single.iteration_job(matrix)
                chain_matches = core_state(single) == core_state(core)
    return span.shape[1], rows, chain_matches


def test_integer_rank_sweep():
    cases = [(rank, kind, sweep_seed(rank, kind, number))
             for rank in (1, 2, 3) for kind in SWEEP_KINDS for number in range(SWEEP_SEEDS)]
    with ProcessPoolExecutor(4) as pool:
        results = list(pool.map(integer_rank_case, cases, chunksize=4, timeout=600))

    jobs_per_shift = 4 * len(cases)
    kept = {shift: 0 for shift in SWEEP_SHIFTS}
    masks = {}
    failures = {"valid count": [], "outside": [], "overlap": [], "chained jobs": []}
    failed_jobs = chains_checked = 0
    worst_outside = worst_overlap = 0.0
    for case, result in zip(cases, results):
        if result is None:
            continue
        rank, rows, chain_matches = result
        chains_checked += chain_matches is not None
        if chain_matches is False:
            failures["chained jobs"].append("%s %s seed %d" % (rank, case[1], case[2]))
        for shift, iterations, mask, outside, overlap in rows:
            kept[shift] += 1
            masks[mask] = masks.get(mask, 0) + 1
            worst_outside = max(worst_outside, outside)
            worst_overlap = max(worst_overlap, overlap)
            label = "rank %d %s seed %d RQ_SHIFT %d ITERATIONS %d mask 0x%x" % (
                rank, case[1], case[2], shift, iterations, mask)
            problems = []
            if bin(mask).count("1") > rank:
                problems.append(("valid count", label))
            if outside >= OUTSIDE_LIMIT:
                problems.append(("outside", "%s: outside power %.3f" % (label, outside)))
            if overlap >= OVERLAP_LIMIT:
                problems.append(("overlap", "%s: overlap %.3f" % (label, overlap)))
            for kind, text in problems:
                failures[kind].append(text)
            failed_jobs += bool(problems)

    run = sum(kept.values())
    print("     integer-rank sweep: %d jobs run, %d skipped for R Q saturation or range, worst pair"
          " overlap %.4f, worst outside power %.4f, masks %s, run per RQ_SHIFT %s, %d chains checked"
          % (run, jobs_per_shift * len(SWEEP_SHIFTS) - run, worst_overlap, worst_outside,
             " ".join("0x%x:%d" % item for item in sorted(masks.items())),
             " ".join("%d:%d" % item for item in kept.items()), chains_checked))

    for shift in SWEEP_SHIFTS:
        if shift >= 16:
            assert kept[shift] >= 0.75 * jobs_per_shift, (shift, kept[shift], jobs_per_shift)
    assert chains_checked >= 0.75 * len(cases), (chains_checked, len(cases))

    summary = ", ".join("%s %d" % (kind, len(texts)) for kind, texts in failures.items())
    examples = [text for texts in failures.values() for text in texts[:3]]
    assert failed_jobs == 0 and not failures["chained jobs"], "%d of %d jobs failed (%s)\n    %s" % (
        failed_jobs, run, summary, "\n    ".join(examples))


# RUNNER

def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok  ", name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
