import argparse
import math
import sys

import numpy as np

FIRST_TAP_COUNTS = (23, 27, 31, 35, 39, 43, 47)
FIRST_TAPS = 23
SECOND_TAPS = 15

PASSBAND = 0.35
COEFFICIENT_BITS = 18
GUARD_BITS = 5
SAMPLE_BITS = 16
MARGIN_DB = 5.0
CEILING_DB = 100.0
SECOND_TARGET_DB = 94.0
START_DIGITS = 6

# pair coefficients in units of 2**-COEFFICIENT_BITS, innermost pair first,
# as found by `python3 model/halfband.py --design`
FIRST_COEFFICIENTS = {
    23: [164096, -47616, 21504, -9728, 3840, -1024],
    27: [164416, -48640, 22784, -11008, 4896, -1792, 448],
    31: [164720, -49408, 23904, -12224, 5920, -2544, 896, -224],
    35: [164936, -50024, 24768, -13151, 6768, -3196, 1312, -432, 96],
    39: [165120, -50528, 25488, -13950, 7510, -3790, 1724, -672, 207, -40],
    43: [165264, -50932, 26076, -14615, 8150, -4328, 2120, -928, 346, -102, 20],
    47: [165396, -51304, 26620, -15238, 8762, -4856, 2524, -1200, 508, -184, 52, -10],
}
SECOND_COEFFICIENTS = [158460, -34496, 8200, -1092]


def first_passband():
    """Passband edge of the first interpolator, as a fraction of its output rate."""
    return PASSBAND / 2.0


def second_passband():
    return PASSBAND / 4.0


# ideal design

def equiripple(taps, passband):
    """Minimax half-band by the Remez exchange; returns the pair coefficients, innermost first."""
    if (taps - 3) % 4:
        raise ValueError("a half-band interpolator has 4k+3 taps")
    count = (taps + 1) // 4
    order = np.arange(1, count + 1) - 0.5
    grid = np.linspace(0.0, 4.0 * math.pi * passband, 8192)
    basis = np.cos(np.outer(grid, order))
    extremes = np.round(np.linspace(0, len(grid) - 1, count + 1)).astype(int)
    for _ in range(200):
        points = grid[extremes]
        system = np.hstack([np.cos(np.outer(points, order)),
                            ((-1.0) ** np.arange(count + 1))[:, None]])
        weights = np.linalg.solve(system, np.ones(count + 1))[:count]
        error = basis @ weights - 1.0
        chosen = alternation(error)
        while len(chosen) > count + 1:
            if abs(error[chosen[0]]) < abs(error[chosen[-1]]):
                chosen.pop(0)
            else:
                chosen.pop()
        if len(chosen) < count + 1 or chosen == list(extremes):
            break
        extremes = np.array(chosen)
    return weights / 2.0


def alternation(error):
    candidates = [0]
    for i in range(1, len(error) - 1):
        if (error[i] - error[i - 1]) * (error[i + 1] - error[i]) <= 0:
            candidates.append(i)
    candidates.append(len(error) - 1)
    chosen = []
    for i in candidates:
        if chosen and np.sign(error[i]) == np.sign(error[chosen[-1]]):
            if abs(error[i]) > abs(error[chosen[-1]]):
                chosen[-1] = i
        else:
            chosen.append(i)
    return chosen


# signed digits

def digits_of(value):
    """Canonical signed digits of an integer as (sign, power) pairs."""
    digits = []
    power = 0
    value = int(value)
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, power))
            value -= digit
        value >>= 1
        power += 1
    return digits


def digit_count(value):
    return len(digits_of(value))


def nearest_limited(value, limit):
    """Nearest integer to `value` with at most `limit` nonzero signed digits."""
    if limit == 0 or abs(value) < 0.5:
        return 0
    best = 0
    power = int(math.floor(math.log2(abs(value))))
    for candidate in (power, power + 1):
        if candidate < 0:
            continue
        step = int(math.copysign(1 << candidate, value))
        trial = step + nearest_limited(value - step, limit - 1)
        if abs(trial - value) < abs(best - value):
            best = trial
    return best


def limited_neighbours(value, limit, reach):
    found = [value]
    low = value
    high = value
    while len(found) < 2 * reach + 1 and high - value < 4096:
        low -= 1
        high += 1
        for candidate in (low, high):
            if digit_count(candidate) <= limit:
                found.append(candidate)
    return found


# responses

def interpolator_response(integers, bits, frequencies):
    """Gain at output-rate frequencies, normalised to 1 in the passband."""
    count = len(integers)
    omega = 2.0 * math.pi * np.asarray(frequencies, dtype=float)
    centre = 2 * count - 1
    response = np.exp(-1j * omega * centre)
    for k, value in enumerate(integers, start=1):
        coefficient = value / float(1 << bits)
        response = response + coefficient * (np.exp(-1j * omega * (centre - (2 * k - 1)))
                                             + np.exp(-1j * omega * (centre + (2 * k - 1))))
    return response / 2.0


def figures(integers, passband, bits=COEFFICIENT_BITS):
    """Passband ripple (dB, peak deviation) and stopband attenuation (dB)."""
    passing = np.linspace(0.0, passband, 4096)
    stopping = np.linspace(0.5 - passband, 0.5, 4096)
    pass_gain = np.abs(interpolator_response(integers, bits, passing))
    stop_gain = np.abs(interpolator_response(integers, bits, stopping))
    ripple = float(np.max(np.abs(20.0 * np.log10(pass_gain))))
    attenuation = float(-20.0 * np.log10(np.max(stop_gain)))
    return ripple, attenuation


def ideal_figures(taps, passband):
    scale = float(1 << 40)
    return figures([c * scale for c in equiripple(taps, passband)], passband, 40)


def target_attenuation(taps):
    if taps == SECOND_TAPS:
        return SECOND_TARGET_DB
    return min(ideal_figures(taps, first_passband())[1] - MARGIN_DB, CEILING_DB)


# quantization search

def minimax_rest(count, edge, fixed, free):
    """Lawson's iteration: best free pair weights once the fixed ones are set."""
    order = np.arange(1, count + 1) - 0.5
    grid = np.linspace(0.0, edge, 1500)
    target = np.ones_like(grid)
    for index, weight in fixed.items():
        target -= weight * np.cos(order[index] * grid)
    basis = np.cos(np.outer(grid, order[free]))
    emphasis = np.full(len(grid), 1.0 / len(grid))
    for _ in range(300):
        root = np.sqrt(emphasis)
        solution = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        emphasis = emphasis * np.abs(basis @ solution - target)
        emphasis /= emphasis.sum()
    return dict(zip(free, solution))


def quantize(taps, passband, limits):
    """Quantize pair by pair, innermost first, re-fitting the rest; then polish one value at a time."""
    count = (taps + 1) // 4
    scale = float(1 << COEFFICIENT_BITS)
    edge = 4.0 * math.pi * passband
    fixed = {}
    free = list(range(count))
    for index in range(count):
        weights = minimax_rest(count, edge, fixed, free)
        value = nearest_limited(weights[index] / 2.0 * scale, limits[index])
        fixed[index] = 2.0 * value / scale
        free.remove(index)
    integers = [int(round(fixed[i] / 2.0 * scale)) for i in range(count)]

    stopping = np.linspace(0.5 - passband, 0.5, 1024)

    def worst(values):
        return float(np.max(np.abs(interpolator_response(values, COEFFICIENT_BITS, stopping))))

    current = worst(integers)
    improved = True
    while improved:
        improved = False
        for index in range(count):
            for candidate in limited_neighbours(integers[index], limits[index], 4):
                trial = list(integers)
                trial[index] = candidate
                score = worst(trial)
                if score < current * (1.0 - 1e-9):
                    integers = trial
                    current = score
                    improved = True
    return integers


def design(taps, passband, target, log=None):
    """Fewest signed digits that keep the stopband attenuation at or above `target`."""
    count = (taps + 1) // 4
    integers = quantize(taps, passband, [START_DIGITS] * count)
    if figures(integers, passband)[1] < target:
        raise ValueError(f"{taps} taps miss {target:.1f} dB even at {START_DIGITS} digits")
    limits = [digit_count(v) for v in integers]
    while True:
        best = None
        for index in range(count):
            if limits[index] == 0:
                continue
            trial_limits = list(limits)
            trial_limits[index] -= 1
            trial = quantize(taps, passband, trial_limits)
            attenuation = figures(trial, passband)[1]
            if attenuation >= target and (best is None or attenuation > best[0]):
                best = (attenuation, trial)
        if best is None:
            return integers
        integers = best[1]
        limits = [digit_count(v) for v in integers]
        if log:
            log(f"  {taps} taps: {sum(limits)} digits, {best[0]:.1f} dB")


# bit-exact interpolator

class Interpolator:
    def __init__(self, taps, integers):
        if len(integers) != (taps + 1) // 4:
            raise ValueError("coefficient count does not match the tap count")
        self.taps = taps
        self.integers = list(integers)
        self.pairs = len(integers)
        self.centre_delay = self.pairs - 1

    def terms(self):
        """(pair, sign, shift) of every product term; the term is the pair sum times sign * 2**-shift."""
        found = []
        for pair, value in enumerate(self.integers):
            for sign, power in digits_of(value):
                found.append((pair, sign, COEFFICIENT_BITS - power))
        return found

    def offset(self):
        """Constant in units of 2**-GUARD_BITS that rounds to nearest and cancels the mean truncation loss."""
        loss = 0.0
        for _, sign, shift in self.terms():
            if shift > GUARD_BITS:
                loss += sign * (1.0 - 2.0 ** (GUARD_BITS - shift)) / 2.0
        return (1 << (GUARD_BITS - 1)) + int(round(loss))

    def sum_bits(self):
        """Width that holds the filtered phase's sum before rounding, in two's complement."""
        largest = 1 << SAMPLE_BITS
        bound = abs(self.offset())
        for _, _, shift in self.terms():
            if shift > GUARD_BITS:
                bound += -(-largest >> (shift - GUARD_BITS))
            else:
                bound += largest << (GUARD_BITS - shift)
        return bound.bit_length() + 1

    def interpolate(self, samples):
        """Two outputs per input from zero history: the filtered phase first, then the delayed sample."""
        samples = np.asarray(samples, dtype=np.int64)
        window = 2 * self.pairs
        padded = np.concatenate([np.zeros(window - 1, dtype=np.int64), samples])
        count = len(samples)

        def delayed(delay):
            return padded[window - 1 - delay:window - 1 - delay + count]

        total = np.full(count, self.offset(), dtype=np.int64)
        for pair, sign, shift in self.terms():
            added = delayed(self.pairs - 1 - pair) + delayed(self.pairs + pair)
            if shift > GUARD_BITS:
                total += sign * (added >> (shift - GUARD_BITS))
            else:
                total += sign * (added << (GUARD_BITS - shift))
        limit = 1 << (SAMPLE_BITS - 1)
        output = np.empty(2 * count, dtype=np.int64)
        output[0::2] = np.clip(total >> GUARD_BITS, -limit, limit - 1)
        output[1::2] = delayed(self.centre_delay)
        return output


def first(taps=FIRST_TAPS):
    return Interpolator(taps, FIRST_COEFFICIENTS[taps])


def second():
    return Interpolator(SECOND_TAPS, SECOND_COEFFICIENTS)


def first_interpolator(samples, taps=FIRST_TAPS):
    return first(taps).interpolate(samples)


def second_interpolator(samples):
    return second().interpolate(samples)


# hardware constants

def package_text():
    lines = ["// generated by model/halfband.py --package; do not edit",
             "package halfband_coefficients;",
             "",
             f"  localparam int CoefficientBits = {COEFFICIENT_BITS};",
             f"  localparam int GuardBits = {GUARD_BITS};",
             "",
             "  // a term is pair + 64 * (shift + 64 * (sign < 0)); shift counts below the binary point"]
    designs = [(f"first_{t}", first(t)) for t in FIRST_TAP_COUNTS] + [("second", second())]
    lines.append("")
    lines.append("  function automatic int term_count(int taps);")
    lines.append("    case (taps)")
    for name, unit in designs:
        lines.append(f"      {unit.taps}: return {len(unit.terms())};")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    for function, pick in (("sum_bits", lambda u: u.sum_bits()), ("offset", lambda u: u.offset())):
        lines.append("")
        lines.append(f"  function automatic int {function}(int taps);")
        lines.append("    case (taps)")
        for name, unit in designs:
            lines.append(f"      {unit.taps}: return {pick(unit)};")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int term(int taps, int index);")
    lines.append("    case (taps)")
    for name, unit in designs:
        codes = [pair + 64 * (shift + 64 * (sign < 0)) for pair, sign, shift in unit.terms()]
        lines.append(f"      {unit.taps}: begin")
        lines.append("        case (index)")
        for index, code in enumerate(codes):
            lines.append(f"          {index}: return {code};")
        lines.append("          default: return 0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def figure_table():
    rows = []
    for taps in FIRST_TAP_COUNTS + (SECOND_TAPS,):
        unit = second() if taps == SECOND_TAPS and taps not in FIRST_TAP_COUNTS else first(taps)
        passband = second_passband() if taps == SECOND_TAPS else first_passband()
        ideal = ideal_figures(taps, passband)
        ripple, attenuation = figures(unit.integers, passband)
        rows.append((("second " if taps == SECOND_TAPS else "first ") + str(taps), ideal[1],
                     attenuation, ripple, target_attenuation(taps), len(unit.terms()),
                     unit.sum_bits(), unit.offset()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="store_true", help="search the signed-digit coefficients again")
    parser.add_argument("--package", metavar="PATH", help="write the SystemVerilog coefficient package")
    options = parser.parse_args()
    if options.design:
        for taps in FIRST_TAP_COUNTS:
            found = design(taps, first_passband(), target_attenuation(taps),
                           lambda text: print(text, file=sys.stderr))
            print(f"    {taps}: {found},")
        found = design(SECOND_TAPS, second_passband(), SECOND_TARGET_DB,
                       lambda text: print(text, file=sys.stderr))
        print(f"SECOND_COEFFICIENTS = {found}")
        return
    if options.package:
        with open(options.package, "w") as handle:
            handle.write(package_text())
        return
    print("unit       ideal_dB  quantized_dB  ripple_dB  target_dB  terms  sum_bits  offset")
    for name, ideal, attenuation, ripple, target, terms, width, offset in figure_table():
        print(f"{name:10s} {ideal:8.1f}  {attenuation:12.1f}  {ripple:9.5f}  {target:9.1f}  "
              f"{terms:5d}  {width:8d}  {offset:6d}")


if __name__ == "__main__":
    main()
