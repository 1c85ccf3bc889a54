"""Trial loops for a higher-order noise transfer, run on the shipped bands against the delivered loop."""

import math
import sys
import time

import numpy as np

import modulator as m
from bands import BANDS, band_set

SLOTS = m.SLOTS
TAP_SCALE = 1 << m.TAP_FRACTION_BITS
PRESENT_FAR = list(m.FAR_PAIRS)
EVERY_PAIR = [(slot, source) for slot in range(SLOTS) for source in range(SLOTS)]
DESIGN_FREQUENCIES = np.linspace(-0.5, 0.5, 4001, endpoint=False)
SIMULATED_GROUPS = 1 << 14
IMPULSE_CYCLES = 256


class Loop:
    """Taps in units of 2^-7 as 4x4 arrays [destination, source], poles per cycle in units of 2^-7."""

    def __init__(self, near, far, comb, poles=()):
        self.near = np.array(near, complex)
        self.far = [np.array(taps, complex) for taps in far]
        self.comb = complex(comb)
        self.poles = tuple(complex(pole) for pole in poles)

    def denominator(self):
        """Coefficients of D(Z) = product of (1 - pole Z^-1), Z^-1 being one cycle."""
        coefficients = np.array([1.0 + 0j])
        for pole in self.poles:
            coefficients = np.convolve(coefficients, [1.0, -pole / TAP_SCALE])
        return coefficients

    def field_bits(self):
        far_pairs = sum(int(np.count_nonzero(taps)) for taps in self.far)
        return (16 + far_pairs + len(self.poles)) * m.TAP_FIELD_BITS + 2 * m.COMB_WIDTH


def present_loop(carrier, notch):
    near, far, comb = m.decode_fields(band_set(carrier, notch)[1:])
    near_array = np.zeros((SLOTS, SLOTS), complex)
    far_array = np.zeros((SLOTS, SLOTS), complex)
    for value, (slot, source) in zip(near, m.NEAR_PAIRS):
        near_array[slot, source] = value
    for value, (slot, source) in zip(far, m.FAR_PAIRS):
        far_array[slot, source] = value
    return Loop(near_array, [far_array], comb)


# transfer functions

def source_responses(loop, frequencies):
    """G_j on the unit circle for each source slot j, shape (4, frequencies)."""
    z_inverse = np.exp(-2j * np.pi * frequencies)
    denominator = np.polyval(loop.denominator()[::-1], z_inverse ** SLOTS)
    responses = np.ones((SLOTS, len(frequencies)), complex)
    for source in range(SLOTS):
        taps = np.zeros_like(z_inverse)
        for slot in range(SLOTS):
            lag = SLOTS + slot - source
            taps += loop.near[slot, source] / TAP_SCALE * z_inverse ** lag
            for cycle, far in enumerate(loop.far, start=1):
                taps += far[slot, source] / TAP_SCALE * z_inverse ** (lag + cycle * SLOTS)
        responses[source] += taps / denominator
    return responses


def noise_density(loop, frequencies=m.FREQUENCIES):
    digit_part = np.mean(np.abs(source_responses(loop, frequencies)) ** 2, axis=0)
    comb = loop.comb / (1 << m.COMB_FRACTION_BITS)
    second_part = np.abs(1 - comb * np.exp(-2j * np.pi * SLOTS * frequencies)) ** 2
    digit_share = 1 - m.SECOND_SHARE - m.DROPPED_SHARE
    return digit_share * digit_part + m.SECOND_SHARE * second_part + m.DROPPED_SHARE


def inverse_response(loop, cycles=IMPULSE_CYCLES):
    """Impulse response of 1/D(Z) over the given number of cycles."""
    denominator = loop.denominator()
    response = np.zeros(cycles, complex)
    for cycle in range(cycles):
        value = 1.0 if cycle == 0 else 0.0
        for order in range(1, len(denominator)):
            if cycle >= order:
                value -= denominator[order] * response[cycle - order]
        response[cycle] = value
    return response


def feedback_bound(loop):
    """Largest |feedback| of either component, in code steps, over every digit sequence."""
    tail = inverse_response(loop)
    worst = 0.0
    for slot in range(SLOTS):
        total = 0.0
        for source in range(SLOTS):
            kernel = np.zeros(len(tail) + len(loop.far), complex)
            kernel[:len(tail)] += loop.near[slot, source] / TAP_SCALE * tail
            for cycle, far in enumerate(loop.far, start=1):
                kernel[cycle:cycle + len(tail)] += far[slot, source] / TAP_SCALE * tail
            total += float(np.sum(np.abs(kernel.real) + np.abs(kernel.imag)))
        worst = max(worst, total)
    comb_bound = (abs(loop.comb.real) + abs(loop.comb.imag)) * 2 / (1 << m.COMB_FRACTION_BITS) / 32
    return worst * 4 / 8 + comb_bound


def in_band_zeros(loop, carrier, radius=0.9):
    """Fewest zeros that any G_j places in the signal band at or beyond the radius."""
    denominator = loop.denominator()
    counts = []
    for source in range(SLOTS):
        numerator = np.zeros(SLOTS * (len(denominator) + len(loop.far) + 2), complex)
        numerator[0:SLOTS * len(denominator):SLOTS] = denominator
        for slot in range(SLOTS):
            lag = SLOTS + slot - source
            numerator[lag] += loop.near[slot, source] / TAP_SCALE
            for cycle, far in enumerate(loop.far, start=1):
                numerator[lag + cycle * SLOTS] += far[slot, source] / TAP_SCALE
        numerator = np.trim_zeros(numerator, "b")
        roots = np.roots(numerator)
        angles = np.angle(roots) / (2 * np.pi)
        inside = (np.abs(roots) >= radius) & (m.wrapped_distance(angles, carrier) <= m.BAND_HALF_WIDTH)
        counts.append(int(np.count_nonzero(inside)))
    return min(counts)


def figures(loop, carrier, notch, reference=None):
    density = noise_density(loop)
    step = m.FREQUENCIES[1] - m.FREQUENCIES[0]
    in_band = m.wrapped_distance(m.FREQUENCIES, carrier) <= m.BAND_HALF_WIDTH
    comb = loop.comb / (1 << m.COMB_FRACTION_BITS)
    floor = (m.SECOND_SHARE * np.abs(1 - comb * np.exp(-2j * np.pi * SLOTS * m.FREQUENCIES)) ** 2
             + m.DROPPED_SHARE)
    result = {
        "in_band_db": 10 * math.log10(float(np.sum(density[in_band]) * step)),
        "floor_db": 10 * math.log10(float(np.sum(floor[in_band]) * step)),
        "peak_gain": math.sqrt(float(density.max())),
        "bound": feedback_bound(loop),
        "zeros": in_band_zeros(loop, carrier),
        "max_pole": max([abs(pole) / TAP_SCALE for pole in loop.poles] + [0.0]) ** (1 / SLOTS),
    }
    if notch is not None and reference is not None:
        in_notch = m.wrapped_distance(m.FREQUENCIES, notch) <= m.NOTCH_HALF_WIDTH
        result["notch_db"] = 10 * math.log10(float(density[in_notch].mean() / reference[in_notch].mean()))
    return result


# design by regularized least squares, per source slot

def tap_basis(source, far_pairs, denominator, frequencies):
    """Responses of each tap fed by one source (near taps first), divided by D(z^4)."""
    z_inverse = np.exp(-2j * np.pi * frequencies)
    divisor = np.polyval(denominator[::-1], z_inverse ** SLOTS)
    rows, labels = [], []
    for slot in range(SLOTS):
        rows.append(z_inverse ** (SLOTS + slot - source) / divisor)
        labels.append((0, slot))
    for cycle, pairs in enumerate(far_pairs, start=1):
        for slot, from_slot in pairs:
            if from_slot == source:
                rows.append(z_inverse ** ((cycle + 1) * SLOTS + slot - source) / divisor)
                labels.append((cycle, slot))
    return np.array(rows), labels


def band_points(centre, half_width, count):
    return centre + np.linspace(-half_width, half_width, count)


def design(carrier, notch, far_pairs, poles, ridge, notch_weight, comb):
    """Taps for a given set of poles; the ridge weighs the feedback energy over the whole circle."""
    probe = Loop(np.zeros((4, 4)), [], comb, poles)
    denominator = probe.denominator()
    near = np.zeros((SLOTS, SLOTS), complex)
    far = [np.zeros((SLOTS, SLOTS), complex) for _ in far_pairs]
    band = band_points(carrier, m.BAND_HALF_WIDTH, 201)
    circle = np.linspace(-0.5, 0.5, 256, endpoint=False)
    for source in range(SLOTS):
        basis, labels = tap_basis(source, far_pairs, denominator, band)
        normal = basis.conj() @ basis.T / basis.shape[1]
        target = -basis.conj() @ np.ones(basis.shape[1]) / basis.shape[1]
        whole, _ = tap_basis(source, far_pairs, denominator, circle)
        normal = normal + ridge * whole.conj() @ whole.T / whole.shape[1]
        if notch is not None:
            notch_basis, _ = tap_basis(source, far_pairs, denominator, band_points(notch, m.NOTCH_HALF_WIDTH, 21))
            normal = normal + notch_weight * notch_basis.conj() @ notch_basis.T / 21
            target = target - notch_weight * notch_basis.conj() @ np.ones(21) / 21
        values = np.linalg.solve(normal, target)
        for (cycle, slot), value in zip(labels, values):
            taps = far[cycle - 1] if cycle else near
            taps[slot, source] = m.quantize(value, m.TAP_VALUES, m.TAP_FRACTION_BITS)
    return Loop(near, far, comb, poles)


def quick_figures(loop, carrier, notch, reference):
    density = noise_density(loop, DESIGN_FREQUENCIES)
    step = DESIGN_FREQUENCIES[1] - DESIGN_FREQUENCIES[0]
    in_band = m.wrapped_distance(DESIGN_FREQUENCIES, carrier) <= m.BAND_HALF_WIDTH
    in_band_db = 10 * math.log10(float(np.sum(density[in_band]) * step))
    notch_db = 0.0
    if notch is not None:
        in_notch = m.wrapped_distance(DESIGN_FREQUENCIES, notch) <= m.NOTCH_HALF_WIDTH
        notch_db = 10 * math.log10(float(density[in_notch].mean() / reference[in_notch].mean()))
    return in_band_db, notch_db, density


def candidate_poles(carrier, trial):
    """Poles per cycle at the carrier's rotation or offset from it, rounded to three signed powers of two."""
    for radius in trial["radii"]:
        for offsets in trial["offsets"]:
            yield tuple(m.quantize(radius * np.exp(2j * np.pi * SLOTS * (carrier + offset)),
                                   m.TAP_VALUES, m.TAP_FRACTION_BITS) for offset in offsets)


def design_band(carrier, notch, trial):
    """Best loop of a trial for one band: lowest in-band noise with the notch, within the bound."""
    comb = m.quantize(np.exp(2j * np.pi * SLOTS * carrier), m.COMB_VALUES, m.COMB_FRACTION_BITS)
    best_plain = None
    candidates = []
    for poles in candidate_poles(carrier, trial):
        for ridge in trial["ridges"]:
            plain = design(carrier, None, trial["far_pairs"], poles, ridge, 0.0, comb)
            if feedback_bound(plain) < trial["bound"]:
                in_band_db, _, density = quick_figures(plain, carrier, None, None)
                if best_plain is None or in_band_db < best_plain[0]:
                    best_plain = (in_band_db, density, plain)
            if notch is None:
                continue
            for weight in trial["notch_weights"]:
                candidates.append(design(carrier, notch, trial["far_pairs"], poles, ridge, weight, comb))
    if notch is None:
        return best_plain[2], best_plain[2]
    best = None
    for loop in candidates:
        if not feedback_bound(loop) < trial["bound"]:
            continue
        in_band_db, notch_db, _ = quick_figures(loop, carrier, notch, best_plain[1])
        score = in_band_db + m.NOTCH_SHORTFALL_WEIGHT * max(0.0, notch_db - m.NOTCH_TARGET_DB)
        if best is None or score < best[0]:
            best = (score, loop)
    if best is None:
        raise ValueError("no loop within the bound for band (%g, %g)" % (carrier, notch))
    return best[1], best_plain[2]


# simulation, all bands at once, on the loop grid of 2^-10 code steps

def full_scale_stimuli(carrier, groups, seed):
    """Stimuli at the full scale of 32767 per component (the model's two tones, one tone) and a small tone."""
    two_tone = np.array([complex(i, q) for group in m.full_scale_groups(carrier, groups, seed) for i, q in group])
    rng = np.random.default_rng(seed + 1000)
    samples = np.arange(groups * SLOTS)
    tone = np.exp(2j * np.pi * ((carrier + 0.45 * m.BAND_HALF_WIDTH) * samples + rng.random())) * 32767
    one_tone = np.clip(np.round(tone.real), -32768, 32767) + 1j * np.clip(np.round(tone.imag), -32768, 32767)
    small = np.round(tone.real * 0.075) + 1j * np.round(tone.imag * 0.075)
    return two_tone, one_tone, small


def requantize(samples):
    """Loop-grid input with the dropped bits carried to the next sample (a running floor of the sum)."""
    def part(values):
        running = np.cumsum(values.astype(np.int64), axis=-1)
        floors = np.floor_divide(running, 1 << m.INPUT_SHIFT)
        previous = np.concatenate([np.zeros(floors.shape[:-1] + (1,), np.int64), floors[..., :-1]], axis=-1)
        return floors - previous
    return part(samples.real), part(samples.imag)


def split(fraction):
    shifted = (m.UNIT // 2 + m.DIGIT_STEP // 2) - fraction
    digit = shifted >> 7
    second = (((shifted & (m.DIGIT_STEP - 1)) + m.SECOND_STEP // 2) >> 5) - 2
    return digit, second


def simulate(loops, stimuli):
    """Codes, overload count and peaks of each loop for its own stimulus (bands x samples, complex).

    The recursive part of the feedback is kept on the loop grid. The bits dropped by the pole
    products are carried into the next cycle's product, so nothing is lost on average.
    """
    bands = len(loops)
    groups = stimuli.shape[1] // SLOTS
    input_i, input_q = requantize(stimuli)
    input_i = input_i.reshape(bands, groups, SLOTS)
    input_q = input_q.reshape(bands, groups, SLOTS)

    near_i = np.array([loop.near.real for loop in loops]).astype(np.int64)
    near_q = np.array([loop.near.imag for loop in loops]).astype(np.int64)
    history = max(len(loop.far) for loop in loops)
    far_i, far_q = [], []
    for cycle in range(history):
        taps = [loop.far[cycle] if cycle < len(loop.far) else np.zeros((SLOTS, SLOTS)) for loop in loops]
        far_i.append(np.array([value.real for value in taps]).astype(np.int64))
        far_q.append(np.array([value.imag for value in taps]).astype(np.int64))
    comb_i = np.array([loop.comb.real for loop in loops]).astype(np.int64)[:, None]
    comb_q = np.array([loop.comb.imag for loop in loops]).astype(np.int64)[:, None]

    # D(Z) = 1 + delta_1 Z^-1 + delta_2 Z^-2 in units of 2^-14
    order = max(len(loop.poles) for loop in loops)
    if order > 2:
        raise ValueError("at most two poles")
    delta = np.zeros((bands, 3), complex)
    for index, loop in enumerate(loops):
        if len(loop.poles) >= 1:
            delta[index, 1] = -TAP_SCALE * sum(loop.poles)
        if len(loop.poles) == 2:
            delta[index, 2] = loop.poles[0] * loop.poles[1]
    delta_1 = delta[:, 1][:, None]
    delta_2 = delta[:, 2][:, None]

    def cmul(a_i, a_q, b_i, b_q):
        return a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i

    def mat(a_i, a_q, v_i, v_q):
        return cmul(a_i, a_q, v_i[:, None, :], v_q[:, None, :])

    zero = np.zeros((bands, SLOTS), np.int64)
    digit_i, digit_q, second_i, second_q = zero, zero, zero, zero
    older_i = [zero] * history
    older_q = [zero] * history
    far_term_i, far_term_q = zero, zero
    history_i = [zero, zero]
    history_q = [zero, zero]
    remainder_i, remainder_q = zero, zero
    codes = np.zeros((bands, groups, SLOTS), complex)
    overloads = np.zeros(bands, np.int64)
    peak = np.zeros(bands)
    state_peak = np.zeros(bands)
    shift = 14

    for group in range(groups):
        product_i, product_q = mat(near_i, near_q, digit_i, digit_q)
        near_sum_i = product_i.sum(axis=2)
        near_sum_q = product_q.sum(axis=2)
        comb_term_i, comb_term_q = cmul(comb_i, comb_q, second_i, second_q)
        feedback_i = near_sum_i + far_term_i
        feedback_q = near_sum_q + far_term_q
        sum_i = input_i[:, group] + m.UNIT // 2 + feedback_i - comb_term_i
        sum_q = input_q[:, group] + m.UNIT // 2 + feedback_q - comb_term_q

        level_i = sum_i >> m.LOOP_FRACTION_BITS
        level_q = sum_q >> m.LOOP_FRACTION_BITS
        overloads += np.count_nonzero((level_i < m.CODE_MIN) | (level_i > m.CODE_MAX), axis=1)
        overloads += np.count_nonzero((level_q < m.CODE_MIN) | (level_q > m.CODE_MAX), axis=1)
        peak = np.maximum(peak, np.max(np.maximum(np.abs(sum_i - m.UNIT // 2), np.abs(sum_q - m.UNIT // 2)), axis=1))
        codes[:, group] = np.clip(level_i, m.CODE_MIN, m.CODE_MAX) + 1j * np.clip(level_q, m.CODE_MIN, m.CODE_MAX)

        # far term of the next cycle: far taps on these digits, and the recursion on the feedback
        older_i = [digit_i] + older_i[:-1]
        older_q = [digit_q] + older_q[:-1]
        next_i, next_q = zero, zero
        for cycle in range(history):
            product_i, product_q = mat(far_i[cycle], far_q[cycle], older_i[cycle], older_q[cycle])
            next_i = next_i + product_i.sum(axis=2)
            next_q = next_q + product_q.sum(axis=2)
        history_i = [feedback_i, history_i[0]]
        history_q = [feedback_q, history_q[0]]
        if order:
            recursion_i = remainder_i.astype(float)
            recursion_q = remainder_q.astype(float)
            for coefficient, value_i, value_q in ((delta_1, history_i[0], history_q[0]),
                                                  (delta_2, history_i[1], history_q[1])):
                term_i, term_q = cmul(-coefficient.real, -coefficient.imag, value_i, value_q)
                recursion_i = recursion_i + term_i
                recursion_q = recursion_q + term_q
            recursion_i = recursion_i.astype(np.int64)
            recursion_q = recursion_q.astype(np.int64)
            remainder_i = recursion_i & ((1 << shift) - 1)
            remainder_q = recursion_q & ((1 << shift) - 1)
            next_i = next_i + (recursion_i >> shift)
            next_q = next_q + (recursion_q >> shift)
        far_term_i, far_term_q = next_i, next_q
        state_peak = np.maximum(state_peak, np.max(np.maximum(np.abs(far_term_i), np.abs(far_term_q)), axis=1))

        digit_i, second_i = split(sum_i & (m.UNIT - 1))
        digit_q, second_q = split(sum_q & (m.UNIT - 1))

    return {
        "codes": codes.reshape(bands, groups * SLOTS),
        "overloads": overloads,
        "peak": peak / m.UNIT,
        "state_peak": state_peak / m.UNIT,
    }


def simulated_in_band_db(carrier, stimulus, codes):
    error = codes - stimulus / (1 << (m.INPUT_SHIFT + m.LOOP_FRACTION_BITS))
    window = np.hanning(len(error))
    spectrum = np.abs(np.fft.fft(error * window)) ** 2 / np.sum(window ** 2) / len(error)
    frequencies = np.fft.fftfreq(len(error))
    in_band = m.wrapped_distance(frequencies, carrier) <= m.BAND_HALF_WIDTH
    return 10 * math.log10(float(np.sum(spectrum[in_band])) / 2 / (1 / 12))


# the trials

RIDGES = tuple(10.0 ** (-1.5 - k / 4) for k in range(12))
NOTCH_WEIGHTS = tuple(10.0 ** (-3 + k / 2) for k in range(7))
TRIALS = {
    "one pole": {
        "far_pairs": [PRESENT_FAR],
        "radii": (0.1, 0.2, 0.35, 0.5, 0.65, 0.8),
        "offsets": ((0.0,),),
    },
    "pole pair": {
        "far_pairs": [PRESENT_FAR],
        "radii": (0.5, 0.65, 0.8),
        "offsets": tuple((offset, -offset) for offset in (0.015, 0.03, 0.045)),
    },
    "own digits": {
        "far_pairs": [[(slot, slot) for slot in range(SLOTS)]] * 2,
        "radii": (0.0,),
        "offsets": ((),),
    },
    "three cycles": {
        "far_pairs": [EVERY_PAIR] * 3,
        "radii": (0.0,),
        "offsets": ((),),
    },
}
for trial in TRIALS.values():
    trial.update({"ridges": RIDGES, "notch_weights": NOTCH_WEIGHTS, "bound": m.BOUND_LIMIT})


def run_trial(name, groups=SIMULATED_GROUPS):
    if name == "present":
        pairs = [(present_loop(carrier, notch), present_loop(carrier, None)) for carrier, notch in BANDS]
    else:
        pairs = [design_band(carrier, notch, TRIALS[name]) for carrier, notch in BANDS]
    loops = [loop for loop, _ in pairs]
    rows = []
    for (carrier, notch), (loop, plain) in zip(BANDS, pairs):
        rows.append(figures(loop, carrier, notch, noise_density(plain)))
    for stimulus_index in range(3):
        stimuli = np.array([full_scale_stimuli(carrier, groups, index)[stimulus_index]
                            for index, (carrier, _) in enumerate(BANDS)])
        result = simulate(loops, stimuli)
        for index, (carrier, _) in enumerate(BANDS):
            row = rows[index]
            row["overloads"] = row.get("overloads", 0) + int(result["overloads"][index])
            row["peak"] = max(row.get("peak", 0.0), float(result["peak"][index]))
            row["state_peak"] = max(row.get("state_peak", 0.0), float(result["state_peak"][index]))
            simulated = simulated_in_band_db(carrier, stimuli[index], result["codes"][index])
            if stimulus_index == 0:
                row["simulated_db"] = simulated
            else:
                row["worst_simulated_db"] = max(row.get("worst_simulated_db", simulated), simulated)
    for row, loop in zip(rows, loops):
        row["field_bits"] = loop.field_bits()
    return loops, rows


def report(name, rows):
    lines = ["%s" % name,
             "band  in-band dB  simulated dB  worst other dB  floor dB  notch dB  peak gain  bound  zeros"
             "  max |pole|  peak |v|  overloads  field bits"]
    for index, row in enumerate(rows):
        lines.append("%4d  %10.1f  %12.1f  %14.1f  %8.1f  %8.1f  %9.2f  %5.2f  %5d  %10.2f  %8.2f  %9d  %10d" % (
            index, row["in_band_db"], row["simulated_db"], row["worst_simulated_db"], row["floor_db"],
            row.get("notch_db", float("nan")), row["peak_gain"], row["bound"], row["zeros"], row["max_pole"],
            row["peak"], row["overloads"], row["field_bits"]))
    return "\n".join(lines)


if __name__ == "__main__":
    names = sys.argv[1:] or ["present"] + list(TRIALS)
    for name in names:
        start = time.time()
        _, rows = run_trial(name)
        print(report(name, rows))
        print("(%.0f s)" % (time.time() - start))
