"""Reference model of the modulator: loop design, band-set encoding, bit-exact loop and band sweep."""

import functools
import itertools
import math

import numpy as np

SAMPLE_RATE_HZ = 4.5e9
BAND_HALF_WIDTH = 100e6 / SAMPLE_RATE_HZ
NOTCH_HALF_WIDTH = 5e6 / SAMPLE_RATE_HZ
SLOTS = 4

# number formats (the loop works in units of 2^-10 code steps)
LOOP_FRACTION_BITS = 10
UNIT = 1 << LOOP_FRACTION_BITS
INPUT_SHIFT = 3
TAP_FRACTION_BITS = 7
TAP_WIDTH = 9
COMB_FRACTION_BITS = 5
COMB_WIDTH = 7
DIGIT_STEP = UNIT // 8
SECOND_STEP = UNIT // 32
CODE_MIN = -8
CODE_MAX = 7

# taps: near ones act on the previous cycle's first digits, far ones on those two to four cycles back
FAR_CYCLES = (2, 3, 4)
NEAR_PAIRS = [(slot, source) for slot in range(SLOTS) for source in range(SLOTS)]
FAR_TAPS = [(cycles, slot, source) for cycles in FAR_CYCLES for slot in range(SLOTS) for source in range(SLOTS)]
TAPS = [(1, slot, source) for slot, source in NEAR_PAIRS] + FAR_TAPS
TAP_CYCLES = np.array([cycles for cycles, _, _ in TAPS])
TAP_SLOTS = np.array([slot for _, slot, _ in TAPS])
TAP_SOURCES = np.array([source for _, _, source in TAPS])
TAP_LAGS = SLOTS * TAP_CYCLES + TAP_SLOTS - TAP_SOURCES
SOURCE_TAPS = [np.flatnonzero(TAP_SOURCES == source) for source in range(SLOTS)]
LONGEST_LAG = int(TAP_LAGS.max())

# field vector in words 1 to 19 from bit 0 of word 1, tap n at bit 18 n and the comb taps k_1, k_2 after the taps
TAP_FIELD_BITS = 2 * TAP_WIDTH
COMB_TAPS = 2
COMB_FIELD_OFFSET = len(TAPS) * TAP_FIELD_BITS
FIELD_WORDS = 19
FIELD_BITS = FIELD_WORDS * 64
STAGED_FIELD_BITS = COMB_FIELD_OFFSET + COMB_TAPS * 2 * COMB_WIDTH

# targets, with the design 0.3 dB inside the notch limit
BOUND_LIMIT = 3.5
ZERO_RADIUS = 0.9
ZEROS_IN_BAND = 3
NOTCH_LIMIT_DB = -16.2
NOTCH_DESIGN_DB = -16.5
NOTCH_TARGET_DB = -18.0
NOTCH_SHORTFALL_WEIGHT = 1.5
NOTCH_ZERO_RADIUS = 0.5
TERM_LIMIT = 3
DESIGN_RIDGES = tuple(10.0 ** (-1.5 - k / 8) for k in range(24))
DESIGN_NOTCH_WEIGHTS = tuple(10.0 ** (-4 + k / 4) for k in range(17))


def spt_values(min_exponent, max_exponent, terms=3):
    values = {0}
    exponents = range(max_exponent, min_exponent - 1, -1)
    for count in range(1, terms + 1):
        for chosen in itertools.combinations(exponents, count):
            for signs in itertools.product((1, -1), repeat=count):
                values.add(sum(sign << (exponent - min_exponent) for sign, exponent in zip(signs, chosen)))
    return np.array(sorted(values))


TAP_VALUES = spt_values(-TAP_FRACTION_BITS, 1)
TAP_VALUES = TAP_VALUES[np.abs(TAP_VALUES) < (1 << (TAP_WIDTH - 1))]
COMB_VALUES = spt_values(-COMB_FRACTION_BITS, 1)
COMB_VALUES = COMB_VALUES[(COMB_VALUES >= -(1 << (COMB_WIDTH - 1))) & (COMB_VALUES < (1 << (COMB_WIDTH - 1)))]
NO_COMB = (0j, 0j)


def nearest(table, value):
    index = int(np.searchsorted(table, value))
    candidates = table[max(index - 1, 0):index + 1]
    return int(candidates[np.argmin(np.abs(candidates - value))])


def nearest_array(table, values):
    """nearest() over an array of values, with the same choice on a tie."""
    index = np.searchsorted(table, values)
    lower = table[np.clip(index - 1, 0, len(table) - 1)]
    upper = table[np.clip(index, 0, len(table) - 1)]
    return np.where(np.abs(lower - values) <= np.abs(upper - values), lower, upper)


def quantize(value, table, fraction_bits):
    scale = 1 << fraction_bits
    return complex(nearest(table, value.real * scale), nearest(table, value.imag * scale))


def spt_terms(value):
    """Nonzero digits of the canonical signed-digit form of an integer."""
    value = int(value)
    count = 0
    while value:
        if value & 1:
            value -= 2 - (value & 3)
            count += 1
        value >>= 1
    return count


def wrapped_distance(frequency, centre):
    return np.abs(((frequency - centre + 0.5) % 1.0) - 0.5)


FREQUENCIES = np.linspace(-0.5, 0.5, 16001, endpoint=False)
FREQUENCY_STEP = FREQUENCIES[1] - FREQUENCIES[0]
# shares of the error power (1/12) carried by the second digit and by the dropped remainder
DROPPED_SHARE = (SECOND_STEP / UNIT) ** 2
SECOND_SHARE = (DIGIT_STEP / UNIT) ** 2 - DROPPED_SHARE
DIGIT_SHARE = 1 - SECOND_SHARE - DROPPED_SHARE


# noise transfer

def all_taps(near, far):
    return np.array(list(near) + list(far), complex)


def source_responses(taps, frequencies):
    """G_j on the unit circle for each source slot j, shape (..., 4, frequencies); taps in field units."""
    taps = np.asarray(taps, complex) / (1 << TAP_FRACTION_BITS)
    responses = []
    for source in range(SLOTS):
        indices = SOURCE_TAPS[source]
        basis = np.exp(-2j * np.pi * np.outer(TAP_LAGS[indices], frequencies))
        responses.append(1 + taps[..., indices] @ basis)
    return np.stack(responses, axis=-2)


def comb_density(combs, frequencies):
    """Density of the second digit (through 1 - k_1 z^-4 - k_2 z^-8) and of the remainder, which the taps
    do not shape."""
    first, second = (complex(value) / (1 << COMB_FRACTION_BITS) for value in combs)
    cycle = np.exp(-2j * np.pi * SLOTS * frequencies)
    transfer = np.abs(1 - first * cycle - second * cycle ** 2) ** 2
    return SECOND_SHARE * transfer + DROPPED_SHARE


def density_of(responses, combs, frequencies):
    digit_part = np.mean(np.abs(responses) ** 2, axis=-2)
    return DIGIT_SHARE * digit_part + comb_density(combs, frequencies)


def noise_spectrum(near, far, combs, frequencies=FREQUENCIES):
    """Time-averaged output noise density per unit of quantization-error power (1/12)."""
    return density_of(source_responses(all_taps(near, far), frequencies), combs, frequencies)


def source_polynomial(taps, source):
    """Coefficients of z^L G_j(z), highest power first (L the longest lag)."""
    coefficients = np.zeros(LONGEST_LAG + 1, complex)
    coefficients[0] = 1
    indices = SOURCE_TAPS[source]
    np.add.at(coefficients, TAP_LAGS[indices], np.asarray(taps, complex)[indices] / (1 << TAP_FRACTION_BITS))
    return np.trim_zeros(coefficients, "b")


def zero_counts(taps, centre, half_width):
    """Zeros of each G_j at a radius of 0.9 or more whose angle lies within centre +- half_width."""
    counts = []
    for source in range(SLOTS):
        roots = np.roots(source_polynomial(taps, source))
        angles = np.angle(roots) / (2 * np.pi)
        inside = (np.abs(roots) >= ZERO_RADIUS) & (wrapped_distance(angles, centre) <= half_width)
        counts.append(int(np.count_nonzero(inside)))
    return counts


def row_sums(taps):
    """Per destination slot, the sum of |real| + |imaginary| over its 16 taps, in code steps per unit digit."""
    taps = np.asarray(taps, complex)
    parts = np.abs(taps.real) + np.abs(taps.imag)
    return np.stack([parts[..., TAP_SLOTS == slot].sum(axis=-1) for slot in range(SLOTS)], axis=-1) \
        / (1 << TAP_FRACTION_BITS)


def comb_bound(combs):
    """Largest |feedback| of the comb taps on either component, in code steps (|c|/32 <= 1/16)."""
    return sum(abs(value.real) + abs(value.imag) for value in combs) / (1 << COMB_FRACTION_BITS) / 16


def feedback_bound(near, far, combs):
    """Largest |feedback| on either component, in code steps, for any digits (|d|/8 <= 1/2, |c|/32 <= 1/16)."""
    return float(np.max(row_sums(all_taps(near, far)))) / 2 + comb_bound(combs)


def band_figures(carrier, notch, near, far, combs, reference=None):
    """Figures of one band's loop; `reference` is the density of the same band designed without a notch."""
    taps = all_taps(near, far)
    density = noise_spectrum(near, far, combs)
    in_band = wrapped_distance(FREQUENCIES, carrier) <= BAND_HALF_WIDTH
    figures = {
        "carrier": carrier,
        "notch": notch,
        "in_band_db": 10 * math.log10(float(np.sum(density[in_band]) * FREQUENCY_STEP)),
        "row_sum": float(np.max(row_sums(taps))),
        "peak_gain": math.sqrt(float(density.max())),
        "bound": feedback_bound(near, far, combs),
        "zeros": zero_counts(taps, carrier, BAND_HALF_WIDTH),
        "max_terms": max(spt_terms(part) for value in list(taps) + list(combs) for part in (value.real, value.imag)),
        "combs": tuple(combs),
    }
    if notch is not None:
        in_notch = wrapped_distance(FREQUENCIES, notch) <= NOTCH_HALF_WIDTH
        if reference is None:
            reference = noise_spectrum(*design_loop(carrier, None))
        figures["notch_db"] = 10 * math.log10(float(density[in_notch].mean() / reference[in_notch].mean()))
        figures["notch_zeros"] = zero_counts(taps, notch, NOTCH_HALF_WIDTH)
        figures["notch_density_db"] = 10 * math.log10(float(density[in_notch].mean()))

        # the second digit and the remainder are not shaped by the taps, so no tap set goes below them
        floor = comb_density(combs, FREQUENCIES[in_notch]).mean()
        figures["notch_floor_db"] = 10 * math.log10(float(floor / reference[in_notch].mean()))
    return figures


# loop design

def design_taps(carrier, notch, ridges, notch_weights, points=201):
    """Least-squares taps, one set per (ridge, notch weight), shape (ridges, weights, 64), not rounded.

    Each source slot is designed alone: its noise over the signal band plus the ridge times its
    feedback energy, plus a weighted noise over the notch band.
    """
    band = 2 * np.pi * (carrier + np.linspace(-BAND_HALF_WIDTH, BAND_HALF_WIDTH, points))
    ridges = np.asarray(ridges)[:, None, None, None]
    weights = np.asarray(notch_weights)[None, :, None, None]
    taps = np.zeros((ridges.shape[0], weights.shape[1], len(TAPS)), complex)
    for source in range(SLOTS):
        indices = SOURCE_TAPS[source]
        lags = TAP_LAGS[indices]
        basis = np.exp(-1j * np.outer(band, lags))
        normal = basis.conj().T @ basis / points + ridges * np.eye(len(lags))
        target = np.broadcast_to(-basis.conj().T @ np.ones(points) / points, normal.shape[:-1]).copy()
        if notch is not None:
            notch_band = 2 * np.pi * (notch + np.linspace(-NOTCH_HALF_WIDTH, NOTCH_HALF_WIDTH, 21))
            notch_basis = np.exp(-1j * np.outer(notch_band, lags))
            normal = normal + weights * (notch_basis.conj().T @ notch_basis / 21)
            target = target - weights[..., 0] * (notch_basis.conj().T @ np.ones(21) / 21)
        taps[..., indices] = np.linalg.solve(normal, target[..., None])[..., 0]
    return taps


def round_taps(taps):
    scale = 1 << TAP_FRACTION_BITS
    return nearest_array(TAP_VALUES, taps.real * scale) + 1j * nearest_array(TAP_VALUES, taps.imag * scale)


def notch_reference(notch, near, far, combs):
    """Mean density over the notch band of a band's loop designed without a notch."""
    in_notch = FREQUENCIES[wrapped_distance(FREQUENCIES, notch) <= NOTCH_HALF_WIDTH]
    return float(noise_spectrum(near, far, combs, in_notch).mean())


def select_taps(carrier, notch, combs, taps, reference=None):
    """The rounded candidate (a row of 64 taps) that design_loop takes; `reference` is the mean density
    over the notch band of the same band designed without a notch, against which the notch is measured."""
    taps = taps[np.max(row_sums(taps), axis=-1) / 2 + comb_bound(combs) < BOUND_LIMIT]
    if not len(taps):
        raise ValueError("no tap set within the feedback bound")
    in_band = FREQUENCIES[wrapped_distance(FREQUENCIES, carrier) <= BAND_HALF_WIDTH]
    density = density_of(source_responses(taps, in_band), combs, in_band)
    in_band_db = 10 * np.log10(np.sum(density, axis=-1) * FREQUENCY_STEP)
    if notch is None:
        keys = (in_band_db,)
    else:
        in_notch = FREQUENCIES[wrapped_distance(FREQUENCIES, notch) <= NOTCH_HALF_WIDTH]
        notch_db = 10 * np.log10(density_of(source_responses(taps, in_notch), combs, in_notch).mean(axis=-1)
                                 / reference)
        score = in_band_db + NOTCH_SHORTFALL_WEIGHT * np.maximum(0.0, notch_db - NOTCH_TARGET_DB)
        keys = (score, np.maximum(0.0, notch_db - NOTCH_DESIGN_DB))

    # zeros are counted in order of preference, and only until a candidate has them all
    def misses(values):
        shortfall = max(0, ZEROS_IN_BAND - min(zero_counts(values, carrier, BAND_HALF_WIDTH)))
        return shortfall, notch is not None and min(zero_counts(values, notch, NOTCH_HALF_WIDTH)) == 0

    order = np.lexsort(keys)
    for index in order:
        if misses(taps[index]) == (0, False):
            return taps[index]
    shortfalls = np.array([misses(taps[index]) for index in order], dtype=int)
    return taps[order[np.lexsort((np.arange(len(order)), shortfalls[:, 1], shortfalls[:, 0]))[0]]]


def design_combs(carrier, notch):
    """Comb taps (k_1, k_2): 1 - k_1 z^-4 - k_2 z^-8 = (1 - p_c z^-4)(1 - r p_n z^-4), r = NOTCH_ZERO_RADIUS.

    A zero on the unit circle at the notch would raise the second digit's in-band density by up to 4
    (|1 - p_n / p_c|^2). At half the radius its density at the notch falls to a quarter of the single
    comb's, and its in-band density rises by at most 2.25.
    """
    rotation = np.exp(2j * np.pi * SLOTS * carrier)
    if notch is None:
        return quantize(rotation, COMB_VALUES, COMB_FRACTION_BITS), 0j
    notch_rotation = NOTCH_ZERO_RADIUS * np.exp(2j * np.pi * SLOTS * notch)
    return (quantize(rotation + notch_rotation, COMB_VALUES, COMB_FRACTION_BITS),
            quantize(-rotation * notch_rotation, COMB_VALUES, COMB_FRACTION_BITS))


@functools.lru_cache(maxsize=None)
def design_loop(carrier, notch):
    """Taps and comb taps for one band: (near, far, (k_1, k_2)) in field units.

    Among the rounded candidates within the feedback bound, the loop has three zeros in the signal
    band on every G_j, a zero of every G_j in the notch band and a notch of -16.5 dB or deeper,
    and then the lowest in-band noise with a penalty on a notch shallower than -18 dB. When no
    candidate meets a constraint, the one that misses it least is taken, and the band's check fails.
    """
    combs = design_combs(carrier, notch)
    weights = (0.0,) if notch is None else DESIGN_NOTCH_WEIGHTS
    candidates = round_taps(design_taps(carrier, notch, DESIGN_RIDGES, weights)).reshape(-1, len(TAPS))
    reference = None if notch is None else notch_reference(notch, *design_loop(carrier, None))
    taps = [complex(value) for value in select_taps(carrier, notch, combs, candidates, reference)]
    return tuple(taps[:len(NEAR_PAIRS)]), tuple(taps[len(NEAR_PAIRS):]), combs


# band-set fields

def to_field(value, width):
    value = int(value)
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError("field value out of range")
    return value & ((1 << width) - 1)


def from_field(fields, offset, width):
    bits = (fields >> offset) & ((1 << width) - 1)
    return bits - (1 << width) if bits >> (width - 1) else bits


def encode_fields(near, far, combs):
    """Words 1 to 19 of a band set from 16 near taps, 48 far taps (b_2, b_3, b_4) and the comb taps (k_1, k_2)."""
    taps = list(near) + list(far)
    if len(near) != len(NEAR_PAIRS) or len(taps) != len(TAPS):
        raise ValueError("16 near and 48 far taps")
    if len(combs) != COMB_TAPS:
        raise ValueError("two comb taps")
    fields = 0
    for index, value in enumerate(taps):
        offset = index * TAP_FIELD_BITS
        fields |= to_field(value.real, TAP_WIDTH) << offset
        fields |= to_field(value.imag, TAP_WIDTH) << (offset + TAP_WIDTH)
    for index, value in enumerate(combs):
        offset = COMB_FIELD_OFFSET + index * 2 * COMB_WIDTH
        fields |= to_field(value.real, COMB_WIDTH) << offset
        fields |= to_field(value.imag, COMB_WIDTH) << (offset + COMB_WIDTH)
    return [(fields >> (64 * word)) & ((1 << 64) - 1) for word in range(FIELD_WORDS)]


def decode_fields(words):
    if len(words) != FIELD_WORDS:
        raise ValueError("the loop fields are %d words" % FIELD_WORDS)
    fields = 0
    for word, value in enumerate(words):
        fields |= (int(value) & ((1 << 64) - 1)) << (64 * word)
    taps = []
    for index in range(len(TAPS)):
        offset = index * TAP_FIELD_BITS
        taps.append(complex(from_field(fields, offset, TAP_WIDTH), from_field(fields, offset + TAP_WIDTH, TAP_WIDTH)))
    combs = []
    for index in range(COMB_TAPS):
        offset = COMB_FIELD_OFFSET + index * 2 * COMB_WIDTH
        combs.append(complex(from_field(fields, offset, COMB_WIDTH), from_field(fields, offset + COMB_WIDTH, COMB_WIDTH)))
    return taps[:len(NEAR_PAIRS)], taps[len(NEAR_PAIRS):], tuple(combs)


# bit-exact loop

def split_error(fraction):
    """Digits of the quantization error 1/2 - fraction/UNIT: steps of 1/8 and of 1/32, rest dropped."""
    shifted = (UNIT // 2 + DIGIT_STEP // 2) - fraction
    digit = shifted >> 7
    second = (((shifted & (DIGIT_STEP - 1)) + SECOND_STEP // 2) >> 5) - 2
    return digit, second


def complex_product(tap, value):
    real, imag = int(tap.real), int(tap.imag)
    value_i, value_q = value
    return real * value_i - imag * value_q, real * value_q + imag * value_i


def far_products(far, cycles, digits):
    """Per destination slot, the sum of b_c[s,s'] d[s'] over the four sources."""
    sums = []
    for slot in range(SLOTS):
        total_i = total_q = 0
        for source in range(SLOTS):
            index = (cycles - FAR_CYCLES[0]) * SLOTS * SLOTS + SLOTS * slot + source
            term_i, term_q = complex_product(far[index], digits[source])
            total_i += term_i
            total_q += term_q
        sums.append((total_i, total_q))
    return sums


class Modulator:
    """One modulator; the caller resets it for every invalid group and sends the idle code instead.

    Until the first apply() the feedback is held at zero (no band applied), so the loop is a plain
    rounding quantizer and the first band starts from the zero state. The far taps and k_2 are summed
    in the transposed form: the far operand of a cycle was formed in the cycle before from the taps in
    force then, and its older parts (p3, p4) one and two cycles earlier still. apply() clears the far
    operand and its partial sums and keeps the digits, so the first group of a band has no far part.
    """

    def __init__(self):
        self.near = [0j] * len(NEAR_PAIRS)
        self.far = [0j] * len(FAR_TAPS)
        self.combs = NO_COMB
        self.applied = False
        self.overloads = 0
        self.reset()

    def apply(self, field_words):
        self.near, self.far, self.combs = decode_fields(field_words)
        self.applied = True
        self.clear_far()

    def clear_far(self):
        self.far_terms = [(0, 0)] * SLOTS
        self.p3 = [(0, 0)] * SLOTS
        self.p4 = [(0, 0)] * SLOTS

    def reset(self):
        self.digits = [(0, 0)] * SLOTS
        self.seconds = [(0, 0)] * SLOTS
        self.carry = (0, 0)
        self.clear_far()

    def requantize(self, group):
        inputs = []
        carry_i, carry_q = self.carry
        for sample_i, sample_q in group:
            total_i = sample_i + carry_i
            total_q = sample_q + carry_q
            inputs.append((total_i >> INPUT_SHIFT, total_q >> INPUT_SHIFT))
            carry_i = total_i & ((1 << INPUT_SHIFT) - 1)
            carry_q = total_q & ((1 << INPUT_SHIFT) - 1)
        self.carry = (carry_i, carry_q)
        return inputs

    def feedback(self):
        """w of each slot in this cycle, in loop units: near taps and k_1 on the held digits, and far."""
        feedback = []
        for slot in range(SLOTS):
            total_i, total_q = self.far_terms[slot]
            for index, (destination, source) in enumerate(NEAR_PAIRS):
                if destination == slot:
                    term_i, term_q = complex_product(self.near[index], self.digits[source])
                    total_i += term_i
                    total_q += term_q
            comb_i, comb_q = complex_product(self.combs[0], self.seconds[slot])
            feedback.append((total_i - comb_i, total_q - comb_q))
        return feedback

    def advance(self, digits, seconds):
        """End of the cycle: far stages on the held digits of the previous cycle, then the new digits."""
        lag_2 = far_products(self.far, 2, self.digits)
        lag_3 = far_products(self.far, 3, self.digits)
        lag_4 = far_products(self.far, 4, self.digits)
        far_terms = []
        for slot in range(SLOTS):
            comb_i, comb_q = complex_product(self.combs[1], self.seconds[slot])
            far_terms.append((lag_2[slot][0] - comb_i + self.p3[slot][0], lag_2[slot][1] - comb_q + self.p3[slot][1]))
        p3 = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(lag_3, self.p4)]
        p4 = lag_4
        if not self.applied:
            far_terms = p3 = p4 = digits = seconds = [(0, 0)] * SLOTS
        self.far_terms = far_terms
        self.p3 = p3
        self.p4 = p4
        self.digits = list(digits)
        self.seconds = list(seconds)

    def step(self, group):
        inputs = self.requantize(group)
        codes = []
        digits = []
        seconds = []
        for (input_i, input_q), (feedback_i, feedback_q) in zip(inputs, self.feedback()):
            code = []
            split = []
            for total in (input_i + UNIT // 2 + feedback_i, input_q + UNIT // 2 + feedback_q):
                level = total >> LOOP_FRACTION_BITS
                if not CODE_MIN <= level <= CODE_MAX:
                    self.overloads += 1
                code.append(min(max(level, CODE_MIN), CODE_MAX))
                split.append(split_error(total & (UNIT - 1)))
            codes.append(tuple(code))
            digits.append((split[0][0], split[1][0]))
            seconds.append((split[0][1], split[1][1]))
        self.advance(digits, seconds)
        return codes


def run(field_words, groups):
    modulator = Modulator()
    modulator.apply(field_words)
    codes = []
    for group in groups:
        codes.extend(modulator.step(group))
    return codes, modulator.overloads


# the same loop for many bands at once, for fields that stay in force

def requantize(samples):
    """Loop-grid input with the dropped bits carried to the next sample (a running floor of the sum)."""
    def part(values):
        running = np.cumsum(values.astype(np.int64), axis=-1)
        floors = np.floor_divide(running, 1 << INPUT_SHIFT)
        previous = np.concatenate([np.zeros(floors.shape[:-1] + (1,), np.int64), floors[..., :-1]], axis=-1)
        return floors - previous
    return part(np.real(samples)), part(np.imag(samples))


def split_errors(fraction):
    shifted = (UNIT // 2 + DIGIT_STEP // 2) - fraction
    return shifted >> 7, (((shifted & (DIGIT_STEP - 1)) + SECOND_STEP // 2) >> 5) - 2


def simulate(field_sets, stimuli):
    """Codes, overload count, peak |v| and peak |far| of each loop under its own stimulus (loops x samples,
    complex).

    `field_sets` holds words 1 to 19 of each loop. The far pipeline is that of Modulator.
    """
    count = len(field_sets)
    groups = stimuli.shape[1] // SLOTS
    input_i, input_q = requantize(stimuli)
    input_i = input_i.reshape(count, groups, SLOTS)
    input_q = input_q.reshape(count, groups, SLOTS)

    decoded = [decode_fields(words) for words in field_sets]
    taps = np.array([all_taps(near, far) for near, far, _ in decoded]).reshape(count, 1 + len(FAR_CYCLES), SLOTS, SLOTS)
    taps_i = taps.real.astype(np.int64)
    taps_q = taps.imag.astype(np.int64)
    comb_i = np.array([combs[0].real for _, _, combs in decoded]).astype(np.int64)[:, None]
    comb_q = np.array([combs[0].imag for _, _, combs in decoded]).astype(np.int64)[:, None]
    second_comb_i = np.array([combs[1].real for _, _, combs in decoded]).astype(np.int64)[:, None]
    second_comb_q = np.array([combs[1].imag for _, _, combs in decoded]).astype(np.int64)[:, None]

    def products(cycle, digit_i, digit_q):
        a_i, a_q = taps_i[:, cycle], taps_q[:, cycle]
        v_i, v_q = digit_i[:, None, :], digit_q[:, None, :]
        return (a_i * v_i - a_q * v_q).sum(axis=2), (a_i * v_q + a_q * v_i).sum(axis=2)

    zero = np.zeros((count, SLOTS), np.int64)
    digit_i = digit_q = second_i = second_q = zero
    far_i = far_q = p3_i = p3_q = p4_i = p4_q = zero
    codes = np.zeros((count, groups, SLOTS), complex)
    overloads = np.zeros(count, np.int64)
    peak = np.zeros(count, np.int64)
    far_peak = np.zeros(count, np.int64)

    for group in range(groups):
        near_i, near_q = products(0, digit_i, digit_q)
        sum_i = input_i[:, group] + UNIT // 2 + near_i + far_i - (comb_i * second_i - comb_q * second_q)
        sum_q = input_q[:, group] + UNIT // 2 + near_q + far_q - (comb_i * second_q + comb_q * second_i)

        level_i = sum_i >> LOOP_FRACTION_BITS
        level_q = sum_q >> LOOP_FRACTION_BITS
        overloads += np.count_nonzero((level_i < CODE_MIN) | (level_i > CODE_MAX), axis=1)
        overloads += np.count_nonzero((level_q < CODE_MIN) | (level_q > CODE_MAX), axis=1)
        peak = np.maximum(peak, np.max(np.maximum(np.abs(sum_i - UNIT // 2), np.abs(sum_q - UNIT // 2)), axis=1))
        codes[:, group] = np.clip(level_i, CODE_MIN, CODE_MAX) + 1j * np.clip(level_q, CODE_MIN, CODE_MAX)

        lag_2 = products(1, digit_i, digit_q)
        lag_3 = products(2, digit_i, digit_q)
        lag_4 = products(3, digit_i, digit_q)
        far_i = lag_2[0] + p3_i - (second_comb_i * second_i - second_comb_q * second_q)
        far_q = lag_2[1] + p3_q - (second_comb_i * second_q + second_comb_q * second_i)
        p3_i, p3_q = lag_3[0] + p4_i, lag_3[1] + p4_q
        p4_i, p4_q = lag_4
        far_peak = np.maximum(far_peak, np.max(np.maximum(np.abs(far_i), np.abs(far_q)), axis=1))
        digit_i, second_i = split_errors(sum_i & (UNIT - 1))
        digit_q, second_q = split_errors(sum_q & (UNIT - 1))

    return {"codes": codes.reshape(count, groups * SLOTS), "overloads": overloads, "peak": peak / UNIT,
            "far_peak": far_peak / UNIT}


# the model's three inputs

def full_scale_groups(carrier, groups, seed):
    """Full-scale test input: two tones near the band edges with random phases, scaled to 32767."""
    rng = np.random.default_rng(seed)
    samples = np.arange(groups * SLOTS)
    tones = [carrier - 0.8 * BAND_HALF_WIDTH, carrier + 0.6 * BAND_HALF_WIDTH]
    signal = sum(np.exp(2j * np.pi * (tone * samples + rng.random())) for tone in tones)
    signal = signal * 32767 / np.max(np.maximum(np.abs(signal.real), np.abs(signal.imag)))
    values_i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    values_q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [[(int(values_i[g * SLOTS + s]), int(values_q[g * SLOTS + s])) for s in range(SLOTS)]
            for g in range(groups)]


STIMULUS_NAMES = ("two tones", "one tone", "small tone")


def stimulus_tones(carrier):
    """Frequencies of the tones of each of the three inputs."""
    one = carrier + 0.45 * BAND_HALF_WIDTH
    return (carrier - 0.8 * BAND_HALF_WIDTH, carrier + 0.6 * BAND_HALF_WIDTH), (one,), (one,)


def stimuli(carrier, groups, seed):
    """The two-tone input above, one full-scale complex tone (32767 on I and Q) and that tone at 7.5%."""
    two_tone = np.array([complex(i, q) for group in full_scale_groups(carrier, groups, seed) for i, q in group])
    rng = np.random.default_rng(seed + 1000)
    samples = np.arange(groups * SLOTS)
    tone = np.exp(2j * np.pi * (stimulus_tones(carrier)[1][0] * samples + rng.random())) * 32767
    one_tone = np.clip(np.round(tone.real), -32768, 32767) + 1j * np.clip(np.round(tone.imag), -32768, 32767)
    small = np.round(tone.real * 0.075) + 1j * np.round(tone.imag * 0.075)
    return two_tone, one_tone, small


def loop_input(stimulus):
    return np.asarray(stimulus) / (1 << (INPUT_SHIFT + LOOP_FRACTION_BITS))


def error_spectrum(stimulus, codes):
    """Windowed periodogram of the codes less the input, per component, in units of 1/12 per bin."""
    error = np.asarray(codes) - loop_input(stimulus)
    window = np.hanning(len(error))
    spectrum = np.abs(np.fft.fft(error * window)) ** 2 / np.sum(window ** 2) / len(error)
    return np.fft.fftfreq(len(error)), spectrum / 2 / (1 / 12)


def simulated_in_band_db(carrier, stimulus, codes):
    frequencies, spectrum = error_spectrum(stimulus, codes)
    in_band = wrapped_distance(frequencies, carrier) <= BAND_HALF_WIDTH
    return 10 * math.log10(float(np.sum(spectrum[in_band])))


def strongest_in_band_line(carrier, stimulus, codes, near, far, combs, tones=()):
    """Strongest in-band bin of the error: its frequency, its power against the density S expected there
    (dB) and against the whole in-band noise (dB).

    A bin of shaped noise is exponentially distributed about S / N, so over the 2,900 in-band bins
    of 2^16 samples the largest lies near 9 dB above S. The bins of the input's own tones are left
    out: an error there is a gain error of the loop, which tone_error_db measures.
    """
    frequencies, spectrum = error_spectrum(stimulus, codes)
    in_band = wrapped_distance(frequencies, carrier) <= BAND_HALF_WIDTH
    total = float(np.sum(spectrum[in_band]))
    for tone in tones:
        in_band &= wrapped_distance(frequencies, tone) > 3.5 / len(frequencies)
    expected = noise_spectrum(near, far, combs, frequencies[in_band]) / len(frequencies)
    ratio = spectrum[in_band] / expected
    strongest = int(np.argmax(ratio))
    return (float(frequencies[in_band][strongest]), 10 * math.log10(float(ratio[strongest])),
            10 * math.log10(float(spectrum[in_band][strongest]) / total))


def tone_error_db(stimulus, codes):
    """Error of the codes that follows a one-tone input, relative to the tone, dB."""
    inputs = loop_input(stimulus)
    gain = np.vdot(inputs, codes) / np.vdot(inputs, inputs)
    return 20 * math.log10(abs(gain - 1))


# band sweep

SIMULATED_GROUPS = 1 << 14
# no limit cycle ("Loop order"): simulated in-band noise within 0.6 dB of S under the two tones and
# within 1.5 dB under the other two inputs, no overload, bounded far operand (its register holds 24 steps)
AGREEMENT_LIMIT_DB = 0.6
EXCESS_LIMIT_DB = 1.5
FAR_LIMIT = 24.0


def evaluate(bands, field_sets, references=None, groups=SIMULATED_GROUPS):
    """Figures of every band (carrier, notch) from its loop fields, under the three inputs."""
    rows = []
    for index, ((carrier, notch), words) in enumerate(zip(bands, field_sets)):
        figures = band_figures(carrier, notch, *decode_fields(words))
        figures["release_db"] = None if references is None else references[index]
        figures["field_bits"] = STAGED_FIELD_BITS
        rows.append(figures)

    inputs = [stimuli(carrier, groups, index) for index, (carrier, _) in enumerate(bands)]
    stacked = np.array([inputs[index][kind] for kind in range(len(STIMULUS_NAMES)) for index in range(len(bands))])
    result = simulate(list(field_sets) * len(STIMULUS_NAMES), stacked)
    for kind, name in enumerate(STIMULUS_NAMES):
        for index, ((carrier, _), words) in enumerate(zip(bands, field_sets)):
            row = rows[index]
            position = kind * len(bands) + index
            codes = result["codes"][position]
            row.setdefault("simulated_db", {})[name] = simulated_in_band_db(carrier, stacked[position], codes)
            row.setdefault("line", {})[name] = strongest_in_band_line(
                carrier, stacked[position], codes, *decode_fields(words), tones=stimulus_tones(carrier)[kind])
            if kind:
                row.setdefault("tone_error_db", {})[name] = tone_error_db(stacked[position], codes)
            row["overloads"] = row.get("overloads", 0) + int(result["overloads"][position])
            row["peak"] = max(row.get("peak", 0.0), float(result["peak"][position]))
            row["far_peak"] = max(row.get("far_peak", 0.0), float(result["far_peak"][position]))
    return rows


def sweep(groups=SIMULATED_GROUPS):
    from bands import BANDS, RELEASE_1_1_IN_BAND_DB, band_set
    return evaluate(BANDS, [band_set(carrier, notch)[1:] for carrier, notch in BANDS], RELEASE_1_1_IN_BAND_DB, groups)


def check(figures):
    """Failures of one band's figures against the targets; empty when the band passes."""
    failures = []
    if min(figures["zeros"]) < ZEROS_IN_BAND:
        failures.append("in-band zeros per G_j %s" % figures["zeros"])
    if figures["release_db"] is not None and not figures["in_band_db"] < figures["release_db"]:
        failures.append("in-band noise %.2f dB, not below release 1.1's %.1f dB"
                        % (figures["in_band_db"], figures["release_db"]))
    if figures["notch"] is not None:
        if not figures["notch_db"] <= NOTCH_LIMIT_DB:
            failures.append("notch depth %.2f dB" % figures["notch_db"])
        if min(figures["notch_zeros"]) < 1:
            failures.append("notch zeros per G_j %s" % figures["notch_zeros"])
    if not figures["bound"] < BOUND_LIMIT:
        failures.append("feedback bound %.3f" % figures["bound"])
    if figures["max_terms"] > TERM_LIMIT:
        failures.append("coefficient with %d signed powers of two" % figures["max_terms"])
    if figures["overloads"]:
        failures.append("%d overloads" % figures["overloads"])
    if not figures["far_peak"] < FAR_LIMIT:
        failures.append("far operand reached %.2f steps" % figures["far_peak"])
    for kind, name in enumerate(STIMULUS_NAMES):
        excess = figures["simulated_db"][name] - figures["in_band_db"]
        limit = EXCESS_LIMIT_DB if kind else AGREEMENT_LIMIT_DB
        if not abs(excess) <= limit:
            failures.append("%s: simulated in-band noise %+.2f dB off S (limit %.1f dB)" % (name, excess, limit))
    return failures


def report(results):
    lines = ["band  carrier   notch  zeros per G_j  notch zeros  in-band dB  release 1.1  simulated dB (three inputs)"
             "  notch dB  notch floor dB  S at notch dB  peak gain  bound  peak |v|  peak |far|  overloads"
             "  field bits"]
    for index, figures in enumerate(results):
        notch = figures["notch"]
        lines.append("%4d  %7.4f  %6s  %13s  %11s  %10.2f  %11s  %27s  %8s  %14s  %13s  %9.2f  %5.3f"
                     "  %8.2f  %10.2f  %9d  %10d" % (
                         index, figures["carrier"], "-" if notch is None else "%.3f" % notch,
                         " ".join(str(count) for count in figures["zeros"]),
                         "-" if notch is None else " ".join(str(count) for count in figures["notch_zeros"]),
                         figures["in_band_db"], "-" if figures["release_db"] is None else "%.1f" % figures["release_db"],
                         " ".join("%.2f" % figures["simulated_db"][name] for name in STIMULUS_NAMES),
                         "-" if notch is None else "%.2f" % figures["notch_db"],
                         "-" if notch is None else "%.2f" % figures["notch_floor_db"],
                         "-" if notch is None else "%.2f" % figures["notch_density_db"],
                         figures["peak_gain"], figures["bound"], figures["peak"], figures["far_peak"],
                         figures["overloads"], figures["field_bits"]))
    lines.append("")
    lines.append("band  k_1 (2^-5)  k_2 (2^-5)   strongest in-band line per input: frequency, dB over S, dB re in-band"
                 " noise   tone error dB (one tone, small tone)")
    for index, figures in enumerate(results):
        lines.append("%4d  %10s  %10s   %s   %s" % (
            index, "%+d%+dj" % (figures["combs"][0].real, figures["combs"][0].imag),
            "%+d%+dj" % (figures["combs"][1].real, figures["combs"][1].imag),
            "  ".join("%7.4f %5.1f %6.1f" % figures["line"][name] for name in STIMULUS_NAMES),
            " ".join("%6.1f" % figures["tone_error_db"][name] for name in STIMULUS_NAMES[1:])))
    return "\n".join(lines)


if __name__ == "__main__":
    import sys
    import time
    start = time.time()
    results = sweep()
    print(report(results))
    failed = [(index, check(figures)) for index, figures in enumerate(results) if check(figures)]
    for index, failures in failed:
        print("band %d fails: %s" % (index, ", ".join(failures)))
    print("SWEEP %s: %d bands, 2^16 samples under each of three inputs (%.0f s)"
          % ("FAIL" if failed else "PASS", len(results), time.time() - start))
    sys.exit(1 if failed else 0)
