import numpy as np

import halfband
import nco
from bands import BANDS, band_set
from modulator import Modulator

LATENCY = 29
SWITCH_OFFSET = 12
MULTIFRAME_CYCLES = 256
SLOTS = 4


def band_words(band):
    """Twenty 64-bit words of catalogue band `band`, as a band of the store holds them."""
    return band_set(*BANDS[band])


def switch_group(release_point, multiframes):
    """Output group that a switch applied `multiframes` boundaries after the release multiframe reaches first."""
    return MULTIFRAME_CYCLES * multiframes + SWITCH_OFFSET - release_point - LATENCY


def to_signed(values, bits=16):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def unpack_samples(words):
    """Lane-word bits 31:0 ({q, i}) into I and Q arrays."""
    words = np.asarray(words, dtype=np.int64)
    return to_signed(words & 0xFFFF), to_signed(words >> 16)


def pack_samples(samples_i, samples_q):
    return [((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in zip(samples_i, samples_q)]


def interpolate(samples, taps=halfband.FIRST_TAPS):
    return halfband.second_interpolator(halfband.first_interpolator(samples, taps))


def frequencies_per_group(schedule, groups):
    """NCO word in force for every group; `schedule` is [(first group, band words)], first at 0."""
    frequencies = np.zeros(groups, dtype=np.uint64)
    for start, words in schedule:
        frequencies[start:] = int(words[0]) & nco.MASK
    return frequencies


def mixed(samples_i, samples_q, frequencies, taps=halfband.FIRST_TAPS, table=None):
    """Mixer output groups (I and Q, one row of four slots per input sample)."""
    wide_i = interpolate(samples_i, taps).reshape(-1, SLOTS)
    wide_q = interpolate(samples_q, taps).reshape(-1, SLOTS)
    return nco.mix(wide_i, wide_q, frequencies, table)


def run(words, schedule, taps=halfband.FIRST_TAPS, table=None):
    """DAC code groups, one per core cycle from the first released sample.

    `words` are the released samples (lane-word bits 31:0, lane 0 to 3 of every multiframe word);
    `schedule` lists (group index, band words) in order, the first at group 0. A band's frequency
    word and loop fields both apply from its group on.
    """
    if not schedule or schedule[0][0] != 0:
        raise ValueError("a band must be in force from the first released sample")
    samples_i, samples_q = unpack_samples(words)
    groups = len(samples_i)
    mixed_i, mixed_q = mixed(samples_i, samples_q, frequencies_per_group(schedule, groups), taps, table)
    starts = {start: band for start, band in schedule}
    loop = Modulator()
    codes = []
    for group in range(groups):
        if group in starts:
            loop.apply(starts[group][1:])
        codes.append(loop.step([(int(mixed_i[group, s]), int(mixed_q[group, s])) for s in range(SLOTS)]))
    return codes


def pack_codes(group):
    """One code group as the DAC ports carry it: {dac_q, dac_i}, slot s in bits 4s+3 to 4s."""
    dac_i = 0
    dac_q = 0
    for slot, (code_i, code_q) in enumerate(group):
        dac_i |= (code_i & 0xF) << (4 * slot)
        dac_q |= (code_q & 0xF) << (4 * slot)
    return (dac_q << 16) | dac_i
