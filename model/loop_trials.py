"""Trial loops for a higher-order noise transfer, run on the catalogue bands next to release 1.1's loop."""

import math
import sys
import time

import numpy as np

import modulator as m
from bands import BANDS, band_set

SLOTS = m.SLOTS
TAP_SCALE = 1 << m.TAP_FRACTION_BITS
RELEASE_FAR = [(slot, slot) for slot in range(SLOTS)] + [(slot, slot - 1) for slot in range(1, SLOTS)]
EVERY_PAIR = [(slot, source) for slot in range(SLOTS) for source in range(SLOTS)]
DESIGN_FREQUENCIES = np.linspace(-0.5, 0.5, 4001, endpoint=False)
SIMULATED_GROUPS = 1 << 14
IMPULSE_CYCLES = 256


class Loop:
    """Taps in units of 2^-7 as 4x4 arrays [destination, source], poles per cycle in units of 2^-7.

    `comb` is k_1 and `second_comb` k_2 in units of 2^-5; a loop without the second comb tap has None.
    """

    def __init__(self, near, far, comb, poles=(), far_positions=None, second_comb=None):
        self.near = np.array(near, complex)
        self.far = [np.array(taps, complex) for taps in far]
        self.comb = complex(comb)
        self.second_comb = None if second_comb is None else complex(second_comb)
        self.poles = tuple(complex(pole) for pole in poles)
        self.far_positions = far_positions

    def combs(self):
        return self.comb, 0j if self.second_comb is None else self.second_comb

    def denominator(self):
        """Coefficients of D(Z) = product of (1 - pole Z^-1), Z^-1 being one cycle."""
        coefficients = np.array([1.0 + 0j])
        for pole in self.poles:
            coefficients = np.convolve(coefficients, [1.0, -pole / TAP_SCALE])
        return coefficients

    def field_bits(self):
        far_positions = self.far_positions
        if far_positions is None:
            far_positions = sum(int(np.count_nonzero(taps)) for taps in self.far)
        comb_taps = 1 if self.second_comb is None else 2
        return (16 + far_positions + len(self.poles)) * m.TAP_FIELD_BITS + comb_taps * 2 * m.COMB_WIDTH

    def fields(self):
        """Words 1 to 19 of the band set for a loop without poles and at most three far cycles."""
        if self.poles or len(self.far) > len(m.FAR_CYCLES):
            raise ValueError("the band set holds no poles and three far cycles")
        far = list(self.far) + [np.zeros((SLOTS, SLOTS), complex)] * (len(m.FAR_CYCLES) - len(self.far))
        near = [self.near[slot, source] for slot, source in m.NEAR_PAIRS]
        far = [far[cycles - 2][slot, source] for cycles, slot, source in m.FAR_TAPS]
        return m.encode_fields(near, far, self.combs())


def field_loop(words, far_positions=len(m.FAR_TAPS), second_comb=True):
    """Loop of words 1 to 19 of a band set; without `second_comb` its k_2 must be zero."""
    near, far, combs = m.decode_fields(words)
    if not second_comb and combs[1]:
        raise ValueError("k_2 in a loop without the second comb tap")
    near_array = np.zeros((SLOTS, SLOTS), complex)
    far_arrays = [np.zeros((SLOTS, SLOTS), complex) for _ in m.FAR_CYCLES]
    for value, (slot, source) in zip(near, m.NEAR_PAIRS):
        near_array[slot, source] = value
    for value, (cycles, slot, source) in zip(far, m.FAR_TAPS):
        far_arrays[cycles - 2][slot, source] = value
    return Loop(near_array, far_arrays, combs[0], far_positions=far_positions,
                second_comb=combs[1] if second_comb else None)


def adopted_loop(carrier, notch):
    return field_loop(band_set(carrier, notch)[1:])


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
    return m.DIGIT_SHARE * digit_part + m.comb_density(loop.combs(), frequencies)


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
    return worst * 4 / 8 + m.comb_bound(loop.combs())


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
    floor = m.comb_density(loop.combs(), m.FREQUENCIES)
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
    return Loop(near, far, comb, poles, far_positions=sum(len(pairs) for pairs in far_pairs))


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


# release 1.1's loop: near taps and seven far taps one cycle further back, row sums within 6.8

RELEASE_ROW_LIMIT = 6.8
RELEASE_RIDGES = tuple(10.0 ** (-1.5 - k / 6) for k in range(13))


def row_sum(loop):
    """Largest sum of |real| + |imaginary| over one destination slot's taps, in code steps per unit digit."""
    total = np.abs(loop.near.real) + np.abs(loop.near.imag)
    for far in loop.far:
        total = total + np.abs(far.real) + np.abs(far.imag)
    return float(np.max(total.sum(axis=1))) / TAP_SCALE


def release_loop(carrier, notch):
    """Release 1.1's design: the lowest in-band noise, with the notch penalty, among row sums within 6.8.

    Each candidate's notch is measured against the design without a notch at the same ridge.
    """
    comb = m.quantize(np.exp(2j * np.pi * SLOTS * carrier), m.COMB_VALUES, m.COMB_FRACTION_BITS)
    in_band = m.FREQUENCIES[m.wrapped_distance(m.FREQUENCIES, carrier) <= m.BAND_HALF_WIDTH]
    if notch is not None:
        in_notch = m.FREQUENCIES[m.wrapped_distance(m.FREQUENCIES, notch) <= m.NOTCH_HALF_WIDTH]
    best = None
    for ridge in RELEASE_RIDGES:
        if notch is not None:
            reference = noise_density(design(carrier, None, [RELEASE_FAR], (), ridge, 0.0, comb), in_notch).mean()
        for weight in (0.0,) if notch is None else NOTCH_WEIGHTS:
            loop = design(carrier, notch, [RELEASE_FAR], (), ridge, weight, comb)
            if row_sum(loop) > RELEASE_ROW_LIMIT:
                continue
            score = 10 * math.log10(float(np.sum(noise_density(loop, in_band)) * m.FREQUENCY_STEP))
            if notch is not None:
                notch_db = 10 * math.log10(float(noise_density(loop, in_notch).mean() / reference))
                score += m.NOTCH_SHORTFALL_WEIGHT * max(0.0, notch_db - m.NOTCH_TARGET_DB)
            if best is None or score < best[0]:
                best = (score, loop)
    return best[1]


# far taps shared by lag: b_c[s,s'] = h[4c + s - s'], one complex coefficient per delay of 5 to 19 samples

SHARED_LAGS = np.arange(5, 20)


def shared_lag_taps(carrier, notch, ridges, notch_weights, points=201):
    """Least-squares taps in field order, one set per (ridge, notch weight), not rounded.

    The shared far coefficients couple the source slots, so the four G_j are designed together. The
    ridge weighs the energy of the 64 taps, in which h[L] appears once for every source it serves.
    """
    columns = len(m.NEAR_PAIRS) + len(SHARED_LAGS)

    def basis(frequencies):
        rows = []
        for source in range(SLOTS):
            row = np.zeros((len(frequencies), columns), complex)
            for slot in range(SLOTS):
                row[:, SLOTS * slot + source] = np.exp(-2j * np.pi * frequencies * (SLOTS + slot - source))
            for column, lag in enumerate(SHARED_LAGS):
                if 2 * SLOTS - source <= lag <= 5 * SLOTS - 1 - source:
                    row[:, len(m.NEAR_PAIRS) + column] = np.exp(-2j * np.pi * frequencies * lag)
            rows.append(row)
        return np.concatenate(rows)

    band = basis(band_points(carrier, m.BAND_HALF_WIDTH, points))
    normal = band.conj().T @ band / points
    target = -band.conj().T @ np.ones(band.shape[0]) / points
    uses = np.concatenate([np.ones(len(m.NEAR_PAIRS)),
                           [sum(2 * SLOTS - source <= lag <= 5 * SLOTS - 1 - source for source in range(SLOTS))
                            for lag in SHARED_LAGS]])
    ridges = np.asarray(ridges)[:, None, None, None]
    weights = np.asarray(notch_weights)[None, :, None, None]
    normal = normal + ridges * np.diag(uses)
    target = np.broadcast_to(target, normal.shape[:-1]).copy()
    if notch is not None:
        notch_basis = basis(band_points(notch, m.NOTCH_HALF_WIDTH, 21))
        normal = normal + weights * (notch_basis.conj().T @ notch_basis / 21)
        target = target - weights[..., 0] * (notch_basis.conj().T @ np.ones(notch_basis.shape[0]) / 21)
    values = np.linalg.solve(normal, target[..., None])[..., 0]
    far = [values[..., len(m.NEAR_PAIRS) + (SLOTS * cycles + slot - source - SHARED_LAGS[0])]
           for cycles, slot, source in m.FAR_TAPS]
    return np.concatenate([values[..., :len(m.NEAR_PAIRS)], np.stack(far, axis=-1)], axis=-1)


def shared_lag_loop(carrier, notch):
    """The far-taps-by-lag loop with the adopted loop's selection."""
    comb = m.quantize(np.exp(2j * np.pi * SLOTS * carrier), m.COMB_VALUES, m.COMB_FRACTION_BITS)

    combs = (comb, 0j)

    def candidates(notch_now, weights):
        taps = shared_lag_taps(carrier, notch_now, RIDGES, weights)
        return m.round_taps(taps).reshape(-1, len(m.TAPS))

    plain = m.select_taps(carrier, None, combs, candidates(None, (0.0,)))
    if notch is None:
        taps = plain
    else:
        reference = m.notch_reference(notch, plain[:len(m.NEAR_PAIRS)], plain[len(m.NEAR_PAIRS):], combs)
        taps = m.select_taps(carrier, notch, combs, candidates(notch, NOTCH_WEIGHTS), reference)
    words = m.encode_fields(taps[:len(m.NEAR_PAIRS)], taps[len(m.NEAR_PAIRS):], combs)
    return field_loop(words, far_positions=len(SHARED_LAGS), second_comb=False)


# simulation, all bands at once, on the loop grid of 2^-10 code steps

def simulate(loops, stimuli):
    """Codes, overload count and peaks of each loop for its own stimulus (bands x samples, complex).

    The recursive part of the feedback is kept on the loop grid. The bits dropped by the pole
    products are carried into the next cycle's product, so nothing is lost on average.
    """
    bands = len(loops)
    groups = stimuli.shape[1] // SLOTS
    input_i, input_q = m.requantize(stimuli)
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
    second_comb_i = np.array([loop.combs()[1].real for loop in loops]).astype(np.int64)[:, None]
    second_comb_q = np.array([loop.combs()[1].imag for loop in loops]).astype(np.int64)[:, None]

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
        # k_2 on the second digits of the previous cycle, which reach the quantizer two cycles on
        next_i, next_q = cmul(-second_comb_i, -second_comb_q, second_i, second_q)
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

        digit_i, second_i = m.split_errors(sum_i & (m.UNIT - 1))
        digit_q, second_q = m.split_errors(sum_q & (m.UNIT - 1))

    return {
        "codes": codes.reshape(bands, groups * SLOTS),
        "overloads": overloads,
        "peak": peak / m.UNIT,
        "state_peak": state_peak / m.UNIT,
    }


# the trials

RIDGES = tuple(10.0 ** (-1.5 - k / 4) for k in range(12))
NOTCH_WEIGHTS = tuple(10.0 ** (-3 + k / 2) for k in range(7))
TRIALS = {
    "one pole": {
        "far_pairs": [RELEASE_FAR],
        "radii": (0.1, 0.2, 0.35, 0.5, 0.65, 0.8),
        "offsets": ((0.0,),),
    },
    "pole pair": {
        "far_pairs": [RELEASE_FAR],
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
NAMES = ["release 1.1"] + list(TRIALS) + ["three cycles, adopted", "far taps by lag"]


def trial_loops(name):
    """(loop, the same band's loop without a notch) for every catalogue band."""
    if name == "release 1.1":
        return [(release_loop(carrier, notch), release_loop(carrier, None)) for carrier, notch in BANDS]
    if name == "three cycles, adopted":
        return [(adopted_loop(carrier, notch), adopted_loop(carrier, None)) for carrier, notch in BANDS]
    if name == "far taps by lag":
        return [(shared_lag_loop(carrier, notch), shared_lag_loop(carrier, None)) for carrier, notch in BANDS]
    return [design_band(carrier, notch, TRIALS[name]) for carrier, notch in BANDS]


def run_trial(name, groups=SIMULATED_GROUPS):
    pairs = trial_loops(name)
    loops = [loop for loop, _ in pairs]
    rows = []
    for (carrier, notch), (loop, plain) in zip(BANDS, pairs):
        rows.append(figures(loop, carrier, notch, noise_density(plain)))
    for stimulus_index in range(len(m.STIMULUS_NAMES)):
        stimuli = np.array([m.stimuli(carrier, groups, index)[stimulus_index]
                            for index, (carrier, _) in enumerate(BANDS)])
        result = simulate(loops, stimuli)
        for index, (carrier, _) in enumerate(BANDS):
            row = rows[index]
            row["overloads"] = row.get("overloads", 0) + int(result["overloads"][index])
            row["peak"] = max(row.get("peak", 0.0), float(result["peak"][index]))
            row["state_peak"] = max(row.get("state_peak", 0.0), float(result["state_peak"][index]))
            simulated = m.simulated_in_band_db(carrier, stimuli[index], result["codes"][index])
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
        lines.append("%4d  %10.1f  %12.1f  %14.1f  %8.1f  %8.1f  %9.2f  %5.3f  %5d  %10.2f  %8.2f  %9d  %10d" % (
            index, row["in_band_db"], row["simulated_db"], row["worst_simulated_db"], row["floor_db"],
            row.get("notch_db", float("nan")), row["peak_gain"], row["bound"], row["zeros"], row["max_pole"],
            row["peak"], row["overloads"], row["field_bits"]))
    return "\n".join(lines)


if __name__ == "__main__":
    names = sys.argv[1:] or NAMES
    for name in names:
        start = time.time()
        _, rows = run_trial(name)
        print(report(name, rows))
        print("(%.0f s)" % (time.time() - start))
