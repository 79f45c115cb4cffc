# ============================================================================
# rcal_model.py : bit-exact reference model of the tracker
# ============================================================================

import math

import numpy as np

CHAINS = 16
SNAPSHOTS = 256
SAMPLE_BITS = 10
COV_ENTRIES = 136
ENTRIES = COV_ENTRIES + 2 * CHAINS
LAG_MINUS_BASE = COV_ENTRIES
LAG_PLUS_BASE = COV_ENTRIES + CHAINS
ITERATIONS = 8
VEC_BITS = 18

GAIN_BITS = 12
ANGLE_BITS = 12
DELAY_BITS = 9
FRACTION = 7

GAIN_ONE = 1024
GAIN_MAX = (1 << GAIN_BITS) - 1
DELAY_MIN = -(1 << (DELAY_BITS - 1))
DELAY_MAX = (1 << (DELAY_BITS - 1)) - 1

CORDIC_STEPS = 16
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


def bitlen(value):
    return int(value).bit_length()


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign_extend(value, bits):
    return wrap_signed(value, bits)


# ----------------------------------------------------------------------------
# Snapshot packing
# ----------------------------------------------------------------------------

def pack_snapshot(i_values, q_values):
    word = 0
    for chain in range(CHAINS):
        pair = (int(i_values[chain]) & 0x3FF) | ((int(q_values[chain]) & 0x3FF) << SAMPLE_BITS)
        word |= pair << (2 * SAMPLE_BITS * chain)
    return word


def unpack_snapshot(word):
    i_values = []
    q_values = []
    for chain in range(CHAINS):
        pair = (word >> (2 * SAMPLE_BITS * chain)) & 0xFFFFF
        i_values.append(sign_extend(pair & 0x3FF, SAMPLE_BITS))
        q_values.append(sign_extend(pair >> SAMPLE_BITS, SAMPLE_BITS))
    return i_values, q_values


def block_arrays(words):
    """Snapshot words to two int64 arrays [snapshot, chain]."""
    i_block = np.zeros((len(words), CHAINS), dtype=np.int64)
    q_block = np.zeros((len(words), CHAINS), dtype=np.int64)
    for n, word in enumerate(words):
        i_values, q_values = unpack_snapshot(word)
        i_block[n] = i_values
        q_block[n] = q_values
    return i_block, q_block


def snapshot_beats(word):
    """The four tap beats (group, tap_iq) of one snapshot."""
    return [(group, (word >> (80 * group)) & ((1 << 80) - 1)) for group in range(4)]


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def assemble(beats):
    """Tap beats (group, tap_iq) to complete snapshots and the beat error count.

    Every beat of a group other than the expected one counts an error. After
    an error the expected group is 0, unless the erring beat was itself group
    0 and starts a new snapshot.
    """
    snapshots = []
    errors = 0
    expected = 0
    word = 0
    for group, data in beats:
        if group != expected:
            errors += 1
            expected = 0
            word = 0
            if group != 0:
                continue
        word |= data << (80 * group)
        if group == 3:
            snapshots.append(word)
            word = 0
            expected = 0
        else:
            expected = group + 1
    return snapshots, errors


def power_sum(words):
    i_block, q_block = block_arrays(words)
    return int((i_block * i_block + q_block * q_block).sum()) & 0xFFFFFFFF


def capture(snapshots, offset, threshold, beat_error=False):
    """Arm, skip offset snapshots, take 256. Returns (kept, power, block)."""
    block = snapshots[offset:offset + SNAPSHOTS]
    if len(block) < SNAPSHOTS:
        raise ValueError("capture needs %d snapshots after the offset" % SNAPSHOTS)
    power = power_sum(block)
    kept = power >= threshold and not beat_error
    return kept, power, block


# ----------------------------------------------------------------------------
# Correlation array
# ----------------------------------------------------------------------------

def entry_index(i, j):
    return 16 * i - i * (i - 1) // 2 + (j - i)


def _product_sum(ai, aq, bi, bq):
    """sum of a conj(b) as Python ints, 32-bit two's complement."""
    real = int((ai * bi + aq * bq).sum())
    imag = int((aq * bi - ai * bq).sum())
    return wrap_signed(real, 32), wrap_signed(imag, 32)


def correlate(words):
    """All 168 entries of one block as (I, Q) pairs."""
    i_block, q_block = block_arrays(words)
    entries = [None] * ENTRIES
    for i in range(CHAINS):
        for j in range(i, CHAINS):
            entries[entry_index(i, j)] = _product_sum(i_block[:, i], q_block[:, i], i_block[:, j], q_block[:, j])
    for i in range(CHAINS):
        entries[LAG_MINUS_BASE + i] = _product_sum(i_block[:-1, i], q_block[:-1, i], i_block[1:, 0], q_block[1:, 0])
        entries[LAG_PLUS_BASE + i] = _product_sum(i_block[1:, i], q_block[1:, i], i_block[:-1, 0], q_block[:-1, 0])
    return entries


def lane_layout(entries, lanes):
    """Entry e at lane e mod lanes, word e div lanes."""
    words = (ENTRIES + lanes - 1) // lanes
    table = [[None] * words for _ in range(lanes)]
    for e, value in enumerate(entries):
        table[e % lanes][e // lanes] = value
    return table


# ----------------------------------------------------------------------------
# Power-iteration engine
# ----------------------------------------------------------------------------

def scaled_matrix(entries):
    diagonal = max(entries[entry_index(i, i)][0] for i in range(CHAINS))
    if diagonal <= 0:
        return None, 0
    shift = max(0, bitlen(diagonal) - 16)
    matrix = [[None] * CHAINS for _ in range(CHAINS)]
    for i in range(CHAINS):
        for j in range(i, CHAINS):
            real, imag = entries[entry_index(i, j)]
            real >>= shift
            imag >>= shift
            matrix[i][j] = (real, imag)
            matrix[j][i] = (real, -imag)
    return matrix, shift


def renormalize(w):
    largest = 0
    for real, imag in w:
        for c in (real, imag):
            largest = max(largest, c if c >= 0 else -c - 1)
    t = bitlen(largest) - 17
    if t > 0:
        return [(real >> t, imag >> t) for real, imag in w]
    return [(real << -t, imag << -t) for real, imag in w]


def power_iteration(entries):
    """Returns a dict with zero, vector, lag_minus, lag_zero, lag_plus."""
    matrix, _ = scaled_matrix(entries)
    result = {
        "zero": matrix is None,
        "vector": [(0, 0)] * CHAINS,
        "lag_minus": [entries[LAG_MINUS_BASE + i] for i in range(CHAINS)],
        "lag_zero": [entries[entry_index(0, i)] for i in range(CHAINS)],
        "lag_plus": [entries[LAG_PLUS_BASE + i] for i in range(CHAINS)],
    }
    if matrix is None:
        return result
    v = [(1 << 16, 0)] + [(0, 0)] * (CHAINS - 1)
    for _ in range(ITERATIONS):
        w = []
        for i in range(CHAINS):
            real = 0
            imag = 0
            for j in range(CHAINS):
                a, b = matrix[i][j]
                c, d = v[j]
                real += a * c - b * d
                imag += a * d + b * c
            w.append((real, imag))
        v = renormalize(w)
    result["vector"] = v
    return result


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

def cordic(x, y):
    """Vectoring CORDIC: (magnitude, angle with 2 pi = 65536)."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z %= 65536
    return x, z


def divide(numerator, denominator, limit):
    return min(numerator // denominator, limit)


def delay_code(m_minus, m_zero, m_plus):
    """Delay in signed Q1.8 from the three lag magnitudes, None on a chain delay error."""
    num = m_plus - m_minus
    den = 2 * (2 * m_zero - m_minus - m_plus)
    if den > 0:
        q = divide(abs(num) * 256, den, 256)
        q = q if num >= 0 else -q
        return max(DELAY_MIN, min(DELAY_MAX, q))
    if num > 0:
        return DELAY_MAX
    if num < 0:
        return DELAY_MIN
    return None


def estimate(result):
    """Per-block estimates: dict with error, gain, phase, delay lists (chain 0 included)."""
    out = {"error": False, "gain": [None] * CHAINS, "phase": [None] * CHAINS,
           "delay": [None] * CHAINS, "delay_errors": 0}
    if result["zero"]:
        out["error"] = True
        return out
    mag0, ang0 = cordic(*result["vector"][0])
    if mag0 == 0:
        out["error"] = True
        return out
    for i in range(CHAINS):
        mag, ang = cordic(*result["vector"][i])
        out["gain"][i] = divide(mag * 1024, mag0, GAIN_MAX)
        out["phase"][i] = ((((ang - ang0) % 65536) + 8) >> 4) % 4096
        m_minus, _ = cordic(*result["lag_minus"][i])
        m_zero, _ = cordic(*result["lag_zero"][i])
        m_plus, _ = cordic(*result["lag_plus"][i])
        out["delay"][i] = delay_code(m_minus, m_zero, m_plus)
        if i > 0 and out["delay"][i] is None:
            out["delay_errors"] += 1
    return out


# ----------------------------------------------------------------------------
# Smoothing and weight writes
# ----------------------------------------------------------------------------

class Smoother:
    """Per-chain smoothing state of the estimator, as after rst_n."""

    GAIN_WIDTH = GAIN_BITS + FRACTION
    PHASE_WIDTH = ANGLE_BITS + FRACTION
    DELAY_WIDTH = DELAY_BITS + FRACTION

    def __init__(self):
        self.reset()

    def reset(self):
        self.gain = [GAIN_ONE << FRACTION] * CHAINS
        self.phase = [0] * CHAINS
        self.delay = [0] * CHAINS
        self.gain_empty = [True] * CHAINS
        self.phase_empty = [True] * CHAINS
        self.delay_empty = [True] * CHAINS

    def _gain(self, chain, x, shift):
        target = x << FRACTION
        if self.gain_empty[chain]:
            self.gain[chain] = target
            self.gain_empty[chain] = False
        else:
            self.gain[chain] += (target - self.gain[chain]) >> shift

    def _phase(self, chain, x, shift):
        target = x << FRACTION
        if self.phase_empty[chain]:
            self.phase[chain] = target
            self.phase_empty[chain] = False
        else:
            difference = wrap_signed(target - self.phase[chain], self.PHASE_WIDTH)
            self.phase[chain] = (self.phase[chain] + (difference >> shift)) % (1 << self.PHASE_WIDTH)

    def _delay(self, chain, x, shift):
        target = x << FRACTION
        if self.delay_empty[chain]:
            self.delay[chain] = target
            self.delay_empty[chain] = False
        else:
            self.delay[chain] += (target - self.delay[chain]) >> shift

    def port(self, chain):
        gain = min(GAIN_MAX, max(0, (self.gain[chain] + 64) >> FRACTION))
        angle = ((self.phase[chain] + 64) >> FRACTION) % 4096
        delay = min(DELAY_MAX, max(DELAY_MIN, (self.delay[chain] + 64) >> FRACTION))
        return gain, angle, delay

    def update(self, estimates, shift):
        """Apply one block; returns (writes, errors). writes is [] on a block error."""
        if estimates["error"]:
            return [], 1
        writes = [(0, GAIN_ONE, 0, 0)]
        for chain in range(1, CHAINS):
            self._gain(chain, estimates["gain"][chain], shift)
            self._phase(chain, estimates["phase"][chain], shift)
            if estimates["delay"][chain] is not None:
                self._delay(chain, estimates["delay"][chain], shift)
            writes.append((chain,) + self.port(chain))
        return writes, estimates["delay_errors"]


def process_block(words, smoother, shift):
    """One kept block through array, engine, estimator and smoothing."""
    entries = correlate(words)
    result = power_iteration(entries)
    estimates = estimate(result)
    writes, errors = smoother.update(estimates, shift)
    return writes, errors, estimates
