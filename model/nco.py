import math

import numpy as np

TABLE_ENTRIES = 256
AMPLITUDE = 32767
PHASE_BITS = 32
INDEX_BITS = 8
FRACTION_BITS = 8
PRODUCT_SHIFT = 15
SLOTS = 4

MASK = (1 << PHASE_BITS) - 1
FRACTION_SHIFT = PHASE_BITS - 2 - INDEX_BITS - FRACTION_BITS


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def table_position(index):
    """Quarter-wave position of entry `index` in quarter turns; offset half a fraction step so mirroring is exact."""
    return (index + 0.5 / (1 << FRACTION_BITS)) / TABLE_ENTRIES


def table_samples():
    positions = [table_position(i) for i in range(TABLE_ENTRIES + 1)]
    return [int(round(AMPLITUDE * math.sin(0.5 * math.pi * p))) for p in positions]


def table():
    """Entries as 32-bit words: sample in [15:0], slope to the next entry in [31:16]."""
    samples = table_samples()
    words = []
    for index in range(TABLE_ENTRIES):
        slope = samples[index + 1] - samples[index]
        words.append(((slope & 0xFFFF) << 16) | (samples[index] & 0xFFFF))
    return words


def split_table(words):
    samples = np.array([to_signed(w, 16) for w in words], dtype=np.int64)
    slopes = np.array([to_signed(w >> 16, 16) for w in words], dtype=np.int64)
    return samples, slopes


def group_phases(frequencies):
    """Phase of every slot, one row per group; `frequencies` is the word in force for each group."""
    mask = np.uint64(MASK)
    frequencies = np.asarray(frequencies, dtype=np.uint64) & mask
    steps = (np.uint64(SLOTS) * frequencies) & mask
    accumulator = np.zeros(len(frequencies), dtype=np.uint64)
    accumulator[1:] = np.cumsum(steps[:-1], dtype=np.uint64) & mask
    slots = np.arange(SLOTS, dtype=np.uint64)
    return (accumulator[:, None] + slots[None, :] * frequencies[:, None]) & mask


def table_read(phase, quarter_shift):
    """Quadrant, table entry and fraction that sin(phase + quarter_shift quarter turns) reads."""
    phase = (np.asarray(phase, dtype=np.uint64) + np.uint64(quarter_shift << 30)) & np.uint64(MASK)
    quadrant = (phase >> np.uint64(30)).astype(np.int64)
    index = ((phase >> np.uint64(30 - INDEX_BITS)) & np.uint64(TABLE_ENTRIES - 1)).astype(np.int64)
    fraction = ((phase >> np.uint64(FRACTION_SHIFT)) & np.uint64((1 << FRACTION_BITS) - 1)).astype(np.int64)
    mirrored = (quadrant & 1) == 1
    index = np.where(mirrored, TABLE_ENTRIES - 1 - index, index)
    fraction = np.where(mirrored, (1 << FRACTION_BITS) - 1 - fraction, fraction)
    return quadrant, index, fraction


def quadrant_lookup(phase, quarter_shift, samples, slopes):
    """Magnitude and sign of sin(phase + quarter_shift quarter turns), from the table."""
    quadrant, index, fraction = table_read(phase, quarter_shift)
    magnitude = (samples[index] * (1 << FRACTION_BITS) + slopes[index] * fraction
                 + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS
    negative = quadrant >= 2
    return np.where(negative, -magnitude, magnitude)


def sine_cosine(phase, words=None):
    samples, slopes = split_table(words if words is not None else table())
    return quadrant_lookup(phase, 0, samples, slopes), quadrant_lookup(phase, 1, samples, slopes)


def saturate(values, bits=16):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mix(in_i, in_q, frequencies, words=None):
    """Bit-exact NCO and mixer: groups of four slots in, groups of four out."""
    in_i = np.asarray(in_i, dtype=np.int64).reshape(-1, SLOTS)
    in_q = np.asarray(in_q, dtype=np.int64).reshape(-1, SLOTS)
    phases = group_phases(frequencies)
    sine, cosine = sine_cosine(phases, words)
    half = 1 << (PRODUCT_SHIFT - 1)
    out_i = (in_i * cosine - in_q * sine + half) >> PRODUCT_SHIFT
    out_q = (in_i * sine + in_q * cosine + half) >> PRODUCT_SHIFT
    return saturate(out_i), saturate(out_q)


def frequency_word(frequency_hz, sample_rate_hz=4.5e9):
    return int(round(frequency_hz / sample_rate_hz * (1 << PHASE_BITS))) & MASK
