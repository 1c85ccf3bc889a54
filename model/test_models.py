"""Tests of the interpolator, oscillator and top-level models; prints a summary line, exits non-zero on failure."""

import filecmp
import math
import os
import sys
import tempfile

import numpy as np

import halfband
import nco
import samarkand

RESULTS = []
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IMAGE_LIMIT_DBC = -61.4


def test(function):
    try:
        function()
        RESULTS.append((function.__name__, None))
    except Exception as error:
        RESULTS.append((function.__name__, "%s: %s" % (type(error).__name__, error)))
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# checks that the tests below apply to good and to bad inputs

def filter_failures(integers, passband, target):
    ripple, attenuation = halfband.figures(integers, passband)
    failures = []
    if attenuation < target:
        failures.append("attenuation %.1f dB below %.1f dB" % (attenuation, target))
    ripple_limit = 20 * math.log10(1 + 2 * 10 ** (-target / 20))
    if ripple > ripple_limit:
        failures.append("ripple %.5f dB above %.5f dB" % (ripple, ripple_limit))
    return failures


def table_failures(words):
    samples, slopes = nco.split_table(words)
    failures = []
    for index in range(nco.TABLE_ENTRIES):
        ideal = nco.AMPLITUDE * math.sin(0.5 * math.pi * nco.table_position(index))
        if abs(samples[index] - ideal) > 0.5:
            failures.append("entry %d sample %d against %.2f" % (index, samples[index], ideal))
        following = samples[index + 1] if index + 1 < nco.TABLE_ENTRIES else round(
            nco.AMPLITUDE * math.sin(0.5 * math.pi * nco.table_position(nco.TABLE_ENTRIES)))
        if slopes[index] != following - samples[index]:
            failures.append("entry %d slope %d" % (index, slopes[index]))
    return failures


# interpolators

@test
def first_interpolator_figures():
    for taps in halfband.FIRST_TAP_COUNTS:
        failures = filter_failures(halfband.FIRST_COEFFICIENTS[taps], halfband.first_passband(),
                                   halfband.target_attenuation(taps))
        expect(not failures, "%d taps: %s" % (taps, failures))


@test
def second_interpolator_figures():
    failures = filter_failures(halfband.SECOND_COEFFICIENTS, halfband.second_passband(),
                               halfband.SECOND_TARGET_DB)
    expect(not failures, failures)


@test
def planned_design_figures():
    taps = halfband.FIRST_TAPS
    ripple, attenuation = halfband.figures(halfband.FIRST_COEFFICIENTS[taps], halfband.first_passband())
    expect(taps == 23, "first interpolator at %d taps" % taps)
    expect(attenuation >= 58.7, "%d taps at %.2f dB" % (taps, attenuation))
    expect(len(halfband.first().terms()) == 16, "%d taps need %d terms" % (taps, len(halfband.first().terms())))
    expect(len(halfband.second().terms()) == 15, "second needs %d terms" % len(halfband.second().terms()))


@test
def table_at_35_taps():
    ripple, attenuation = halfband.figures(halfband.FIRST_COEFFICIENTS[35], halfband.first_passband())
    expect(attenuation >= 85.0, "35 taps at %.1f dB" % attenuation)
    expect(len(halfband.first(35).terms()) == 38, "35 taps need %d terms" % len(halfband.first(35).terms()))


@test
def filter_check_fails_on_bad_coefficients():
    bad = list(halfband.FIRST_COEFFICIENTS[35])
    bad[3] += 40
    expect(filter_failures(bad, halfband.first_passband(), halfband.target_attenuation(35)),
           "a detuned coefficient passed the filter check")


@test
def digit_limits():
    for taps, integers in list(halfband.FIRST_COEFFICIENTS.items()) + [(15, halfband.SECOND_COEFFICIENTS)]:
        for value in integers:
            expect(halfband.digit_count(value) <= halfband.START_DIGITS, "%d taps: %d" % (taps, value))
            digits = halfband.digits_of(value)
            expect(sum(sign << power for sign, power in digits) == value, "digits of %d" % value)


@test
def interpolator_matches_convolution():
    rng = np.random.default_rng(3)
    samples = rng.integers(-20000, 20000, size=2000)
    for unit in [halfband.first(t) for t in halfband.FIRST_TAP_COUNTS] + [halfband.second()]:
        taps = np.zeros(unit.taps)
        centre = (unit.taps - 1) // 2
        taps[centre] = 1.0
        for k, value in enumerate(unit.integers, start=1):
            taps[centre - (2 * k - 1)] = taps[centre + (2 * k - 1)] = value / 2.0 ** halfband.COEFFICIENT_BITS
        upsampled = np.zeros(2 * len(samples))
        upsampled[0::2] = samples
        reference = np.convolve(upsampled, taps)[:2 * len(samples)]
        output = unit.interpolate(samples)
        error = np.abs(output - reference)
        bound = 0.5 + len(unit.terms()) * 2.0 ** -halfband.GUARD_BITS
        expect(np.max(error) <= bound, "%d taps: error %.3f above %.3f" % (unit.taps, np.max(error), bound))
        expect(np.all(output[1::2] == np.concatenate([np.zeros(unit.centre_delay), samples])[:len(samples)]),
               "%d taps: delayed phase" % unit.taps)


@test
def unity_gain():
    level = 23456
    samples = np.full(400, level)
    for unit, passband in [(halfband.first(), halfband.first_passband()),
                           (halfband.second(), halfband.second_passband())]:
        ripple, _ = halfband.figures(unit.integers, passband)
        allowed = level * (10 ** (ripple / 20) - 1) + 1
        output = unit.interpolate(samples)
        expect(np.all(np.abs(output[200:] - level) <= allowed),
               "%d taps settle to %s" % (unit.taps, set(output[200:].tolist())))


@test
def saturation_at_full_scale():
    samples = np.tile(np.array([32767] * 9 + [-32768] * 9), 30)
    output = halfband.first_interpolator(samples)
    expect(output.max() == 32767 and output.min() == -32768, "no saturation reached")
    reference = halfband.first()
    expect(np.all(np.abs(np.diff(output[100:].astype(float))) < 40000), "output wrapped")
    expect(reference.sum_bits() == 23, "sum width %d" % reference.sum_bits())


def image_levels(chain):
    """Levels (dBc) of the chain's three images of a tone at 0.3 of the input rate."""
    n = np.arange(8192)
    tone = 0.3 * 1.0
    signal = np.round(30000 * np.exp(2j * math.pi * tone * n))
    wide_i = chain(signal.real.astype(np.int64))
    wide_q = chain(signal.imag.astype(np.int64))
    wide = (wide_i + 1j * wide_q)[4096:4096 + 16384]
    spectrum = np.abs(np.fft.fft(wide * np.blackman(len(wide))))
    frequencies = np.fft.fftfreq(len(wide))
    carrier = np.argmax(spectrum)
    expect(abs(frequencies[carrier] - tone / 4) < 1e-3, "tone at %.4f" % frequencies[carrier])
    levels = []
    for image in (tone / 4 + 0.25, tone / 4 + 0.5, tone / 4 - 0.25):
        index = np.argmin(np.abs(frequencies - ((image + 0.5) % 1.0 - 0.5)))
        levels.append((image, 20 * math.log10(np.max(spectrum[index - 3:index + 4]) / spectrum[carrier])))
    return levels


@test
def image_rejection_of_the_chain():
    for image, level in image_levels(samarkand.interpolate):
        expect(level < IMAGE_LIMIT_DBC, "image at %.4f is %.2f dBc" % (image, level))


@test
def image_check_fails_on_bad_coefficients():
    bad = list(halfband.FIRST_COEFFICIENTS[halfband.FIRST_TAPS])
    bad[1] += 40
    detuned = halfband.Interpolator(halfband.FIRST_TAPS, bad)
    levels = image_levels(lambda samples: halfband.second_interpolator(detuned.interpolate(samples)))
    expect(any(level > IMAGE_LIMIT_DBC for _, level in levels), "a detuned coefficient passed the image check")


# oscillator

@test
def table_against_sine():
    failures = table_failures(nco.table())
    expect(not failures, failures[:3])


@test
def table_check_fails_on_bad_table():
    words = nco.table()
    words[77] += 3
    expect(table_failures(words), "a corrupted entry passed the table check")


@test
def interpolated_sine_and_cosine():
    rng = np.random.default_rng(4)
    phases = rng.integers(0, 1 << 32, size=200000, dtype=np.uint64)
    sine, cosine = nco.sine_cosine(phases)
    angle = phases.astype(float) / 2.0 ** 32 * 2 * math.pi
    expect(np.max(np.abs(sine - nco.AMPLITUDE * np.sin(angle))) < 1.5, "sine error")
    expect(np.max(np.abs(cosine - nco.AMPLITUDE * np.cos(angle))) < 1.5, "cosine error")
    quarter = np.array([0, 1 << 30, 2 << 30, 3 << 30], dtype=np.uint64)
    sine, cosine = nco.sine_cosine(quarter)
    expect(list(sine) == [0, 32767, 0, -32767] and list(cosine) == [32767, 0, -32767, 0],
           "quadrant points %s %s" % (sine, cosine))


@test
def phase_accumulator():
    word = 0x9E3779B9
    phases = nco.group_phases(np.full(100, word, dtype=np.uint64)).reshape(-1)
    expected = (np.arange(400, dtype=object) * word) % (1 << 32)
    expect(all(int(a) == int(b) for a, b in zip(phases, expected)), "constant word")
    words = np.full(50, 0x01000000, dtype=np.uint64)
    words[20:] = 0xF0000001
    phases = nco.group_phases(words)
    total = 0
    for group in range(50):
        for slot in range(4):
            expect(int(phases[group, slot]) == (total + slot * int(words[group])) % (1 << 32), "switch")
        total += 4 * int(words[group])


@test
def mixer_against_complex_multiply():
    rng = np.random.default_rng(6)
    groups = 3000
    in_i = rng.integers(-23000, 23000, size=(groups, 4))
    in_q = rng.integers(-23000, 23000, size=(groups, 4))
    word = nco.frequency_word(1.3e9)
    out_i, out_q = nco.mix(in_i, in_q, np.full(groups, word, dtype=np.uint64))
    k = np.arange(groups * 4).reshape(groups, 4)
    rotation = np.exp(2j * math.pi * (k * word % (1 << 32)) / 2.0 ** 32) * nco.AMPLITUDE / 32768
    reference = (in_i + 1j * in_q) * rotation
    expect(np.max(np.abs(out_i - reference.real)) < 2.0, "in-phase error")
    expect(np.max(np.abs(out_q - reference.imag)) < 2.0, "quadrature error")
    big = np.full((4, 4), 32767)
    out_i, out_q = nco.mix(big, big, np.full(4, 1 << 29, dtype=np.uint64))
    expect(out_i.max() <= 32767 and out_q.max() == 32767, "saturation")


# top level

@test
def top_level_codes():
    n = np.arange(512)
    signal = 25000 * np.exp(2j * math.pi * 0.03 * n)
    words = samarkand.pack_samples(np.round(signal.real), np.round(signal.imag))
    codes = samarkand.run(words, [(0, samarkand.band_words(4))])
    expect(len(codes) == 512 and all(len(group) == 4 for group in codes), "group count")
    values = [value for group in codes for pair in group for value in pair]
    expect(min(values) >= -8 and max(values) <= 7, "code range")
    packed = samarkand.pack_codes([(-8, 7), (1, -1), (0, 0), (7, -8)])
    expect(packed == ((0x80F7 << 16) | 0x7018), "packing %08x" % packed)


@test
def band_switch_rule():
    expect(samarkand.switch_group(0x60, 8) == 1935, "switch group")
    n = np.arange(1024)
    signal = 30000 * np.exp(2j * math.pi * 0.02 * n)
    words = samarkand.pack_samples(np.round(signal.real), np.round(signal.imag))
    before = samarkand.run(words, [(0, samarkand.band_words(13))])
    after = samarkand.run(words, [(0, samarkand.band_words(13)), (600, samarkand.band_words(3))])
    expect(before[:600] == after[:600], "a switch changed earlier groups")
    expect(before[600:] != after[600:], "a switch changed nothing")


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    expect(lines[0].startswith("// generated by model/make_cases.py"), "%s: no generator line" % path)
    return [int(line, 16) for line in lines[1:]]


@test
def band_file_holds_the_catalogue():
    lines = read_hex(os.path.join(ROOT, "tests", "cases", "bands.hex"))
    expect(len(lines) == 320, "%d lines" % len(lines))
    for band in range(16):
        words = samarkand.band_words(band)
        expect(len(words) == 20, "band %d: twenty words" % band)
        expect(lines[20 * band:20 * band + 20] == words, "band %d: lines 20b to 20b + 19" % band)


@test
def every_band_has_its_own_case():
    for band in range(16):
        folder = os.path.join(ROOT, "tests", "cases", "bands", "%02d" % band)
        manifest = read_hex(os.path.join(folder, "manifest.hex"))
        expect(manifest == [512, 512, 1, 256, band, 0xFFFFFFFF, 0xFFFFFFFF, 0x60, 0xFFFFFFFF],
               "band %d manifest %s" % (band, manifest))
        samples_i, samples_q = samarkand.unpack_samples(read_hex(os.path.join(folder, "samples.hex")))
        expect(max(np.max(np.abs(samples_i)), np.max(np.abs(samples_q))) == 32767, "band %d not at full scale" % band)
        expect(len(read_hex(os.path.join(folder, "codes.hex"))) == 512, "band %d: 512 code groups" % band)


@test
def cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        here = os.getcwd()
        try:
            os.chdir(ROOT)
            import make_cases
            sys.argv = ["make_cases.py", "--out", folder]
            make_cases.main()
        finally:
            os.chdir(here)
        committed = os.path.join(ROOT, "tests", "cases")
        for path, _, files in os.walk(folder):
            for name in files:
                relative = os.path.relpath(os.path.join(path, name), folder)
                expect(filecmp.cmp(os.path.join(path, name), os.path.join(committed, relative), shallow=False),
                       "tests/cases/%s differs from the model" % relative)


if __name__ == "__main__":
    failed = [(name, message) for name, message in RESULTS if message]
    for name, message in RESULTS:
        print("%-40s %s" % (name, "ok" if message is None else "FAILED " + message))
    print("%d passed, %d failed" % (len(RESULTS) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)
