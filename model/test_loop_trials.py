"""Tests of the trial loops; prints a summary line and exits non-zero on any failure."""

import sys

import numpy as np

import loop_trials as trials
import modulator as m
from bands import BANDS, RELEASE_1_1_IN_BAND_DB, band_set

RESULTS = []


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


def stimuli(groups, which=0):
    return np.array([m.stimuli(carrier, groups, index)[which] for index, (carrier, _) in enumerate(BANDS)])


def codes_of_the_model(field_words, samples):
    groups = len(samples) // m.SLOTS
    group_list = [[(int(samples[4 * g + s].real), int(samples[4 * g + s].imag)) for s in range(4)]
                  for g in range(groups)]
    codes, overloads = m.run(field_words, group_list)
    return np.array([complex(*code) for code in codes]), overloads


RELEASE = [trials.release_loop(carrier, notch) for carrier, notch in BANDS]
ADOPTED = [trials.adopted_loop(carrier, notch) for carrier, notch in BANDS]


@test
def simulation_matches_the_adopted_loop():
    groups = 192
    for which in range(len(m.STIMULUS_NAMES)):
        samples = stimuli(groups, which)
        result = trials.simulate(ADOPTED, samples)
        for index, (carrier, notch) in enumerate(BANDS):
            codes, overloads = codes_of_the_model(band_set(carrier, notch)[1:], samples[index])
            expect(np.array_equal(codes, result["codes"][index]),
                   "band %d, %s: codes differ from the modulator model" % (index, m.STIMULUS_NAMES[which]))
            expect(overloads == result["overloads"][index], "band %d overload count" % index)


@test
def simulation_sees_the_second_comb_tap():
    # the adopted loop with k_2 dropped must give other codes than the model
    samples = stimuli(192)[5:6]
    loop = trials.adopted_loop(*BANDS[5])
    expect(loop.second_comb, "band 5 has a k_2")
    codes, _ = codes_of_the_model(band_set(*BANDS[5])[1:], samples[0])
    expect(np.array_equal(trials.simulate([loop], samples)["codes"][0], codes), "adopted band 5 differs")
    loop.second_comb = 0j
    expect(not np.array_equal(trials.simulate([loop], samples)["codes"][0], codes), "a loop without k_2 passed")


@test
def simulation_matches_release_1_1_in_the_new_fields():
    groups = 192
    samples = stimuli(groups)
    result = trials.simulate(RELEASE, samples)
    for index, loop in enumerate(RELEASE):
        codes, _ = codes_of_the_model(loop.fields(), samples[index])
        expect(np.array_equal(codes, result["codes"][index]), "band %d codes differ" % index)


@test
def release_loop_gives_release_1_1_figures():
    for index, ((carrier, notch), loop) in enumerate(zip(BANDS, RELEASE)):
        plain = trials.release_loop(carrier, None)
        figures = trials.figures(loop, carrier, notch, trials.noise_density(plain))
        expect(abs(figures["in_band_db"] - RELEASE_1_1_IN_BAND_DB[index]) <= 0.05,
               "band %d: %.2f dB against %.1f dB" % (index, figures["in_band_db"], RELEASE_1_1_IN_BAND_DB[index]))
        expect(figures["notch_db"] < -16.1, "band %d: notch %.2f dB" % (index, figures["notch_db"]))
        expect(trials.row_sum(loop) <= trials.RELEASE_ROW_LIMIT and loop.field_bits() == 428, "band %d layout" % index)


@test
def adopted_row_agrees_with_the_model():
    for index, ((carrier, notch), loop) in enumerate(zip(BANDS, ADOPTED)):
        near, far, comb = m.decode_fields(band_set(carrier, notch)[1:])
        expect(np.allclose(m.noise_spectrum(near, far, comb), trials.noise_density(loop)),
               "band %d noise density" % index)
        figures = m.band_figures(carrier, notch, near, far, comb)
        expect(abs(trials.feedback_bound(loop) - figures["bound"]) < 1e-9, "band %d bound" % index)
        expect(trials.in_band_zeros(loop, carrier) == min(figures["zeros"]), "band %d zeros" % index)
        expect(loop.field_bits() == m.STAGED_FIELD_BITS, "band %d field bits" % index)


@test
def pole_loop_follows_its_density():
    carrier, notch = BANDS[3]
    loop = trials.release_loop(carrier, notch)
    loop.poles = (m.quantize(0.5 * np.exp(2j * np.pi * 4 * carrier), m.TAP_VALUES, m.TAP_FRACTION_BITS),)
    samples = stimuli(2048)[3:4]
    result = trials.simulate([loop], samples)
    simulated = m.simulated_in_band_db(carrier, samples[0], result["codes"][0])
    expected = trials.figures(loop, carrier, None)["in_band_db"]
    expect(result["overloads"][0] == 0, "no overload")
    expect(abs(simulated - expected) < 1.5, "simulated %.1f dB against %.1f dB" % (simulated, expected))


@test
def overload_and_bound_are_caught():
    loop = trials.adopted_loop(*BANDS[1])
    loop.near = np.clip(4 * loop.near.real, -255, 255) + 1j * np.clip(4 * loop.near.imag, -255, 255)
    loop.far = [np.clip(4 * far.real, -255, 255) + 1j * np.clip(4 * far.imag, -255, 255) for far in loop.far]
    result = trials.simulate([loop], stimuli(1024)[1:2])
    expect(result["overloads"][0] > 0, "overload at full scale detected")
    expect(trials.feedback_bound(loop) > m.BOUND_LIMIT, "bound exceeded")


@test
def pole_outside_the_circle_grows():
    loop = trials.release_loop(*BANDS[2])
    loop.poles = (complex(144, 0),)
    result = trials.simulate([loop], stimuli(128)[2:3])
    expect(result["state_peak"][0] > 100, "state grows without bound")


@test
def zero_count_sees_the_order():
    expect(trials.in_band_zeros(RELEASE[0], BANDS[0][0]) == 1, "release 1.1 band 0 keeps one zero")
    expect(trials.in_band_zeros(RELEASE[3], BANDS[3][0]) == 2, "release 1.1 band 3 keeps two zeros")
    expect(all(trials.in_band_zeros(loop, carrier) == 3 for loop, (carrier, _) in zip(ADOPTED, BANDS)),
           "the adopted loop keeps three zeros on every band")


if __name__ == "__main__":
    failed = [(name, error) for name, error in RESULTS if error]
    for name, error in RESULTS:
        print("%-50s %s" % (name, "ok" if error is None else "FAIL " + error))
    print("%d passed, %d failed" % (len(RESULTS) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)
