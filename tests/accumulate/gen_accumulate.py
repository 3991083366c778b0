import argparse
import random
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

TILES = 8
PSUM_WIDTH = 40
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_ZERO = 0x80000000

# Every case the arithmetic distinguishes must occur at least once in a run.
REQUIRED_EVENTS = (
    "tile_nan",
    "shift_beyond_31",
    "shift_beyond_31_negative",
    "tile_sum_zero",
    "tile_flush_positive",
    "tile_flush_negative",
    "tile_overflow",
    "tile_tie_down",
    "tile_tie_up",
    "tile_round_carry",
    "tile_boundary_kept",
    "add_nan_operand",
    "add_infinity_difference",
    "add_infinity_kept",
    "add_overflow",
    "add_cancellation",
    "add_negative_zeros",
    "add_mixed_zeros",
    "add_flush_positive",
    "add_flush_negative",
    "add_tie_down",
    "add_tie_up",
    "first_pass_negative_zero",
)


def power(exponent):
    return Fraction(2) ** exponent


# Expected values are exact fractions rounded once, as the arithmetic is specified, with no model of the pipeline.
class Reference:
    def __init__(self):
        self.events = Counter()

    # ROUNDING
    def round_fp32(self, value, context):
        """RNE to 24 bits with unbounded exponent, then flush below exponent 1 and overflow above 254."""
        sign = 1 if value < 0 else 0
        magnitude = -value if sign else value
        exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
        if power(exponent) > magnitude:
            exponent -= 1
        scaled = magnitude / power(exponent - 23)
        significand = scaled.numerator // scaled.denominator
        remainder = scaled - significand
        if remainder == Fraction(1, 2):
            self.events[f"{context}_tie_{'up' if significand & 1 else 'down'}"] += 1
        if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            exponent += 1
            self.events[f"{context}_round_carry"] += 1
        biased = exponent + 127
        if biased < 1:
            self.events[f"{context}_flush_{'negative' if sign else 'positive'}"] += 1
            return sign << 31
        if biased > 254:
            self.events[f"{context}_overflow"] += 1
            return (sign << 31) | POSITIVE_INFINITY
        if biased == 1 and magnitude < power(-126):
            self.events[f"{context}_boundary_kept"] += 1
        return (sign << 31) | (biased << 23) | (significand - (1 << 23))

    # TILE SUM
    def tile_sum(self, words):
        if any(exponent == 511 for exponent, _ in words):
            self.events["tile_nan"] += 1
            return QUIET_NAN
        top = max(exponent for exponent, _ in words)
        total = 0
        for exponent, partial in words:
            if top - exponent >= 31 and partial != 0:
                self.events["shift_beyond_31_negative" if partial < 0 else "shift_beyond_31"] += 1
            total += partial >> (top - exponent)
        if total == 0:
            self.events["tile_sum_zero"] += 1
            return 0
        return self.round_fp32(Fraction(total) * power(top - 280), "tile")

    # FP32 ADD
    def add(self, stored, rounded):
        operands = [decode(stored), decode(rounded)]
        if any(kind == "nan" for kind, _, _ in operands):
            self.events["add_nan_operand"] += 1
            return QUIET_NAN
        infinities = [sign for kind, sign, _ in operands if kind == "inf"]
        if len(infinities) == 2 and infinities[0] != infinities[1]:
            self.events["add_infinity_difference"] += 1
            return QUIET_NAN
        if infinities:
            self.events["add_infinity_kept"] += 1
            return (infinities[0] << 31) | POSITIVE_INFINITY
        exact = operands[0][2] + operands[1][2]
        if exact == 0:
            signs = (operands[0][1], operands[1][1])
            if operands[0][2] != 0:
                self.events["add_cancellation"] += 1
            elif signs == (1, 1):
                self.events["add_negative_zeros"] += 1
            elif signs[0] != signs[1]:
                self.events["add_mixed_zeros"] += 1
            return NEGATIVE_ZERO if signs == (1, 1) else 0
        return self.round_fp32(exact, "add")


def decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ("nan" if fraction else "inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    magnitude = Fraction((1 << 23) | fraction) * power(exponent - 150)
    return ("finite", sign, -magnitude if sign else magnitude)


def fp32_value(bits):
    return decode(bits)[2]


# REFERENCE CHECK
def check_reference(rng, count):
    """The add and its rounding against the machine's binary32 arithmetic, where both are defined alike."""
    import numpy

    reference = Reference()
    mismatches = 0
    for _ in range(count):
        operands = [random_normal(rng, 1, 254) for _ in range(2)]
        if rng.random() < 0.3:
            operands[1] = (operands[0] ^ (1 << 31)) + rng.randint(-3, 3)
        values = numpy.array(operands, dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(over="ignore"):
            machine = int(numpy.array([values[0] + values[1]], dtype=numpy.float32).view(numpy.uint32)[0])
        if (machine >> 23) & 0xFF == 0:
            machine &= 1 << 31
        if decode(machine)[0] == "nan":
            machine = QUIET_NAN
        if reference.add(*operands) != machine:
            mismatches += 1
    for _ in range(count):
        total = rng.randint(-(1 << 33) + 1, (1 << 33) - 1) >> rng.randint(0, 33)
        if total == 0:
            continue
        exponent = rng.randint(-100, 100)
        value = Fraction(total) * power(exponent)
        # The product is exact in binary64, so the conversion rounds once.
        with numpy.errstate(over="ignore"):
            machine = numpy.float32(numpy.float64(total) * numpy.float64(2.0) ** exponent)
        if not 2.0 ** -126 <= abs(float(machine)) < 2.0 ** 128:
            continue
        if reference.round_fp32(value, "check") != int(numpy.array([machine]).view(numpy.uint32)[0]):
            mismatches += 1
    return mismatches


# TILE WORDS
def zero_tile():
    return (0, 0)


def random_words(rng):
    if rng.random() < 0.75:
        base = rng.randint(140, 380)
    else:
        base = rng.randint(2, 509)
    spread = rng.choice((0, 0, 2, 6, 12, 29, 30, 31, 33, 60, 300))
    words = []
    for _ in range(TILES):
        if rng.random() < 0.15:
            words.append(zero_tile())
            continue
        exponent = max(2, base - rng.randint(0, spread))
        bits = rng.randint(0, 29)
        partial = rng.getrandbits(bits + 1) & ((1 << 30) - 1)
        words.append((exponent, -partial if rng.random() < 0.5 else partial))
    return words


def split_total(rng, exponent, total):
    """Tile words at one exponent whose partial sums add up to total, |total| < 2^29."""
    parts = []
    for _ in range(rng.randint(0, TILES - 1)):
        parts.append(rng.randint(-(1 << 27), 1 << 27))
    parts.append(total - sum(parts))
    words = [(exponent, part) for part in parts]
    words += [zero_tile() for _ in range(TILES - len(words))]
    rng.shuffle(words)
    return words


def exact_words(rng, value):
    """Tile words whose exact sum is value, or None when no tile exponent reaches it."""
    if value == 0:
        return None
    numerator, denominator = value.numerator, value.denominator
    shift = denominator.bit_length() - 1
    while numerator % 2 == 0:
        numerator //= 2
        shift -= 1
    width = abs(numerator).bit_length()
    choices = [s for s in range(0, 29 - width) if 2 <= -shift + 280 - s <= 509]
    if not choices:
        return None
    s = rng.choice(choices)
    return split_total(rng, -shift + 280 - s, numerator << s)


def words_for_total(rng, total, exponent):
    return split_total(rng, exponent, total)


def nan_words(rng):
    words = random_words(rng)
    words[rng.randrange(TILES)] = (511, 0)
    return words


def tiny_words(rng, negative):
    total = rng.randint(1, (1 << 28) - 1)
    return words_for_total(rng, -total if negative else total, rng.randint(2, 40))


def huge_words(rng, negative):
    total = rng.randint(1 << 26, (1 << 28) - 1)
    return words_for_total(rng, -total if negative else total, rng.randint(420, 509))


def zero_sum_words(rng):
    exponent = rng.randint(2, 509)
    return words_for_total(rng, 0, exponent)


def tie_words(rng):
    # A significand of 24 bits followed by a one and k - 1 zeros.
    k = rng.randint(1, 4)
    significand = rng.randint(1 << 23, (1 << 24) - 1)
    total = (significand << k) | (1 << (k - 1))
    if rng.random() < 0.5:
        total = -total
    return words_for_total(rng, total, rng.randint(150, 370))


def carry_words(rng):
    # 25 ones round up into the next power of two.
    total = (1 << 25) - 1
    return words_for_total(rng, total if rng.random() < 0.5 else -total, rng.randint(150, 370))


def boundary_words(rng):
    # (2^25 - 1) * 2^(E - 280): E = 129 rounds up to 2^-126 and is kept, 128 rounds to 2^-127 and is flushed,
    # 383 rounds up to 2^128 and overflows, 382 rounds to 2^127.
    total = (1 << 25) - 1
    return words_for_total(rng, total if rng.random() < 0.5 else -total, rng.choice((128, 129, 382, 383)))


def spread_words(rng):
    top = rng.randint(60, 509)
    words = [(top, rng.randint(1 << 20, 1 << 29))]
    for _ in range(TILES - 1):
        distance = rng.choice((29, 30, 31, 32, 40, 58))
        words.append((top - distance, -rng.randint(1, 1 << 29)))
    rng.shuffle(words)
    return words


def random_normal(rng, low=40, high=215):
    exponent = rng.randint(low, high)
    bits = (exponent << 23) | rng.getrandbits(23)
    if rng.random() < 0.5:
        bits |= 1 << 31
    return bits


# ENTRY STORIES
# A story gives the tile words of an entry in pass a from the entry's stored value, so that the special cases of
# the FP32 add are reached in the few passes of a job.
STORIES = (
    ("random", 10),
    ("cancel", 3),
    ("add_tie", 3),
    ("overflow", 2),
    ("infinity_difference", 2),
    ("nan", 1),
    ("negative_zero", 2),
    ("zero_mix", 2),
    ("subnormal", 2),
    ("tile_tie", 2),
    ("carry", 1),
    ("boundary", 2),
    ("spread", 2),
)


def story_words(rng, story, step, stored):
    finite_stored = stored is not None and decode(stored)[0] == "finite"
    words = None
    if story == "cancel" and step > 0 and finite_stored:
        words = exact_words(rng, -fp32_value(stored))
    elif story in ("cancel", "add_tie") and step == 0:
        words = exact_words(rng, fp32_value(random_normal(rng)))
    elif story == "add_tie" and finite_stored:
        exponent = (stored >> 23) & 0xFF
        half = power(exponent - 151) * rng.choice((1, 3))
        words = exact_words(rng, -half if rng.random() < 0.5 else half)
    elif story == "overflow":
        large = Fraction(7, 4) * power(127)
        if step < 2:
            words = exact_words(rng, large)
        elif step == 3:
            words = huge_words(rng, True)
    elif story == "infinity_difference" and step < 2:
        words = huge_words(rng, step == 1)
    elif story == "nan" and step == 1:
        words = nan_words(rng)
    elif story == "negative_zero":
        words = tiny_words(rng, True)
    elif story == "zero_mix":
        words = (tiny_words(rng, False), tiny_words(rng, True), zero_sum_words(rng))[step % 3]
    elif story == "subnormal" and step < 2:
        sign = -1 if rng.random() < 0.5 else 1
        if step == 0:
            words = exact_words(rng, sign * Fraction(3, 2) * power(-126))
        elif finite_stored:
            words = exact_words(rng, -sign * power(-126))
    elif story == "tile_tie":
        words = tie_words(rng)
    elif story == "carry":
        words = carry_words(rng)
    elif story == "boundary":
        words = boundary_words(rng)
    elif story == "spread":
        words = spread_words(rng)
    return words if words is not None else random_words(rng)


# JOBS
def pack_tap(words_by_channel, channels):
    data = 0
    for c in range(channels):
        for j, (exponent, partial) in enumerate(words_by_channel[c]):
            word = (exponent << 31) | (partial & ((1 << 31) - 1))
            data |= word << (j * PSUM_WIDTH * channels + c * PSUM_WIDTH)
    return data


def write_job(out, rng, reference, channels, k, passes, ready, idle, drain_reset=-1, abort_at=-1):
    entries = 9 * k
    hex_digits = (TILES * PSUM_WIDTH * channels + 3) // 4
    stories = [[rng.choices([s for s, _ in STORIES], [w for _, w in STORIES])[0] for _ in range(entries)]
               for _ in range(channels)]
    stored = [[None] * entries for _ in range(channels)]
    out.write(f"job {k} {passes} {ready} {drain_reset}\n")
    if idle != "none":
        out.write(f"idle {rng.randint(0, 3)}\n")
    taps = 0
    for a in range(passes):
        if idle in ("between", "both") and a > 0:
            out.write(f"idle {rng.choice((1, 1, 2, 5, 17))}\n")
        for i in range(entries):
            if taps == abort_at:
                out.write("abort\nend\n")
                return
            if idle in ("within", "both") and rng.random() < 0.08:
                out.write(f"idle {rng.randint(1, 4)}\n")
            words = []
            for c in range(channels):
                words.append(story_words(rng, stories[c][i], a, stored[c][i]))
                rounded = reference.tile_sum(words[c])
                if a == 0:
                    if rounded == NEGATIVE_ZERO:
                        reference.events["first_pass_negative_zero"] += 1
                    stored[c][i] = rounded
                else:
                    stored[c][i] = reference.add(stored[c][i], rounded)
            out.write(f"tap {pack_tap(words, channels):0{hex_digits}x}\n")
            taps += 1
    beats = (entries + 3) // 4
    for c in range(channels):
        for j in range(beats):
            data = 0
            for m in range(4):
                i = 4 * j + m
                if i < entries:
                    data |= stored[c][i] << (32 * m)
            last = int(c == channels - 1 and j == beats - 1)
            out.write(f"beat {data:032x} {last}\n")
    out.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Jobs and expected gradient beats for the accumulation testbench.")
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 100 + args.channels)
    reference = Reference()
    # Cases of a job that is reset before all its beats are checked do not count as reached.
    unchecked = Reference()
    mismatches = check_reference(random.Random(args.seed), 20000)
    if mismatches:
        print(f"reference differs from binary32 arithmetic in {mismatches} cases", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as out:
        write_job(out, rng, reference, args.channels, 8, 3, 100, "both")
        write_job(out, rng, reference, args.channels, 9, 4, 40, "between")
        write_job(out, rng, unchecked, args.channels, 22, 3, 70, "within", drain_reset=7)
        write_job(out, rng, reference, args.channels, 21, 5, 25, "within")
        write_job(out, rng, unchecked, args.channels, 12, 3, 100, "both", abort_at=170)
        write_job(out, rng, reference, args.channels, 22, 2, 90, "none")
        write_job(out, rng, reference, args.channels, 11, 1, 60, "within")
        write_job(out, rng, reference, args.channels, 10, 6, 50, "both")
        write_job(out, rng, reference, args.channels, 15, 4, 100, "none")
        write_job(out, rng, reference, args.channels, 8, 2, 100, "none")
        out.write("finish\n")

    missing = [event for event in REQUIRED_EVENTS if reference.events[event] == 0]
    for event in REQUIRED_EVENTS:
        print(f"{event:28s} {reference.events[event]}")
    if missing:
        print(f"cases not reached: {' '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
