import math
import struct

LANES = 64
TILES = 8
TILE_LANES = 8
ROW_VALUES = LANES + 2

QNAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000
NAN_WORD = 0x1FF << 31
SUM_MASK = (1 << 31) - 1

# BF16 AND FP32 HELPERS


def bf16(negative, exponent, fraction):
    return (0x8000 if negative else 0) | (exponent << 7) | fraction


def bf16_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits << 16))[0]


def float_to_bf16(value):
    # Only for values that BF16 holds exactly.
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if bits & 0xFFFF or fp32_to_float(bits) != value:
        raise ValueError(f"{value!r} is not a BF16 value")
    return bits >> 16


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def fp32_decode(bits):
    negative = bool(bits >> 31)
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return ("nan", negative, 0, 0) if fraction else ("infinity", negative, 0, 0)
    if exponent == 0:
        return ("finite", negative, 0, 0)
    return ("finite", negative, (1 << 23) | fraction, exponent - 150)


# PRODUCTS IN THE TILE


def product(gradient, activation):
    exponent_a = (gradient >> 7) & 0xFF
    exponent_b = (activation >> 7) & 0xFF
    if exponent_a == 255 or exponent_b == 255:
        return None
    if exponent_a == 0 or exponent_b == 0:
        return (0, 0, 0)
    negative = (gradient ^ activation) >> 15
    p = (128 + (gradient & 0x7F)) * (128 + (activation & 0x7F))
    if p >= 1 << 15:
        return (negative, exponent_a + exponent_b + 1, p)
    return (negative, exponent_a + exponent_b, 2 * p)


# CHANNEL SUM IN THE TILE


def align(magnitude, shift):
    if shift >= 27:
        return 0
    return (magnitude << 11) >> shift


def tile_word(exponent, total):
    return (exponent << 31) | (total & SUM_MASK)


def tile_channel_sum(gradients, activations):
    products = [product(a, b) for a, b in zip(gradients, activations)]
    if None in products:
        return NAN_WORD
    exponent_max = max(p[1] for p in products)
    total = 0
    for negative, exponent, magnitude in products:
        aligned = align(magnitude, exponent_max - exponent)
        total += -aligned if negative else aligned
    assert -(1 << 30) < total < 1 << 30
    return tile_word(exponent_max, total)


# REDUCTION, ROUNDING AND ACCUMULATION IN THE TOP


def top_shift(total, shift):
    return total >> min(shift, 31)


def reduce_tiles(words):
    fields = [(word >> 31, signed(word & SUM_MASK, 31)) for word in words]
    if any(exponent == 511 for exponent, _ in fields):
        return None
    exponent_top = max(exponent for exponent, _ in fields)
    z = sum(top_shift(total, exponent_top - exponent) for exponent, total in fields)
    assert -(1 << 33) <= z < 1 << 33
    return exponent_top, z


def round_fp32(negative, magnitude, exponent):
    # Rounds (-1)^negative * magnitude * 2^exponent, magnitude > 0, with an unbounded exponent range.
    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += drop
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (24 - length)
        exponent -= 24 - length
    biased = exponent + 150
    sign = SIGN_BIT if negative else 0
    if biased < 1:
        return sign
    if biased > 254:
        return sign | POSITIVE_INFINITY
    return sign | (biased << 23) | (kept & 0x7FFFFF)


def round_tile_sums(words):
    reduced = reduce_tiles(words)
    if reduced is None:
        return QNAN
    exponent_top, z = reduced
    if z == 0:
        return 0
    return round_fp32(z < 0, abs(z), exponent_top - 280)


def fp32_add(left, right):
    kind_a, negative_a, magnitude_a, exponent_a = fp32_decode(left)
    kind_b, negative_b, magnitude_b, exponent_b = fp32_decode(right)
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "infinity" and kind_b == "infinity" and negative_a != negative_b:
        return QNAN
    if kind_a == "infinity":
        return (SIGN_BIT if negative_a else 0) | POSITIVE_INFINITY
    if kind_b == "infinity":
        return (SIGN_BIT if negative_b else 0) | POSITIVE_INFINITY
    if magnitude_a == 0 and magnitude_b == 0:
        return SIGN_BIT if negative_a and negative_b else 0
    exponent = min(exponent_a, exponent_b)
    total = (-magnitude_a if negative_a else magnitude_a) << (exponent_a - exponent)
    total += (-magnitude_b if negative_b else magnitude_b) << (exponent_b - exponent)
    if total == 0:
        return 0
    return round_fp32(total < 0, abs(total), exponent)


def accumulate(stored, rounded, first_pass):
    if first_pass:
        return rounded
    return fp32_add(stored, rounded)


# ENGINE


def input_beat_count(channels, outputs, rows, strips):
    return strips * rows * (4 * channels + 5 * outputs)


def output_beat_count(channels, outputs):
    return channels * math.ceil(9 * outputs / 4)


def tap_count(outputs, rows, strips):
    return 9 * outputs * strips * rows


def pack(values, width):
    beat = 0
    for m, value in enumerate(values):
        beat |= value << (width * m)
    return beat


def gradient_rows_from_image(gradients, strips, offset=1):
    # gradients[k][row][x] over a width of 64 * strips; v[i] = dY[k][row][64n + i - offset], zero outside.
    outputs = len(gradients)
    rows = len(gradients[0])
    width = LANES * strips
    result = []
    for n in range(strips):
        strip = []
        for row in range(rows):
            channels = []
            for k in range(outputs):
                values = []
                for i in range(ROW_VALUES):
                    x = LANES * n + i - offset
                    values.append(gradients[k][row][x] if 0 <= x < width else 0)
                channels.append(values)
            strip.append(channels)
        result.append(strip)
    return result


def activation_strips(activations, strips):
    # activations[c][y][x] over a width of 64 * strips, returned as [n][y][c][p].
    channels = len(activations)
    rows = len(activations[0])
    return [[[activations[c][y][LANES * n:LANES * (n + 1)] for c in range(channels)] for y in range(rows)]
            for n in range(strips)]


def input_beats(channels, outputs, rows, strips, activations, gradient_rows):
    beats = []
    for n in range(strips):
        for y in range(rows):
            for c in range(channels):
                values = activations[n][y][c]
                for b in range(4):
                    beats.append(pack(values[16 * b:16 * b + 16], 16))
            sent = [0, 1] if y == 0 else [y + 1]
            for row in sent:
                if row >= rows:
                    continue
                for k in range(outputs):
                    values = gradient_rows[n][row][k]
                    for b in range(4):
                        beats.append(pack(values[16 * b:16 * b + 16], 16))
                    beats.append(pack(values[64:66], 16))
    assert len(beats) == input_beat_count(channels, outputs, rows, strips)
    return beats


def run_engine(channels, outputs, rows, strips, activations, gradient_rows):
    entries = 9 * outputs
    stored = [[0] * entries for _ in range(channels)]
    zero_row = [0] * ROW_VALUES
    for n in range(strips):
        for y in range(rows):
            first_pass = n == 0 and y == 0
            for k in range(outputs):
                for r in range(3):
                    row = y + r - 1
                    values = gradient_rows[n][row][k] if 0 <= row < rows else zero_row
                    for t in range(3):
                        lanes = values[t:t + LANES]
                        i = 9 * k + 3 * r + t
                        for c in range(channels):
                            active = activations[n][y][c]
                            words = [tile_channel_sum(lanes[TILE_LANES * j:TILE_LANES * (j + 1)],
                                                      active[TILE_LANES * j:TILE_LANES * (j + 1)])
                                     for j in range(TILES)]
                            rounded = round_tile_sums(words)
                            stored[c][i] = accumulate(stored[c][i], rounded, first_pass)
    return stored


def output_beats(channels, outputs, stored):
    entries = 9 * outputs
    beats = []
    for c in range(channels):
        for j in range(math.ceil(entries / 4)):
            values = [stored[c][i] if i < entries else 0 for i in range(4 * j, 4 * j + 4)]
            beats.append(pack(values, 32))
    assert len(beats) == output_beat_count(channels, outputs)
    return beats
