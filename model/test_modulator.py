"""Tests of the modulator model; prints a summary line and exits non-zero on any failure."""

import random
import sys

import numpy as np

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


def random_fields(rng):
    near = [complex(rng.randrange(-256, 256), rng.randrange(-256, 256)) for _ in m.NEAR_PAIRS]
    far = [complex(rng.randrange(-256, 256), rng.randrange(-256, 256)) for _ in m.FAR_TAPS]
    combs = tuple(complex(rng.randrange(-64, 64), rng.randrange(-64, 64)) for _ in range(2))
    return near, far, combs


def fields_value(words):
    return sum(int(word) << (64 * index) for index, word in enumerate(words))


@test
def fields_round_trip():
    rng = random.Random(1)
    for _ in range(50):
        near, far, combs = random_fields(rng)
        words = m.encode_fields(near, far, combs)
        expect(len(words) == 19 and all(0 <= word < 2 ** 64 for word in words), "nineteen 64-bit words")
        expect(m.decode_fields(words) == (near, far, combs), "decode inverts encode")
        expect(fields_value(words) >> m.STAGED_FIELD_BITS == 0, "bits 1180 to 1215 reserved and zero")
    expect(m.STAGED_FIELD_BITS == 1180 and m.FIELD_BITS == 1216, "1,180 staged bits of 1,216")


@test
def field_layout():
    # tap n at bits 18n (real) and 18n + 9 (imaginary); near n = 4s + s', far n = 16 + 16(c - 2) + 4s + s'
    for cycles, slot, source in [(1, 0, 0), (1, 2, 3), (2, 0, 1), (3, 3, 2), (4, 1, 0), (4, 3, 3)]:
        near = [0j] * 16
        far = [0j] * 48
        if cycles == 1:
            n = 4 * slot + source
            near[n] = complex(-1, 1)
        else:
            n = 16 + 16 * (cycles - 2) + 4 * slot + source
            far[n - 16] = complex(-1, 1)
        fields = fields_value(m.encode_fields(near, far, m.NO_COMB))
        expect(fields == (0x1FF << (18 * n)) | (1 << (18 * n + 9)),
               "tap (%d, %d, %d) at bit %d" % (cycles, slot, source, 18 * n))
    fields = fields_value(m.encode_fields([0j] * 16, [0j] * 48, (complex(-1, 1), 0j)))
    expect(fields == (0x7F << 1152) | (1 << 1159), "k_1 at bits 1152 and 1159")
    fields = fields_value(m.encode_fields([0j] * 16, [0j] * 48, (0j, complex(-1, 1))))
    expect(fields == (0x7F << 1166) | (1 << 1173), "k_2 at bits 1166 and 1173")


@test
def field_range_is_enforced():
    for near, far in (([complex(256, 0)] + [0j] * 15, [0j] * 48), ([0j] * 16, [0j] * 47 + [complex(0, -257)]),
                      ([0j] * 16, [0j] * 7)):
        try:
            m.encode_fields(near, far, m.NO_COMB)
        except ValueError:
            continue
        raise AssertionError("an out-of-range or short field set was encoded")
    for combs in ((complex(64, 0), 0j), (0j, complex(0, -65)), (0j,)):
        try:
            m.encode_fields([0j] * 16, [0j] * 48, combs)
        except ValueError:
            continue
        raise AssertionError("an out-of-range comb tap or a single comb tap was encoded")


def comb_misses(carrier, notch, combs):
    """How comb taps (k_1, k_2) depart from p_c + r p_n and -r p_c p_n (r = 0.5) rounded to three signed
    powers of two in the 7-bit range, and whether they leave the second digit at the carrier, or at the
    notch above a quarter of the single comb's density there."""
    rotation = np.exp(2j * np.pi * 4 * carrier)
    notch_rotation = 0.5 * np.exp(2j * np.pi * 4 * notch)
    misses = []
    for value, exact in zip(combs, (rotation + notch_rotation, -rotation * notch_rotation)):
        for part, wanted in ((value.real, exact.real * 32), (value.imag, exact.imag * 32)):
            allowed = [v for v in range(-64, 64) if m.spt_terms(v) <= 3]
            if part not in allowed or min(abs(v - wanted) for v in allowed) < abs(part - wanted):
                misses.append("part %d for %.2f" % (part, wanted))
    at_carrier, at_notch = m.comb_density(combs, np.array([carrier, notch])) - m.DROPPED_SHARE
    single = m.comb_density(m.design_combs(carrier, None), np.array([notch]))[0] - m.DROPPED_SHARE
    if not at_carrier < m.SECOND_SHARE * 0.02:
        misses.append("second digit left at the carrier, %.3g" % at_carrier)
    if not at_notch < 0.3 * single:
        misses.append("second digit at the notch %.3g against the single comb's %.3g" % (at_notch, single))
    return misses


@test
def comb_taps_place_the_carrier_and_the_notch():
    for carrier, notch in BANDS:
        misses = comb_misses(carrier, notch, m.design_loop(carrier, notch)[2])
        expect(not misses, "band (%g, %g): %s" % (carrier, notch, misses))
        plain = m.design_loop(carrier, None)[2]
        expect(plain[1] == 0 and plain[0] == m.quantize(np.exp(8j * np.pi * carrier), m.COMB_VALUES, 5),
               "comb without a notch")
        expect(comb_misses(carrier, notch, plain), "the comb without a notch passed")
    carrier, notch = BANDS[15]
    combs = m.design_loop(carrier, notch)[2]
    expect(comb_misses(carrier, notch, (combs[0] + 1j, combs[1])), "a comb tap off by one unit passed")

    # the zero on the unit circle at the notch (r = 1) is not the rule
    carrier, notch = BANDS[5]
    rotation, notch_rotation = np.exp(8j * np.pi * carrier), np.exp(8j * np.pi * notch)
    exact = tuple(m.quantize(value, m.COMB_VALUES, 5) for value in (rotation + notch_rotation, -rotation * notch_rotation))
    expect(comb_misses(carrier, notch, exact), "the comb with its zero on the notch passed")
    expect(m.nearest(m.COMB_VALUES, 70) == 63 and m.nearest(m.COMB_VALUES, -70) == -64, "comb saturates")


@test
def band_set_words():
    for carrier, notch in BANDS:
        words = band_set(carrier, notch)
        expect(len(words) == 20, "twenty words")
        expect(words[0] & 0xFFFFFFFF == round(carrier * 2 ** 32) % 2 ** 32, "frequency word")
        expect(words[0] >> 32 == 0, "word 0 upper half unused")
        expect(fields_value(words[1:]) >> m.STAGED_FIELD_BITS == 0, "reserved bits zero")
    expect(band_set(-0.25, None)[0] == 0xC0000000, "negative carrier wraps")


@test
def catalogue_is_sixteen_distinct_bands():
    expect(len(BANDS) == 16 and len(RELEASE_1_1_IN_BAND_DB) == 16, "16 bands and 16 release figures")
    expect(len(set(BANDS)) == 16, "no duplicate band")
    for carrier, notch in BANDS:
        expect(m.wrapped_distance(notch, carrier) > m.BAND_HALF_WIDTH + m.NOTCH_HALF_WIDTH, "notch outside the band")


@test
def zero_fields_give_plain_rounding():
    modulator = m.Modulator()
    modulator.apply([0] * 19)
    rng = random.Random(2)
    carry = [0, 0]
    for _ in range(200):
        group = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(m.SLOTS)]
        codes = modulator.step(group)
        for slot, (sample_i, sample_q) in enumerate(group):
            expected = []
            for component, sample in enumerate((sample_i, sample_q)):
                total = sample + carry[component]
                carry[component] = total & 7
                level = ((total >> 3) + 512) >> 10
                expected.append(min(max(level, -8), 7))
            expect(codes[slot] == tuple(expected), "code equals the rounded input")


@test
def digits_cover_the_error():
    for fraction in range(m.UNIT):
        error = m.UNIT // 2 - fraction
        digit, second = m.split_error(fraction)
        rest = error - m.DIGIT_STEP * digit - m.SECOND_STEP * second
        expect(-4 <= digit <= 4 and -2 <= second <= 2, "digit ranges")
        expect(-m.SECOND_STEP // 2 <= rest < m.SECOND_STEP // 2, "remainder below half a second step")


def requantized(group, carry):
    inputs = []
    for sample_i, sample_q in group:
        values = []
        for component, sample in enumerate((sample_i, sample_q)):
            total = sample + carry[component]
            carry[component] = total & 7
            values.append(total >> 3)
        inputs.append(complex(*values) / m.UNIT)
    return inputs


def noise_transfer_misses(loop_class, band=5, groups=300):
    """Groups whose remainder y - x - w - d/8 - c/32 leaves its range, with w written out from the taps,
    the first digits of the last four cycles and the second digits of the last two."""
    carrier, notch = BANDS[band]
    words = band_set(carrier, notch)[1:]
    near, far, combs = m.decode_fields(words)
    taps = m.all_taps(near, far) / (1 << m.TAP_FRACTION_BITS)
    first_comb, second_comb = (value / (1 << m.COMB_FRACTION_BITS) for value in combs)
    modulator = loop_class()
    modulator.apply(words)
    history = [np.zeros(m.SLOTS, complex)] * 4
    seconds = [np.zeros(m.SLOTS, complex)] * 2
    carry = [0, 0]
    misses = 0
    for group in m.full_scale_groups(carrier, groups, seed=5):
        codes = modulator.step(group)
        inputs = requantized(group, carry)
        first = np.array([complex(*digit) for digit in modulator.digits]) * m.DIGIT_STEP / m.UNIT
        second = np.array([complex(*digit) for digit in modulator.seconds]) * m.SECOND_STEP / m.UNIT
        feedback = -first_comb * seconds[0] - second_comb * seconds[1]
        for tap, (cycles, slot, source) in zip(taps, m.TAPS):
            feedback[slot] += tap * history[cycles - 1][source]
        noise = np.array([complex(*code) for code in codes]) - np.array(inputs)
        dropped = noise - feedback - first - second
        limit = 0.5 * m.SECOND_STEP / m.UNIT + 1e-12
        misses += int(np.any(np.abs(dropped.real) > limit) or np.any(np.abs(dropped.imag) > limit))
        history = [first] + history[:-1]
        seconds = [second] + seconds[:-1]
    return misses


class WithoutSecondComb(m.Modulator):
    """A planted fault: k_2 is never applied."""

    def apply(self, field_words):
        super().apply(field_words)
        self.combs = (self.combs[0], 0j)


@test
def loop_matches_its_noise_transfer():
    # y = x + e + w, with k_2 two cycles back; a loop that drops k_2 must be seen to miss it
    expect(noise_transfer_misses(m.Modulator) == 0, "the model leaves its noise transfer")
    expect(noise_transfer_misses(WithoutSecondComb) > 0, "a loop without k_2 passed")


class DirectLoop:
    """The loop written from the equations: a far product of lag c reaching cycle m was formed in
    cycle m - c + 1 with the taps in force then, and is dropped when a band was applied after that
    cycle (the apply clears far, p3 and p4 and keeps the digits). k_2 is a lag-two product. A reset
    or a cycle before the first band clears every digit."""

    def __init__(self):
        self.fields = None
        self.since_apply = 0
        self.reset()

    def apply(self, fields):
        self.fields = fields
        self.since_apply = -1

    def reset(self):
        self.digits = [[(0, 0)] * m.SLOTS for _ in range(4)]
        self.seconds = [[(0, 0)] * m.SLOTS for _ in range(2)]
        self.taps = [None] * 4
        self.carry = [0, 0]

    def step(self, group):
        inputs = []
        for sample_i, sample_q in group:
            parts = []
            for component, sample in enumerate((sample_i, sample_q)):
                total = sample + self.carry[component]
                self.carry[component] = total & 7
                parts.append(total >> 3)
            inputs.append(parts)
        self.since_apply += 1
        self.taps = [self.fields] + self.taps[:-1]
        codes, digits, seconds = [], [], []
        for slot in range(m.SLOTS):
            total = [inputs[slot][0] + m.UNIT // 2, inputs[slot][1] + m.UNIT // 2]
            terms = []
            for cycles in (1, 2):
                formed = self.taps[cycles - 1]
                if formed is not None and cycles - 1 <= self.since_apply:
                    terms.append(m.complex_product(formed[2][cycles - 1], self.seconds[cycles - 1][slot]))
            for index, (cycles, destination, source) in enumerate(m.TAPS):
                formed = self.taps[cycles - 1]
                if destination != slot or formed is None or cycles - 1 > self.since_apply:
                    continue
                tap = (formed[0] + list(formed[1]))[index]
                term = m.complex_product(tap, self.digits[cycles - 1][source])
                total = [total[0] + term[0], total[1] + term[1]]
            for term in terms:
                total = [total[0] - term[0], total[1] - term[1]]
            codes.append(tuple(min(max(part >> 10, -8), 7) for part in total))
            split = [m.split_error(part & (m.UNIT - 1)) for part in total]
            digits.append((split[0][0], split[1][0]))
            seconds.append((split[0][1], split[1][1]))
        if self.fields is None:
            digits = seconds = [(0, 0)] * m.SLOTS
        self.digits = [digits] + self.digits[:-1]
        self.seconds = [seconds] + self.seconds[:-1]
        return codes


class WithoutClear(m.Modulator):
    """A planted fault: the apply keeps far, p3 and p4, so old-band products reach the new band."""

    def apply(self, field_words):
        self.near, self.far, self.combs = m.decode_fields(field_words)
        self.applied = True


def pipeline_differences(loop_class):
    # switches one, two and five groups apart, and a reset, against the loop written from the equations
    rng = random.Random(3)
    words = [band_set(*BANDS[index])[1:] for index in (13, 3, 7, 0)]
    events = {10: ("apply", 0), 40: ("apply", 1), 41: ("apply", 2), 43: ("apply", 3), 48: ("apply", 1),
              70: ("reset", None), 71: ("apply", 2), 90: ("apply", 0)}
    model, direct = loop_class(), DirectLoop()
    differences = []
    for group_index in range(120):
        event = events.get(group_index)
        if event and event[0] == "apply":
            model.apply(words[event[1]])
            direct.apply(m.decode_fields(words[event[1]]))
        elif event:
            model.reset()
            direct.reset()
        group = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(m.SLOTS)]
        if model.step(group) != direct.step(group):
            differences.append(group_index)
    return differences


@test
def far_pipeline_across_band_switches():
    differences = pipeline_differences(m.Modulator)
    expect(not differences, "groups %s differ" % differences)
    expect(pipeline_differences(WithoutClear), "a pipeline that keeps far, p3 and p4 at an apply passed")


def switch_bounds(loop_class, old, new, after=4):
    """Feedback bound (code steps) of the groups 0 to after - 1 from an apply of `new` over `old`,
    found by probing the loop with one unit digit at a time (first digits up to 4, second up to 2)."""
    lead = 4
    bounds = np.zeros((after, m.SLOTS))
    for group in range(lead + after - 1):
        for slot in range(m.SLOTS):
            for kind, largest in ((0, 4), (1, 2)):
                loop = loop_class()
                loop.apply(old)
                for index in range(lead + after):
                    if index == lead:
                        loop.apply(new)
                    if index >= lead:
                        for destination, (part_i, part_q) in enumerate(loop.feedback()):
                            bounds[index - lead, destination] += largest * (abs(part_i) + abs(part_q)) / m.UNIT
                    unit = [[(0, 0)] * m.SLOTS, [(0, 0)] * m.SLOTS]
                    if index == group:
                        unit[kind][slot] = (1, 0)
                    loop.advance(*unit)
    return bounds.max(axis=1)


@test
def feedback_bound_across_every_switch():
    # every group after an apply uses a subset of the new band's taps, so it stays within its bound
    words = [band_set(*band)[1:] for band in BANDS]
    limits = [m.feedback_bound(*m.decode_fields(value)) for value in words]
    worst = (0.0, None)
    for old in range(len(BANDS)):
        for new in range(len(BANDS)):
            bounds = switch_bounds(m.Modulator, words[old], words[new])
            expect(np.all(bounds <= limits[new] + 1e-9), "band %d to %d: %s above %.3f" % (old, new, bounds, limits[new]))
            expect(abs(bounds[-1] - limits[new]) < 1e-9, "band %d to %d: fourth group %.3f, band %.3f"
                   % (old, new, bounds[-1], limits[new]))
            worst = max(worst, (float(bounds.max()), (old, new)))
    expect(worst[0] < m.BOUND_LIMIT, "band %d to %d reaches %.3f" % (worst[1] + (worst[0],)))
    planted = max(float(switch_bounds(WithoutClear, words[7], words[12]).max()), 0.0)
    expect(planted > m.BOUND_LIMIT, "a pipeline that keeps far at an apply stays at %.3f" % planted)


@test
def many_band_loop_matches_the_model():
    groups = 192
    field_sets = [band_set(carrier, notch)[1:] for carrier, notch in BANDS]
    for kind in range(len(m.STIMULUS_NAMES)):
        inputs = np.array([m.stimuli(carrier, groups, index)[kind] for index, (carrier, _) in enumerate(BANDS)])
        result = m.simulate(field_sets, inputs)
        for index, words in enumerate(field_sets):
            group_list = [[(int(inputs[index, 4 * g + s].real), int(inputs[index, 4 * g + s].imag))
                           for s in range(4)] for g in range(groups)]
            codes, overloads = m.run(words, group_list)
            expect(np.array_equal(np.array([complex(*code) for code in codes]), result["codes"][index]),
                   "band %d, %s: codes differ" % (index, m.STIMULUS_NAMES[kind]))
            expect(overloads == result["overloads"][index], "band %d overload count" % index)


@test
def delayed_cancellation_is_unstable():
    # the papers' notch stage with its cancellation one and three samples late
    def poles(notch_coefficient, delay):
        denominator = np.zeros(delay + 2, complex)
        denominator[0] = 1
        denominator[1] = -notch_coefficient
        denominator[delay + 1] += notch_coefficient
        return np.roots(denominator)
    expect(abs(max(abs(p) for p in poles(0.59 - 0.81j, 1)) - 1.28) < 0.01, "pole near 1.28")
    expect(abs(max(abs(p) for p in poles(0.59 - 0.81j, 3)) - 1.38) < 0.01, "pole near 1.38")
    expect(max(abs(p) for p in poles(0.59 - 0.81j, 0)) < 1, "no delay is stable")


SWEEP = m.sweep()


@test
def every_catalogue_band_meets_the_targets():
    failures = ["band %d: %s" % (index, "; ".join(m.check(figures))) for index, figures in enumerate(SWEEP)
                if m.check(figures)]
    expect(not failures, " | ".join(failures))


@test
def every_catalogue_band_has_three_zeros_and_the_notch():
    for index, figures in enumerate(SWEEP):
        expect(min(figures["zeros"]) >= 3, "band %d: in-band zeros %s" % (index, figures["zeros"]))
        expect(min(figures["notch_zeros"]) >= 1, "band %d: notch zeros %s" % (index, figures["notch_zeros"]))
        expect(figures["in_band_db"] < RELEASE_1_1_IN_BAND_DB[index],
               "band %d: in-band %.2f dB" % (index, figures["in_band_db"]))
        expect(figures["bound"] < 3.5 and figures["overloads"] == 0, "band %d: bound or overload" % index)
        expect(figures["max_terms"] <= 3, "band %d: coefficient terms" % index)


def planted(index, field_words, groups=1 << 12):
    carrier, notch = BANDS[index]
    return m.evaluate([(carrier, notch)], [field_words], [RELEASE_1_1_IN_BAND_DB[index]], groups)[0]


def failure_names(figures):
    return " | ".join(m.check(figures))


@test
def checks_fail_on_planted_bands():
    index = 1
    carrier, notch = BANDS[index]
    near, far, combs = m.decode_fields(band_set(carrier, notch)[1:])
    expect(not m.check(planted(index, m.encode_fields(near, far, combs))), "the band itself passes at 2^14 samples")

    # first-order shaping, G_j = 1 - k z^-4: one zero in the band
    rotation = m.design_combs(carrier, None)[0]
    first_order = [0j] * 16
    for slot in range(m.SLOTS):
        first_order[5 * slot] = -4 * rotation
    figures = planted(index, m.encode_fields(first_order, [0j] * 48, combs))
    expect("in-band zeros" in failure_names(figures), "too few zeros passed: %s" % failure_names(figures))

    # taps scaled so that a full-scale input overloads
    def scaled(taps):
        return [complex(max(-255, min(255, 3 * value.real)), max(-255, min(255, 3 * value.imag))) for value in taps]
    failures = failure_names(planted(index, m.encode_fields(scaled(near), scaled(far), combs)))
    expect("overload" in failures and "bound" in failures, "overload and bound passed: %s" % failures)

    # taps of the band without the notch
    plain_near, plain_far, plain_combs = m.decode_fields(band_set(carrier, None)[1:])
    failures = failure_names(planted(index, m.encode_fields(plain_near, plain_far, plain_combs)))
    expect("notch depth" in failures and "notch zeros" in failures, "missing notch passed: %s" % failures)

    # comb taps for the wrong carrier
    failures = failure_names(planted(index, m.encode_fields(near, far, (-combs[0], combs[1]))))
    expect("not below release 1.1" in failures, "wrong carrier passed: %s" % failures)

    # a coefficient of four signed powers of two (1 + 4 + 16 + 64), and a k_2 of four (-32 - 8 - 2 - 1)
    four = list(near)
    four[0] = complex(85, four[0].imag)
    figures = planted(index, m.encode_fields(four, far, combs))
    expect("signed powers" in failure_names(figures), "four-term coefficient passed")
    figures = planted(index, m.encode_fields(near, far, (combs[0], complex(-43, combs[1].imag))))
    expect("signed powers" in failure_names(figures), "four-term k_2 passed")


@test
def band_5_needs_the_second_comb_tap():
    # release 1.1's comb alone (k_1 = p_c, k_2 = 0) under band 5's taps leaves the second digit at the notch
    index = 5
    carrier, notch = BANDS[index]
    near, far, combs = m.decode_fields(band_set(carrier, notch)[1:])
    figures = planted(index, m.encode_fields(near, far, m.design_combs(carrier, None)))
    expect("notch depth" in failure_names(figures), "band 5 without k_2 passed: %s" % failure_names(figures))
    expect(m.band_figures(carrier, notch, near, far, combs)["notch_db"] <= m.NOTCH_LIMIT_DB, "band 5 notch")


@test
def simulation_checks_fail_on_a_planted_limit_cycle():
    # one code step of periodic error in the band, added to the codes of a band that passes
    index = 1
    carrier, notch = BANDS[index]
    words = band_set(carrier, notch)[1:]
    figures = planted(index, words)
    samples = np.arange(4 << 12)
    pattern = np.round(np.exp(2j * np.pi * (carrier + 0.3 * m.BAND_HALF_WIDTH) * samples))
    inputs = [m.stimuli(carrier, 1 << 12, 0)[kind] for kind in range(3)]
    result = m.simulate([words] * 3, np.array(inputs))
    for kind, name in enumerate(m.STIMULUS_NAMES):
        codes = result["codes"][kind] + pattern
        figures["simulated_db"][name] = m.simulated_in_band_db(carrier, inputs[kind], codes)
    failures = failure_names(figures)
    for name in m.STIMULUS_NAMES:
        expect("%s: simulated in-band noise" % name in failures, "%s: excess noise passed: %s" % (name, failures))

    # the limit is the plan's: 0.6 dB under the two tones, 1.5 dB under the others
    figures = planted(index, words)
    figures["simulated_db"][m.STIMULUS_NAMES[0]] = figures["in_band_db"] + 0.7
    figures["simulated_db"][m.STIMULUS_NAMES[2]] = figures["in_band_db"] - 1.4
    failures = failure_names(figures)
    expect("two tones: simulated" in failures and "small tone" not in failures, "limits: %s" % failures)

    # a far operand that grows past its register is a state out of bounds
    figures["far_peak"] = m.FAR_LIMIT
    expect("far operand" in failure_names(figures), "unbounded far operand passed")


@test
def strongest_line_is_found():
    # a line of one code step planted at a known in-band frequency is the strongest bin, well above S
    index = 1
    carrier, notch = BANDS[index]
    words = band_set(carrier, notch)[1:]
    stimulus = m.stimuli(carrier, 1 << 12, 0)[2]
    codes = m.simulate([words], stimulus[None])["codes"][0]
    frequency = carrier + 0.3 * m.BAND_HALF_WIDTH
    found = m.strongest_in_band_line(carrier, stimulus, codes, *m.decode_fields(words), m.stimulus_tones(carrier)[2])
    expect(found[1] < 16, "noise alone gives %.1f dB over S" % found[1])
    pattern = 0.25 * np.exp(2j * np.pi * frequency * np.arange(len(codes)))
    found = m.strongest_in_band_line(carrier, stimulus, codes + pattern, *m.decode_fields(words),
                                     m.stimulus_tones(carrier)[2])
    expect(abs(found[0] - frequency) < 2.0 / len(codes) and found[1] > 30, "line not found: %s" % (found,))


if __name__ == "__main__":
    failed = [(name, error) for name, error in RESULTS if error]
    for name, error in RESULTS:
        print("%-50s %s" % (name, "ok" if error is None else "FAIL " + error))
    print("%d passed, %d failed" % (len(RESULTS) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)
