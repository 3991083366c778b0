import argparse
import math
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import wgrad_model as model  # noqa: E402

CHANNEL_COUNTS = (2, 3, 4, 5)
NEGATIVE_ZERO = 0x8000
POSITIVE_INFINITY = 0x7F80
SIGNALING_NAN = 0x7F81


def value(number):
    return model.float_to_bf16(float(number))


def power(exponent, scale=1.0):
    return value(math.ldexp(scale, exponent))


def images(count, rows, strips):
    return [[[0] * (model.LANES * strips) for _ in range(rows)] for _ in range(count)]


def uniform(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


def random_value(rng, low, high, zero_chance=0.0):
    if rng.random() < zero_chance:
        return 0
    return model.bf16(rng.random() < 0.5, uniform(rng, low, high), uniform(rng, 0, 127))


def random_case(seed, channels, outputs, rows, strips, exponents=(121, 133)):
    rng = random.Random(seed)
    activations = images(channels, rows, strips)
    gradients = images(outputs, rows, strips)
    for image in activations + gradients:
        for line in image:
            for x in range(len(line)):
                line[x] = random_value(rng, *exponents, 0.02)
    return outputs, rows, strips, activations, gradients


# SPECIAL VALUES AND ROUNDING RULES

# Activations are nonzero only in lanes 1 and 5 of each tile, so that in tap t tile j multiplies gradient columns
# 8j + t and 8j + 4 + t and nothing else. Each tile has its own power-of-two scale, and channel c adds the factor
# (-1)^c / 2^(c // 2).
SCALE_EXPONENTS = ((0, 0), (0, 0), (-24, -24), (60, 60), (-60, -60), (0, -30), (0, 0), (0, 0))
SUBNORMAL_ACTIVATION = 0x8050


def structured_activations(channels):
    activations = images(channels, 2, 1)
    for c in range(channels):
        factor = (-1) ** c * 2.0 ** -(c // 2)
        for y in range(2):
            for j, exponents in enumerate(SCALE_EXPONENTS):
                for lane, exponent in zip((1, 5), exponents):
                    activations[c][y][8 * j + lane] = power(exponent, factor)
            if c % 2:
                activations[c][y][8 * 6 + 5] = SUBNORMAL_ACTIVATION
    return activations


def place(gradients, k, row, tile, lane, tap, bits):
    gradients[k][row][8 * tile + (0 if lane == 1 else 4) + tap] = bits


def special_case(channels):
    gradients = images(8, 2, 1)

    # Non-finite operands, Inf and a signaling pattern read as NaN
    gradients[0][0][10] = SIGNALING_NAN
    gradients[0][1][63] = POSITIVE_INFINITY
    place(gradients, 0, 1, 0, 1, 0, value(1))

    # Overflowing products, infinities in the add
    for t in range(3):
        place(gradients, 1, 0, 3, 1, t, power(70))
    place(gradients, 1, 1, 3, 1, 0, power(70, -1.0))
    place(gradients, 1, 1, 3, 1, 1, value(1))
    place(gradients, 1, 1, 3, 1, 2, power(70))

    # Products that flush, signed zeros, subnormal sum in the add
    place(gradients, 2, 0, 4, 1, 0, power(-70, -1.0))
    place(gradients, 2, 1, 4, 1, 0, power(-70, -1.0))
    place(gradients, 2, 0, 4, 1, 1, power(-70, -1.0))
    place(gradients, 2, 1, 4, 1, 1, power(-70))
    place(gradients, 2, 0, 4, 1, 2, power(-66, 1.5))
    place(gradients, 2, 1, 4, 1, 2, power(-66, -1.25))

    # Rounding ties of the tile sum and of the add, exact cancellation in the add
    place(gradients, 3, 0, 0, 1, 0, value(1))
    place(gradients, 3, 0, 2, 1, 0, value(1))
    place(gradients, 3, 1, 2, 1, 0, value(1))
    place(gradients, 3, 0, 0, 1, 1, value(1))
    place(gradients, 3, 0, 2, 1, 1, value(2))
    place(gradients, 3, 0, 2, 5, 1, value(1))
    place(gradients, 3, 1, 2, 1, 1, value(3))
    for row, sign in ((0, 1), (1, -1)):
        place(gradients, 3, row, 0, 1, 2, value(sign))
        place(gradients, 3, row, 2, 1, 2, value(sign))
        place(gradients, 3, row, 2, 5, 2, value(sign * 0.5))

    # Finite overflow in the add, zero tile sums, a cancelled tile that still sets the top exponent
    place(gradients, 4, 0, 3, 1, 0, power(67, 1.5))
    place(gradients, 4, 1, 3, 1, 0, power(67, 1.5))
    for row in range(2):
        place(gradients, 4, row, 0, 1, 1, value(1))
        place(gradients, 4, row, 1, 1, 1, value(-1))
    place(gradients, 4, 0, 0, 1, 2, value(2))
    place(gradients, 4, 0, 0, 5, 2, value(-2))
    place(gradients, 4, 0, 1, 1, 2, power(-30))

    # Subnormal and negative zero operands
    place(gradients, 5, 0, 3, 1, 0, 0x0040)
    place(gradients, 5, 1, 3, 1, 0, 0x8040)
    place(gradients, 5, 0, 6, 5, 1, power(100))
    place(gradients, 5, 1, 6, 5, 1, power(100, -1.0))
    place(gradients, 5, 0, 0, 1, 2, NEGATIVE_ZERO)

    # A sum just below the smallest normal that rounds up to it
    place(gradients, 6, 0, 4, 1, 0, power(-66))
    place(gradients, 6, 0, 4, 5, 0, power(-91, -1.0))

    # A far negative tile, truncated to -1, breaks a tie
    place(gradients, 6, 0, 0, 1, 1, value(1))
    place(gradients, 6, 0, 1, 5, 1, power(-24, 3.0))
    place(gradients, 6, 0, 5, 1, 1, power(-40, -1.0))

    # Products aligned by exactly 26 and 27 bits in a tile
    for row, exponent in ((0, -26), (1, -27)):
        place(gradients, 6, row, 0, 1, 2, value(1))
        place(gradients, 6, row, 0, 5, 2, power(exponent))
        place(gradients, 6, row, 2, 1, 2, value(1))

    # Alignment truncation in the tile decides a tie
    place(gradients, 7, 0, 0, 1, 0, value(1))
    place(gradients, 7, 0, 0, 5, 0, power(-24, 1.125))

    # A negative tile truncated toward minus infinity at the top
    place(gradients, 7, 0, 0, 1, 1, value(1))
    place(gradients, 7, 0, 0, 5, 1, power(-22))
    place(gradients, 7, 0, 1, 1, 1, power(-24, -1.125))

    # An alignment of 33 bits in the tile
    place(gradients, 7, 0, 0, 1, 2, value(1))
    place(gradients, 7, 0, 0, 5, 2, power(-33))
    place(gradients, 7, 1, 0, 1, 2, value(-1))
    place(gradients, 7, 1, 0, 5, 2, power(-33, -1.0))

    return 8, 2, 1, structured_activations(channels), gradients


# SINGLE TAPS AT THE EDGES

GRADIENT_POSITIONS = ((0, 0), (0, 63), (2, 64), (1, 127), (2, 1), (1, 65), (0, 126), (2, 62))


def taps_case(channels):
    rows, strips = 3, 2
    width = model.LANES * strips
    gradients = images(8, rows, strips)
    activations = images(channels, rows, strips)
    for k, (row, column) in enumerate(GRADIENT_POSITIONS):
        gradients[k][row][column] = value((-1) ** k * (k + 1))
    for c in range(channels):
        for k, (row, column) in enumerate(GRADIENT_POSITIONS):
            for step in range(9):
                tap = (k + 3 * c + step) % 9
                y = row + tap // 3 - 1
                x = column + tap % 3 - 1
                if 0 <= y < rows and 0 <= x < width and activations[c][y][x] == 0:
                    activations[c][y][x] = value(c + 2)
                    break
    return 8, rows, strips, activations, gradients


# WIDE EXPONENT SPREAD

LANE_STEPS = (0, -1, -13, -25, -26, -27, -28, -40)
TILE_STEPS = (0, -2, -29, -30, -31, -32, -45, 3)


def spread_case(channels):
    rng = random.Random(f"spread-{channels}")
    activations = images(channels, 2, 1)
    gradients = images(len(SECOND_ROW_PATTERNS), 2, 1)
    for image in activations:
        for line in image:
            for j in range(model.TILES):
                tile_exponent = 127 + TILE_STEPS[uniform(rng, 0, 7)]
                for l in range(model.TILE_LANES):
                    exponent = tile_exponent + LANE_STEPS[uniform(rng, 0, 7)]
                    line[8 * j + l] = model.bf16(rng.random() < 0.5, exponent, uniform(rng, 0, 127))
    for image in gradients:
        for line in image:
            for x in range(model.LANES):
                line[x] = random_value(rng, 125, 129, 0.1)
    return 8, 2, 1, activations, gradients


# ROUNDING CARRY AND LONG SHIFTS BETWEEN TILES

# Every activation is 1.0 (channel c negated when c is odd), so in each tap tile j sums the gradient columns of its
# window. Channel k sets one pattern: tile 0 holds 1.0 - 2^-26, which fills all 26 fraction bits and carries into the
# exponent when it is rounded, and tile 1 holds +-2^-40, which is 40 exponents below and aligns to 0 or -1.
CARRY_PATTERNS = (
    ((2, 1.0), (3, -2.0 ** -26)),
    ((2, 1.0), (3, -2.0 ** -26), (12, -2.0 ** -40)),
    ((2, 1.0), (12, -2.0 ** -40)),
    ((2, 1.0), (12, 2.0 ** -40)),
    ((2, -1.0), (3, 2.0 ** -26), (12, 2.0 ** -40)),
    ((2, 1.5), (3, 2.0 ** -24), (12, -2.0 ** -45)),
    ((2, 2.0 ** 100), (3, -2.0 ** 74)),
    ((2, 2.0 ** -100), (3, -2.0 ** -126), (20, -2.0 ** -131)),
)


# Row 1 meets the sums of row 0 in the second pass. In channel 0, 1.0 + (1 - 2^-24) carries into the exponent of the
# FP32 add. In channel 1, tile 1 sums eight values 27 exponents below tile 0's 4.0, close to 2^30, which aligns to 7.
# Channels 2 to 8 repeat the second pattern with each other tile below and the 4.0 four tiles away, because the
# reduction aligns each tile with its own subtractor.
def low_tile_pattern(tile):
    far = 8 * ((tile + 4) % model.TILES) + 3
    low = tuple((column, 1.984375 * 2.0 ** -25) for column in range(max(8 * tile - 1, 0), min(8 * tile + 9, model.LANES)))
    return ((far, 4.0),) + low


SECOND_ROW_PATTERNS = (
    ((2, 1.0), (3, -2.0 ** -24)),
    ((2, 4.0),) + tuple((column, 1.984375 * 2.0 ** -25) for column in range(7, 17)),
) + tuple(low_tile_pattern(tile) for tile in (0, 2, 3, 4, 5, 6, 7))


def carry_case(channels):
    activations = images(channels, 2, 1)
    gradients = images(len(SECOND_ROW_PATTERNS), 2, 1)
    for c, image in enumerate(activations):
        for line in image:
            line[:] = [value(-1.0 if c % 2 else 1.0)] * model.LANES
    for row, patterns in enumerate((CARRY_PATTERNS, SECOND_ROW_PATTERNS)):
        for k, pattern in enumerate(patterns):
            for column, number in pattern:
                gradients[k][row][column] = value(number)
    return len(SECOND_ROW_PATTERNS), 2, 1, activations, gradients


# CASE FILES

CASES = {
    "workload": lambda c: random_case(f"workload-{c}", c, 8, 9, 2),
    # Forty passes at the smallest K, so that a small shortfall of the input stream in each pass outgrows its lead of
    # about two passes.
    "rate": lambda c: random_case(f"rate-{c}", c, 8, 20, 2),
    "k22": lambda c: random_case(f"k22-{c}", c, 22, 2, 1),
    "k9": lambda c: random_case(f"k9-{c}", c, 9, 3, 1),
    "k21": lambda c: random_case(f"k21-{c}", c, 21, 2, 1),
    # A wider exponent range, so that exponent sums carry between every group of bits.
    "k11": lambda c: random_case(f"k11-{c}", c, 11, 2, 1, (100, 160)),
    "special": special_case,
    "taps": taps_case,
    "spread": spread_case,
    "carry": carry_case,
    "small": lambda c: random_case(f"small-{c}", c, 8, 1, 1),
}


def case_files(name, channels):
    outputs, rows, strips, activation_image, gradient_image = CASES[name](channels)
    activations = model.activation_strips(activation_image, strips)
    gradient_rows = model.gradient_rows_from_image(gradient_image, strips)
    stream = model.input_beats(channels, outputs, rows, strips, activations, gradient_rows)
    stored = model.run_engine(channels, outputs, rows, strips, activations, gradient_rows)
    drain = model.output_beats(channels, outputs, stored)
    params = [channels, outputs, rows, strips, len(stream), len(drain), model.tap_count(outputs, rows, strips)]
    return {
        "params.hex": "".join(f"{v:08x}\n" for v in params),
        "in.hex": "".join(f"{beat:064x}\n" for beat in stream),
        "out.hex": "".join(f"{beat:032x}\n" for beat in drain),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the engine's stream vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    for channels in CHANNEL_COUNTS:
        for name in CASES:
            folder = arguments.out / f"c{channels}" / name
            folder.mkdir(parents=True, exist_ok=True)
            for file_name, text in case_files(name, channels).items():
                (folder / file_name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
