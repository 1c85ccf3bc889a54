"""Stimulus and expected outputs for the datapath unit benches, from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import halfband  # noqa: E402
import modulator  # noqa: E402
import nco  # noqa: E402
import samarkand  # noqa: E402

FLUSH = 64


def write(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def pack(rows, bits=16):
    packed = []
    for row in rows:
        word = 0
        for slot, value in enumerate(row):
            word |= (int(value) & ((1 << bits) - 1)) << (bits * slot)
        packed.append(word)
    return packed


def valid_pattern(cycles, rng):
    """Valid from FLUSH on, with a few gaps; invalid cycles carry zeros as the contract states."""
    valid = np.zeros(cycles, dtype=np.int64)
    valid[FLUSH:] = 1
    for _ in range(3):
        start = int(rng.integers(FLUSH + 100, cycles - 100))
        valid[start:start + int(rng.integers(1, 40))] = 0
    return valid


def stimulus(cycles, width, rng, full_scale):
    """Random samples: white at full scale in the first half, a slow tone at the limit in the second."""
    values = rng.integers(-32768, 32768, size=(cycles, width)) if full_scale else \
        rng.integers(-12000, 12000, size=(cycles, width))
    half = cycles // 2
    n = np.arange(half * width).reshape(half, width)
    values[half:] = np.clip(np.round(32767.4 * np.sin(2 * np.pi * 0.0123 * n)), -32768, 32767)
    return values


def halfband_vectors(root, name, taps, cycles, seed):
    rng = np.random.default_rng(seed)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    valid = valid_pattern(cycles, rng)
    width = 1 if name.startswith("first") else 2
    unit = halfband.first(taps) if width == 1 else halfband.second()
    samples_i = stimulus(cycles, width, rng, True) * valid[:, None]
    samples_q = stimulus(cycles, width, rng, False) * valid[:, None]
    out_i = unit.interpolate(samples_i.reshape(-1)).reshape(cycles, 2 * width)
    out_q = unit.interpolate(samples_q.reshape(-1)).reshape(cycles, 2 * width)
    write(folder, "count.hex", [cycles], 8)
    write(folder, "in_valid.hex", valid, 1)
    write(folder, "in_i.hex", pack(samples_i), 4 * width)
    write(folder, "in_q.hex", pack(samples_q), 4 * width)
    write(folder, "out_i.hex", pack(out_i), 8 * width)
    write(folder, "out_q.hex", pack(out_q), 8 * width)


def segments(valid):
    starts = []
    for k in range(len(valid)):
        if valid[k] and (k == 0 or not valid[k - 1]):
            starts.append(k)
    return starts


def mixer_expected(in_i, in_q, valid, frequencies, words):
    """Mixer output for every valid cycle; the phase restarts after every gap."""
    out_i = np.zeros_like(in_i)
    out_q = np.zeros_like(in_q)
    for start in segments(valid):
        stop = start
        while stop < len(valid) and valid[stop]:
            stop += 1
        part_i, part_q = nco.mix(in_i[start:stop], in_q[start:stop], frequencies[start:stop], words)
        out_i[start:stop] = part_i
        out_q[start:stop] = part_q
    return out_i, out_q


def mixer_vectors(root, name, words, cycles, seed):
    rng = np.random.default_rng(seed)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    valid = valid_pattern(cycles, rng)
    in_i = stimulus(cycles, 4, rng, True)
    in_q = stimulus(cycles, 4, rng, True)
    frequencies = np.zeros(cycles, dtype=np.uint64)
    changes = sorted(int(c) for c in rng.integers(0, cycles, size=6))
    for change in [0] + changes:
        frequencies[change:] = int(rng.integers(0, 1 << 32, dtype=np.uint64))
    frequencies[cycles // 3:cycles // 3 + 200] = (1 << 32) - 1
    out_i, out_q = mixer_expected(in_i, in_q, valid, frequencies, words)
    write(folder, "count.hex", [cycles], 8)
    write(folder, "table.hex", words, 8)
    write(folder, "in_valid.hex", valid, 1)
    write(folder, "frequency.hex", frequencies, 8)
    write(folder, "in_i.hex", pack(in_i), 16)
    write(folder, "in_q.hex", pack(in_q), 16)
    write(folder, "out_i.hex", pack(out_i), 16)
    write(folder, "out_q.hex", pack(out_q), 16)


def datapath_vectors(root, name, cycles, seed):
    """The three units in a row, from released samples to mixer groups, one band switch."""
    rng = np.random.default_rng(seed)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    valid = np.zeros(cycles, dtype=np.int64)
    valid[FLUSH:] = 1
    n = np.arange(cycles - FLUSH)
    signal = sum(np.exp(2j * np.pi * (f * n + rng.random())) for f in (0.013, -0.061, 0.077))
    signal *= 32000 / np.max(np.abs(signal))
    samples_i = np.zeros(cycles, dtype=np.int64)
    samples_q = np.zeros(cycles, dtype=np.int64)
    samples_i[FLUSH:] = np.round(signal.real)
    samples_q[FLUSH:] = np.round(signal.imag)
    frequencies = np.zeros(cycles, dtype=np.uint64)
    frequencies[FLUSH:] = nco.frequency_word(1.17e9)
    frequencies[FLUSH + 700:] = nco.frequency_word(-0.66e9)
    mixed_i, mixed_q = samarkand.mixed(samples_i[FLUSH:], samples_q[FLUSH:], frequencies[FLUSH:])
    out_i = np.zeros((cycles, 4), dtype=np.int64)
    out_q = np.zeros((cycles, 4), dtype=np.int64)
    out_i[FLUSH:] = mixed_i
    out_q[FLUSH:] = mixed_q
    write(folder, "count.hex", [cycles], 8)
    write(folder, "table.hex", nco.table(), 8)
    write(folder, "in_valid.hex", valid, 1)
    write(folder, "frequency.hex", frequencies, 8)
    write(folder, "in_i.hex", samples_i, 4)
    write(folder, "in_q.hex", samples_q, 4)
    write(folder, "out_i.hex", pack(out_i), 16)
    write(folder, "out_q.hex", pack(out_q), 16)


def catalogue_fields(cases, band):
    """Words 1 to 19 of a catalogue band, from the cases' bands.hex (band b word w on line 20b + w)."""
    with open(os.path.join(cases, "bands.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if len(words) != 16 * (1 + modulator.FIELD_WORDS):
        raise ValueError("bands.hex holds %d words, not %d" % (len(words), 16 * (1 + modulator.FIELD_WORDS)))
    return words[(1 + modulator.FIELD_WORDS) * band + 1:(1 + modulator.FIELD_WORDS) * (band + 1)]


def random_fields(rng):
    """Words 1 to 19 with every staged field bit random: taps and comb over their whole range."""
    bits = 0
    for word in range(modulator.FIELD_WORDS):
        bits |= int(rng.integers(0, 1 << 62)) << (64 * word) | int(rng.integers(0, 4)) << (64 * word + 62)
    bits &= (1 << modulator.STAGED_FIELD_BITS) - 1
    return [(bits >> (64 * word)) & ((1 << 64) - 1) for word in range(modulator.FIELD_WORDS)]


def modulator_vectors(root, name, cases, cycles, seed):
    """The modulator alone: gaps of 1 to 40 invalid cycles, band applies before, in and right after
    traffic and inside a gap, catalogue bands and fields drawn over their whole range.

    fields_next carries the set to be applied from six cycles before its apply to two after, as the
    store's staging registers do from the boundary, and another set at every other time.
    """
    rng = np.random.default_rng(seed)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    sets = [catalogue_fields(cases, 13), catalogue_fields(cases, 3), random_fields(rng), random_fields(rng),
            random_fields(rng)]
    idle_set = 4

    valid = np.ones(cycles, dtype=np.int64)
    valid[:10] = 0
    for start, length in ((400, 1), (700, 2), (1000, 3), (1300, 4), (1600, 40), (2800, 1), (3000, 1),
                          (3200, 2), (3499, 1), (4195, 16), (4600, 1), (4602, 1), (4900, 3)):
        valid[start:start + length] = 0
    valid[cycles - 10:] = 0
    applies = {30: 0, 2000: 1, 2600: 2, 3500: 3, 4200: 0, 4901: 1, 5300: 2}

    # full-scale random samples, with two tones at full scale while a catalogue band is in force
    in_i = rng.integers(-32768, 32768, size=(cycles, 4))
    in_q = rng.integers(-32768, 32768, size=(cycles, 4))
    n = np.arange(cycles * 4).reshape(cycles, 4)
    tone = 32000 * (np.exp(2j * np.pi * (0.021 * n + 0.3)) + np.exp(2j * np.pi * (-0.017 * n + 0.7))) / 2
    for first, last in ((30, 2600), (4200, 5300)):
        in_i[first:last] = np.round(tone.real[first:last])
        in_q[first:last] = np.round(tone.imag[first:last])
    in_i = in_i * valid[:, None]
    in_q = in_q * valid[:, None]

    select = np.full(cycles, idle_set, dtype=np.int64)
    apply = np.zeros(cycles, dtype=np.int64)
    for cycle, index in applies.items():
        select[cycle - 6:cycle + 3] = index
        apply[cycle] = 1

    loop = modulator.Modulator()
    codes = []
    for cycle in range(cycles):
        if apply[cycle]:
            loop.apply(sets[select[cycle]])
        if valid[cycle]:
            group = [(int(in_i[cycle, slot]), int(in_q[cycle, slot])) for slot in range(4)]
            codes.append(samarkand.pack_codes(loop.step(group)))
        else:
            loop.reset()
            codes.append(0)

    write(folder, "count.hex", [cycles], 8)
    write(folder, "in_valid.hex", valid, 1)
    write(folder, "in_i.hex", pack(in_i), 16)
    write(folder, "in_q.hex", pack(in_q), 16)
    write(folder, "apply.hex", apply, 1)
    write(folder, "select.hex", select, 2)
    write(folder, "sets.hex", [word for words in sets for word in words], 16)
    write(folder, "codes.hex", codes, 8)
    return loop.overloads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/datapath/vectors")
    parser.add_argument("--cases", default="tests/cases")
    options = parser.parse_args()
    for taps in halfband.FIRST_TAP_COUNTS:
        halfband_vectors(options.out, f"first_{taps}", taps, 3000, taps)
    halfband_vectors(options.out, "second", halfband.SECOND_TAPS, 3000, 15)
    rng = np.random.default_rng(5)
    random_table = [int(w) for w in rng.integers(0, 1 << 32, size=256, dtype=np.uint64)]
    mixer_vectors(options.out, "mixer_sine", nco.table(), 3000, 21)
    mixer_vectors(options.out, "mixer_random", random_table, 3000, 22)
    datapath_vectors(options.out, "datapath", 2000, 23)
    overloads = modulator_vectors(options.out, "modulator", options.cases, 6000, 24)
    print(f"modulator vectors: {overloads} saturated code parts")


if __name__ == "__main__":
    main()
