# ============================================================================
# test_rcal_model.py : model checks against floating point
# ============================================================================

import cmath
import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rcal_model as rm


def random_block(rng, gains, phases, delays, amplitude=150.0, noise=0.0, bandwidth=0.3):
    """Band-limited reference, per-chain gain, phase and fractional delay, 10-bit words."""
    length = 1024
    spectrum = rng.normal(size=length) + 1j * rng.normal(size=length)
    frequency = np.fft.fftfreq(length)
    spectrum[np.abs(frequency) > bandwidth / 2] = 0
    words_i = np.zeros((rm.SNAPSHOTS, rm.CHAINS), dtype=np.int64)
    words_q = np.zeros((rm.SNAPSHOTS, rm.CHAINS), dtype=np.int64)
    reference = np.fft.ifft(spectrum)
    scale = amplitude / np.sqrt(np.mean(np.abs(reference) ** 2))
    start = (length - rm.SNAPSHOTS) // 2
    for chain in range(rm.CHAINS):
        delayed = np.fft.ifft(spectrum * np.exp(-2j * np.pi * frequency * delays[chain]))
        signal = delayed * scale * gains[chain] * np.exp(1j * phases[chain])
        signal = signal[start:start + rm.SNAPSHOTS]
        signal = signal + noise * (rng.normal(size=rm.SNAPSHOTS) + 1j * rng.normal(size=rm.SNAPSHOTS))
        words_i[:, chain] = np.clip(np.round(signal.real), -512, 511)
        words_q[:, chain] = np.clip(np.round(signal.imag), -512, 511)
    return [rm.pack_snapshot(words_i[n], words_q[n]) for n in range(rm.SNAPSHOTS)]


# ----------------------------------------------------------------------------
# Packing and capture
# ----------------------------------------------------------------------------

def test_pack_round_trip():
    rng = np.random.default_rng(1)
    i_values = rng.integers(-512, 512, rm.CHAINS)
    q_values = rng.integers(-512, 512, rm.CHAINS)
    word = rm.pack_snapshot(i_values, q_values)
    assert rm.unpack_snapshot(word) == (list(i_values), list(q_values))
    assert (word >> 300) & 0x3FF == i_values[15] & 0x3FF


def test_assembly_beat_error():
    rng = np.random.default_rng(2)
    words = [int(rng.integers(0, 1 << 62)) << 250 | int(rng.integers(0, 1 << 62)) for _ in range(4)]
    beats = []
    for word in words:
        beats += rm.snapshot_beats(word)
    beats[6] = (1, beats[6][1])
    snapshots, errors = rm.assemble(beats)
    assert errors == 2
    assert snapshots == [words[0], words[2], words[3]]


@pytest.mark.parametrize("stray, errors", [
    ([2, 3], 2),
    ([1, 1, 1], 3),
    ([3, 2, 1, 3, 2], 5),
    ([0, 1, 2, 1, 3, 3], 3),
    ([0, 0], 2),
    ([0, 1, 0, 0, 1], 3),
    ([0, 1, 2], 1),
])
def test_assembly_stray_runs(stray, errors):
    rng = np.random.default_rng(7)
    word = int(rng.integers(0, 1 << 62)) << 250 | int(rng.integers(0, 1 << 62))
    beats = [(group, 0) for group in stray] + rm.snapshot_beats(word)
    assert rm.assemble(beats) == ([word], errors)


def test_capture_threshold():
    block = [rm.pack_snapshot([3] * 16, [4] * 16)] * 256
    kept, power, _ = rm.capture(block, 0, 256 * 16 * 25)
    assert kept and power == 256 * 16 * 25
    kept, _, _ = rm.capture(block, 0, 256 * 16 * 25 + 1)
    assert not kept
    kept, _, _ = rm.capture(block, 0, 0, beat_error=True)
    assert not kept


# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------

def test_correlation_against_complex():
    rng = np.random.default_rng(3)
    i_block = rng.integers(-512, 512, (256, 16))
    q_block = rng.integers(-512, 512, (256, 16))
    words = [rm.pack_snapshot(i_block[n], q_block[n]) for n in range(256)]
    entries = rm.correlate(words)
    x = i_block + 1j * q_block
    for i, j in [(0, 0), (0, 5), (3, 15), (15, 15)]:
        value = np.sum(x[:, i] * np.conj(x[:, j]))
        assert entries[rm.entry_index(i, j)] == (int(value.real), int(value.imag))
    assert rm.entry_index(15, 15) == 135
    for i in (0, 7):
        minus = np.sum(x[:-1, i] * np.conj(x[1:, 0]))
        plus = np.sum(x[1:, i] * np.conj(x[:-1, 0]))
        assert entries[136 + i] == (int(minus.real), int(minus.imag))
        assert entries[152 + i] == (int(plus.real), int(plus.imag))


# ----------------------------------------------------------------------------
# Engine and estimator
# ----------------------------------------------------------------------------

def test_cordic_against_float():
    rng = np.random.default_rng(4)
    for _ in range(200):
        x, y = (int(v) for v in rng.integers(-(1 << 31), 1 << 31, 2))
        magnitude, angle = rm.cordic(x, y)
        assert abs(magnitude / 1.6467602581 - math.hypot(x, y)) < 1e-4 * math.hypot(x, y) + 8
        expected = (math.atan2(y, x) / (2 * math.pi) * 65536) % 65536
        error = (angle - expected + 32768) % 65536 - 32768
        assert abs(error) <= 3


def test_rank_one_gain_and_phase():
    rng = np.random.default_rng(5)
    gains = rng.uniform(0.3, 1.8, 16)
    phases = rng.uniform(-math.pi, math.pi, 16)
    g = gains * np.exp(1j * phases)
    entries = [None] * rm.ENTRIES
    for i in range(16):
        for j in range(i, 16):
            value = 2 ** 24 * g[i] * np.conj(g[j])
            entries[rm.entry_index(i, j)] = (int(round(value.real)), int(round(value.imag)))
    for i in range(16):
        entries[136 + i] = (0, 0)
        entries[152 + i] = (0, 0)
    result = rm.power_iteration(entries)
    estimates = rm.estimate(result)
    assert not estimates["error"]
    for i in range(1, 16):
        gain = gains[i] / gains[0]
        assert abs(estimates["gain"][i] - min(4095, gain * 1024)) <= 2
        phase = ((phases[i] - phases[0]) / (2 * math.pi) * 4096) % 4096
        error = (estimates["phase"][i] - phase + 2048) % 4096 - 2048
        assert abs(error) <= 1.5


def test_parabolic_delay():
    rng = np.random.default_rng(6)
    delays = np.concatenate([[0.0], rng.uniform(-0.6, 0.6, 15)])
    words = random_block(rng, np.ones(16), np.zeros(16), delays, bandwidth=0.25)
    entries = rm.correlate(words)
    estimates = rm.estimate(rm.power_iteration(entries))
    for i in range(1, 16):
        assert abs(estimates["delay"][i] / 256 - delays[i]) < 0.15


def test_delay_no_peak_rules():
    assert rm.delay_code(217, 450, 958) == 255
    assert rm.delay_code(217, 600, 958) == 255
    assert rm.delay_code(958, 450, 217) == -256
    assert rm.delay_code(958, 600, 217) == -256
    assert rm.delay_code(100, 300, 490) == 255
    assert rm.delay_code(100, 300, 500) == 255
    assert rm.delay_code(500, 300, 100) == -256
    assert rm.delay_code(300, 300, 300) is None
    assert rm.delay_code(0, 0, 0) is None
    assert rm.delay_code(400, 500, 400) == 0
    assert rm.delay_code(400, 500, 450) == 256 * 50 // 300


def test_zero_matrix_is_block_error():
    entries = [(0, 0)] * rm.ENTRIES
    result = rm.power_iteration(entries)
    assert result["zero"]
    smoother = rm.Smoother()
    writes, errors = smoother.update(rm.estimate(result), 4)
    assert writes == [] and errors == 1


def test_silent_reference_is_block_error():
    rng = np.random.default_rng(7)
    gains = np.ones(16)
    gains[0] = 0.0
    words = random_block(rng, gains, np.zeros(16), np.zeros(16))
    result = rm.power_iteration(rm.correlate(words))
    assert not result["zero"]
    assert result["vector"][0] == (0, 0)
    estimates = rm.estimate(result)
    assert estimates["error"]
    smoother = rm.Smoother()
    writes, errors = smoother.update(estimates, 4)
    assert writes == [] and errors == 1
    assert smoother.port(3) == (1024, 0, 0)


# ----------------------------------------------------------------------------
# Smoothing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("shift", range(8))
@pytest.mark.parametrize("start,target", [((1024, 0, 0), (3000, 4000, -200)),
                                          ((4095, 2048, 255), (17, 5, 250)),
                                          ((100, 4000, -256), (1009, 100, 3))])
def test_smoothing_converges(shift, start, target):
    smoother = rm.Smoother()
    first = {"error": False, "gain": [1024] + [start[0]] * 15, "phase": [0] + [start[1]] * 15,
             "delay": [0] + [start[2]] * 15, "delay_errors": 0}
    writes, _ = smoother.update(first, shift)
    assert writes[5] == (5,) + start
    held = {"error": False, "gain": [1024] + [target[0]] * 15, "phase": [0] + [target[1]] * 15,
            "delay": [0] + [target[2]] * 15, "delay_errors": 0}
    for _ in range(128 << shift):
        writes, _ = smoother.update(held, shift)
    gain, angle, delay = writes[9][1:]
    assert abs(gain - target[0]) <= 1
    assert abs((angle - target[1] + 2048) % 4096 - 2048) <= 1
    assert abs(delay - target[2]) <= 1
    assert writes[0] == (0, 1024, 0, 0)


def test_smoothing_phase_wraps_short_way():
    smoother = rm.Smoother()
    block = {"error": False, "gain": [1024] * 16, "phase": [0] + [4090] * 15, "delay": [0] * 16,
             "delay_errors": 0}
    smoother.update(block, 1)
    block["phase"] = [0] + [10] * 15
    writes, _ = smoother.update(block, 1)
    assert writes[1][2] == 2


def test_delay_error_keeps_delay_state():
    smoother = rm.Smoother()
    block = {"error": False, "gain": [1024] * 16, "phase": [0] * 16, "delay": [0] + [100] * 15,
             "delay_errors": 0}
    smoother.update(block, 2)
    block["delay"] = [0, None] + [-100] * 14
    block["delay_errors"] = 1
    writes, errors = smoother.update(block, 2)
    assert errors == 1
    assert writes[1][3] == 100
    assert writes[2][3] == 50


# ----------------------------------------------------------------------------
# Engine number formats
# ----------------------------------------------------------------------------

def stored_product(real, imag):
    """A product as the engine keeps it between rows: exponent and 18-bit parts."""
    magnitude = 0
    for c in (real, imag):
        magnitude |= c if c >= 0 else -c - 1
    exponent = max(0, rm.bitlen(magnitude) - 17)
    stored = (real >> exponent, imag >> exponent)
    for c in stored:
        assert -(1 << 17) <= c < (1 << 17)
    return exponent, stored


def renormalize_stored(products):
    largest = 0
    for real, imag in products:
        for c in (real, imag):
            largest |= c if c >= 0 else -c - 1
    shift = rm.bitlen(largest)
    result = []
    for real, imag in products:
        exponent, (stored_real, stored_imag) = stored_product(real, imag)
        parts = []
        for c in (stored_real, stored_imag):
            parts.append(rm.wrap_signed((c << 17) >> (shift - exponent), 18))
        result.append(tuple(parts))
    return result


def product_vectors(rng):
    limit = 1 << 41
    edges = [0, -1, 1, limit - 1, -limit, (1 << 17) - 1, -(1 << 17), 1 << 17, -(1 << 17) - 1]
    yield [(edge, -edge - 1) for edge in edges] + [(0, 0)] * (rm.CHAINS - len(edges))
    yield [(1 << 32, 0), (-(1 << 16), 0)] + [(0, 0)] * (rm.CHAINS - 2)
    for bits in range(1, 42):
        for _ in range(40):
            size = 1 << bits
            yield [(int(rng.integers(-size, size)), int(rng.integers(-size, size))) for _ in range(rm.CHAINS)]


def test_stored_products_renormalize_exactly():
    rng = np.random.default_rng(7)
    for products in product_vectors(rng):
        assert renormalize_stored(products) == rm.renormalize(products)


def test_three_product_multiply_exact():
    rng = np.random.default_rng(8)
    low, high = -(1 << 17), (1 << 17) - 1
    corners = [low, high, 0, -1, 1]
    cases = [(a, b, c, d) for a in corners for b in corners for c in corners for d in corners]
    cases += [tuple(int(x) for x in rng.integers(low, high + 1, 4)) for _ in range(20000)]
    for a, b, c, d in cases:
        for conjugate in (False, True):
            signed_b = -b if conjugate else b
            shared = c * (a + signed_b)
            real = rm.wrap_signed(shared - signed_b * (c + d), 37)
            imag = rm.wrap_signed(shared + a * (d - c), 37)
            if conjugate:
                assert (real, imag) == (a * c + b * d, a * d - b * c)
            else:
                assert (real, imag) == (a * c - b * d, a * d + b * c)
