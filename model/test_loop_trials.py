"""Tests of the trial loops; prints a summary line and exits non-zero on any failure."""

import sys

import numpy as np

import loop_trials as trials
import modulator as m
from bands import BANDS, band_set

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
    return np.array([trials.full_scale_stimuli(carrier, groups, index)[which]
                     for index, (carrier, _) in enumerate(BANDS)])


@test
def simulation_matches_the_delivered_loop():
    groups = 256
    loops = [trials.present_loop(carrier, notch) for carrier, notch in BANDS]
    samples = stimuli(groups)
    result = trials.simulate(loops, samples)
    for index, (carrier, notch) in enumerate(BANDS):
        group_list = [[(int(samples[index, 4 * g + s].real), int(samples[index, 4 * g + s].imag)) for s in range(4)]
                      for g in range(groups)]
        codes, overloads = m.run(band_set(carrier, notch)[1:], group_list)
        expect(np.array_equal(np.array([complex(*code) for code in codes]), result["codes"][index]),
               "band %d codes differ from the modulator model" % index)
        expect(overloads == result["overloads"][index], "band %d overload count" % index)


@test
def density_matches_the_delivered_loop():
    for carrier, notch in BANDS[:4]:
        near, far, comb = m.decode_fields(band_set(carrier, notch)[1:])
        expected = m.noise_spectrum(near, far, comb)
        got = trials.noise_density(trials.present_loop(carrier, notch))
        expect(np.allclose(expected, got), "noise density of band (%g, %g)" % (carrier, notch))


@test
def pole_loop_follows_its_density():
    carrier, notch = BANDS[3]
    loop = trials.present_loop(carrier, notch)
    loop.poles = (m.quantize(0.5 * np.exp(2j * np.pi * 4 * carrier), m.TAP_VALUES, m.TAP_FRACTION_BITS),)
    samples = stimuli(2048)[3:4]
    result = trials.simulate([loop], samples)
    simulated = trials.simulated_in_band_db(carrier, samples[0], result["codes"][0])
    expected = trials.figures(loop, carrier, None)["in_band_db"]
    expect(result["overloads"][0] == 0, "no overload")
    expect(abs(simulated - expected) < 1.5, "simulated %.1f dB against %.1f dB" % (simulated, expected))


@test
def overload_and_bound_are_caught():
    carrier, notch = BANDS[1]
    loop = trials.present_loop(carrier, notch)
    loop.near = np.clip(3 * loop.near.real, -255, 255) + 1j * np.clip(3 * loop.near.imag, -255, 255)
    result = trials.simulate([loop], stimuli(1024)[1:2])
    expect(result["overloads"][0] > 0, "overload at full scale detected")
    expect(trials.feedback_bound(loop) > m.BOUND_LIMIT, "bound exceeded")


@test
def pole_outside_the_circle_grows():
    carrier, notch = BANDS[2]
    loop = trials.present_loop(carrier, notch)
    loop.poles = (complex(144, 0),)
    result = trials.simulate([loop], stimuli(128)[2:3])
    expect(result["state_peak"][0] > 100, "state grows without bound")


@test
def zero_count_sees_the_notch_loss():
    carrier, notch = BANDS[0]
    expect(trials.in_band_zeros(trials.present_loop(carrier, notch), carrier) == 1, "band 0 keeps one zero")
    expect(trials.in_band_zeros(trials.present_loop(*BANDS[3]), BANDS[3][0]) == 2, "band 3 keeps two zeros")


if __name__ == "__main__":
    failed = [(name, error) for name, error in RESULTS if error]
    for name, error in RESULTS:
        print("%-40s %s" % (name, "ok" if error is None else "FAIL " + error))
    print("%d passed, %d failed" % (len(RESULTS) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)
