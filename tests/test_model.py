import contextlib
import math
import random
import shutil
import struct
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import check_direct  # noqa: E402
import gen_cases  # noqa: E402
import wgrad_model as model  # noqa: E402

ONE = 0x3F80
MAX_FLOAT = 0x7F7FFFFF
NEGATIVE_ZERO = 0x80000000


def fp32(number):
    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    assert model.fp32_to_float(bits) == number
    return bits


def word_fields(word):
    return word >> 31, model.signed(word & model.SUM_MASK, 31)


def power_word(exponent):
    return fp32(math.ldexp(1.0, exponent))


@contextlib.contextmanager
def patched(module, **replacements):
    saved = {name: getattr(module, name) for name in replacements}
    for name, function in replacements.items():
        setattr(module, name, function)
    try:
        yield
    finally:
        for name, function in saved.items():
            setattr(module, name, function)


# PRODUCTS


def test_product_normalization():
    assert model.product(ONE, ONE) == (0, 254, 1 << 15)
    one_and_half = model.float_to_bf16(1.5)
    assert model.product(one_and_half, one_and_half) == (0, 255, 192 * 192)
    assert model.product(one_and_half, ONE | 0x8000) == (1, 254, 2 * 192 * 128)


def test_product_zero_subnormal_and_nonfinite():
    assert model.product(0x0000, ONE) == (0, 0, 0)
    assert model.product(0x8000, ONE) == (0, 0, 0)
    assert model.product(0x007F, 0x7F00) == (0, 0, 0)
    assert model.product(0x7F80, ONE) is None
    assert model.product(0x7F80, 0x0000) is None
    assert model.product(ONE, 0xFFC1) is None


# CHANNEL SUM


def test_alignment_limit():
    assert model.align(1 << 15, 0) == 1 << 26
    assert model.align(1 << 15, 26) == 1
    assert model.align((1 << 16) - 1, 26) == 1
    assert model.align((1 << 16) - 1, 27) == 0
    assert model.align(3 << 14, 25) == 3
    assert model.align(3 << 14, 26) == 1


def test_tile_sum_at_the_truncation_limit():
    gradients = [ONE, model.bf16(0, 101, 0), model.bf16(0, 100, 0)] + [0] * 5
    activations = [ONE] * 8
    assert word_fields(model.tile_channel_sum(gradients, activations)) == (254, (1 << 26) + 1)


def test_tile_sum_truncates_magnitudes():
    gradients = [ONE, model.float_to_bf16(-math.ldexp(1.125, -24))] + [0] * 6
    activations = [ONE] * 8
    assert word_fields(model.tile_channel_sum(gradients, activations)) == (254, (1 << 26) - 4)


def test_tile_sum_bounds_and_nan_word():
    largest = model.bf16(1, 200, 127)
    exponent, total = word_fields(model.tile_channel_sum([largest] * 8, [model.bf16(0, 200, 127)] * 8))
    assert exponent == 401 and total == -8 * 255 * 255 * 2048
    assert model.tile_channel_sum([0] * 8, [ONE] * 8) == 0
    assert model.tile_channel_sum([0] * 7 + [0x7F80], [0] * 8) == model.NAN_WORD


# REDUCTION AND ROUNDING


def test_arithmetic_shift():
    assert model.top_shift(-5, 1) == -3
    assert model.top_shift(-(1 << 29), 30) == -1
    assert model.top_shift(-1, 31) == -1
    assert model.top_shift(-(1 << 29), 200) == -1
    assert model.top_shift((1 << 29) + 5, 31) == 0


def test_reduction():
    one = model.tile_word(254, 1 << 26)
    assert model.round_tile_sums([one] + [0] * 7) == 0x3F800000
    far_negative = model.tile_word(254 - 40, -(1 << 26))
    tile_three_ulp = model.tile_word(254 - 23, 3 << 25)
    assert model.reduce_tiles([one, tile_three_ulp, far_negative] + [0] * 5) == (254, (1 << 26) + 11)
    assert model.round_tile_sums([one, tile_three_ulp, far_negative] + [0] * 5) == 0x3F800001
    assert model.round_tile_sums([one, model.NAN_WORD] + [0] * 6) == model.QNAN
    assert model.round_tile_sums([model.tile_word(300, 0), model.tile_word(269, 1 << 26)] + [0] * 6) == 0
    assert model.round_tile_sums([model.tile_word(300, 0), model.tile_word(269, -(1 << 26))] + [0] * 6) \
        == model.round_fp32(True, 1, 20)


def test_rounding_ties_to_even():
    assert model.round_fp32(False, (1 << 24) + 1, 0) == fp32(1 << 24)
    assert model.round_fp32(False, (1 << 24) + 3, 0) == fp32((1 << 24) + 4)
    assert model.round_fp32(True, (1 << 24) + 3, 0) == fp32(-((1 << 24) + 4))
    assert model.round_fp32(False, (1 << 25) - 1, 0) == fp32(1 << 25)
    assert model.round_fp32(False, 3, -2) == fp32(0.75)


def test_rounding_flush_and_overflow():
    assert model.round_fp32(False, 1, -127) == 0
    assert model.round_fp32(True, 1, -127) == NEGATIVE_ZERO
    assert model.round_fp32(False, (1 << 24) - 1, -150) == 0
    assert model.round_fp32(False, (1 << 25) - 1, -151) == 0x00800000
    assert model.round_fp32(False, (1 << 24) - 1, 104) == MAX_FLOAT
    assert model.round_fp32(False, (1 << 25) - 1, 103) == model.POSITIVE_INFINITY
    assert model.round_fp32(True, 1, 128) == NEGATIVE_ZERO | model.POSITIVE_INFINITY


# FP32 ADD


def test_add_rounding():
    assert model.fp32_add(fp32(1), power_word(-24)) == fp32(1)
    assert model.fp32_add(0x3F800001, power_word(-24)) == 0x3F800002
    assert model.fp32_add(0x3F800002, fp32(math.ldexp(3, -24))) == 0x3F800004
    assert model.fp32_add(fp32(3), fp32(-1)) == fp32(2)


def test_add_signed_zeros():
    assert model.fp32_add(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert model.fp32_add(0, NEGATIVE_ZERO) == 0
    assert model.fp32_add(NEGATIVE_ZERO, 0) == 0
    assert model.fp32_add(fp32(1.5), fp32(-1.5)) == 0
    assert model.fp32_add(fp32(-1.5), fp32(1.5)) == 0
    assert model.fp32_add(fp32(-1.5), NEGATIVE_ZERO) == fp32(-1.5)


def test_add_subnormals():
    assert model.fp32_add(0x00000001, 0) == 0
    assert model.fp32_add(0x80000001, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert model.fp32_add(0x807FFFFF, fp32(1)) == fp32(1)
    assert model.fp32_add(0x00C00000, 0x80A00000) == 0
    assert model.fp32_add(0x80C00000, 0x00A00000) == NEGATIVE_ZERO
    assert model.fp32_add(0x00800001, 0x80800000) == 0


def test_add_nan_and_infinity():
    infinity = model.POSITIVE_INFINITY
    assert model.fp32_add(model.QNAN, fp32(1)) == model.QNAN
    assert model.fp32_add(fp32(1), 0xFF812345) == model.QNAN
    assert model.fp32_add(infinity, NEGATIVE_ZERO | infinity) == model.QNAN
    assert model.fp32_add(infinity, infinity) == infinity
    assert model.fp32_add(infinity, NEGATIVE_ZERO | MAX_FLOAT) == infinity
    assert model.fp32_add(MAX_FLOAT, NEGATIVE_ZERO | infinity) == NEGATIVE_ZERO | infinity
    assert model.fp32_add(MAX_FLOAT, MAX_FLOAT) == infinity
    assert model.fp32_add(NEGATIVE_ZERO | MAX_FLOAT, NEGATIVE_ZERO | MAX_FLOAT) == NEGATIVE_ZERO | infinity
    assert model.fp32_add(MAX_FLOAT, 0x73000000) == infinity
    assert model.fp32_add(MAX_FLOAT, 0x72800000) == MAX_FLOAT


def test_first_pass_writes():
    assert model.accumulate(fp32(5), NEGATIVE_ZERO, True) == NEGATIVE_ZERO
    assert model.accumulate(0x7FC00000, fp32(2), True) == fp32(2)
    assert model.accumulate(fp32(5), fp32(2), False) == fp32(7)


# STREAMS


def test_stream_layout():
    channels, outputs, rows, strips = 2, 9, 2, 1
    activations = [[[model.bf16(0, 100 + c, p) for p in range(64)] for c in range(channels)] for _ in range(rows)]
    gradient_rows = [[[[(row << 15) | (k << 8) | i for i in range(66)] for k in range(outputs)] for row in range(rows)]]
    beats = model.input_beats(channels, outputs, rows, strips, [activations], gradient_rows)
    assert len(beats) == 8 + 90 + 8
    assert beats[0] & 0xFFFF == activations[0][0][0] and beats[0] >> 240 == activations[0][0][15]
    assert beats[7] >> 240 == activations[0][1][63]
    assert beats[8] & 0xFFFF == 0 and beats[8] >> 240 == 15
    assert beats[12] == (65 << 16) | 64
    assert beats[8 + 5] & 0xFFFF == 1 << 8
    assert beats[8 + 45] & 0xFFFF == 1 << 15 and beats[8 + 45 + 1] & 0xFFFF == (1 << 15) | 16
    assert beats[8 + 90] & 0xFFFF == activations[1][0][0]
    assert beats[-1] >> 240 == activations[1][1][63]
    stored = [[0x3F800000 + i for i in range(81)] for _ in range(channels)]
    drain = model.output_beats(channels, outputs, stored)
    assert len(drain) == 2 * 21 == model.output_beat_count(channels, outputs)
    assert drain[0] == sum((0x3F800000 + m) << (32 * m) for m in range(4))
    assert drain[20] == 0x3F800000 + 80
    assert model.tap_count(outputs, rows, strips) == 162


def test_rows_outside_the_image_are_zero():
    rows = model.gradient_rows_from_image([[[ONE] * 128]], 2)
    assert rows[0][0][0][0] == 0 and rows[0][0][0][1] == ONE and rows[0][0][0][65] == ONE
    assert rows[1][0][0][0] == ONE and rows[1][0][0][64] == ONE and rows[1][0][0][65] == 0


# DIRECT CONVOLUTION


def test_direct_convolution():
    count, failures = check_direct.run()
    assert count > 150
    assert failures == []


def test_direct_check_fails_without_the_column_offset():
    count, failures = check_direct.run(offset=0)
    assert len({line.split(":")[0] for line in failures}) > 100


def test_direct_check_fails_with_rows_not_mirrored():
    # Entry 9k + 3r + (2 - s) would hold tap (r, s) if the row loaded at position r were tap r.
    name, gradients, activations, tolerance = check_direct.small_integer_case(0)
    with patched(check_direct, entry_index=lambda k, r, s: 9 * k + 3 * r + (2 - s)):
        assert check_direct.mismatches(name, gradients, activations, check_direct.STRIPS) != []


def test_taps_and_workload_cases_against_direct_convolution():
    for channels in gen_cases.CHANNEL_COUNTS:
        for name, tolerance in (("taps", 0.0), ("workload", 2.0 ** -20)):
            outputs, rows, strips, activations, gradients = gen_cases.CASES[name](channels)
            assert check_direct.mismatches(name, gradients, activations, strips, tolerance=tolerance) == []
    outputs, rows, strips, activations, gradients = gen_cases.CASES["taps"](2)
    expected, _ = check_direct.direct_gradients(gradients, activations)
    assert all(expected[:, :, r, s].any() for r in range(3) for s in range(3))


# GENERATED CASES


def committed_files():
    folder = ROOT / "tests" / "cases"
    return {path.relative_to(folder): path.read_text() for path in sorted(folder.glob("c*/*/*.hex"))}


def test_generator_reproduces_cases():
    scratch = ROOT / "build" / "model" / "cases"
    shutil.rmtree(scratch, ignore_errors=True)
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", str(scratch)], check=True)
    generated = {path.relative_to(scratch): path.read_text() for path in sorted(scratch.glob("c*/*/*.hex"))}
    committed = committed_files()
    assert len(committed) == 3 * len(gen_cases.CASES) * len(gen_cases.CHANNEL_COUNTS)
    assert generated == committed


def test_case_files_are_consistent_and_small():
    total = 0
    for path in (ROOT / "tests" / "cases").rglob("*"):
        if path.is_file():
            total += path.stat().st_size
    assert total < 5 * 1024 * 1024
    for folder in sorted((ROOT / "tests" / "cases").glob("c*/*")):
        params = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
        channels, outputs, rows, strips, inputs, drained, taps = params
        assert folder.parent.name == f"c{channels}"
        assert inputs == strips * rows * (4 * channels + 5 * outputs)
        assert drained == channels * math.ceil(9 * outputs / 4)
        assert taps == 9 * outputs * strips * rows
        assert [len(line) for line in (folder / "in.hex").read_text().split("\n")[:-1]] == [64] * inputs
        assert [len(line) for line in (folder / "out.hex").read_text().split("\n")[:-1]] == [32] * drained


# RULES DECIDE OUTPUTS OF THE SPECIAL AND SPREAD CASES

ORIGINAL = {name: getattr(model, name) for name in
            ("product", "align", "top_shift", "reduce_tiles", "round_fp32", "round_tile_sums", "fp32_add",
             "accumulate", "gradient_rows_from_image")}


def round_variant(negative, magnitude, exponent, ties="even", flush="after", overflow="infinity"):
    length = magnitude.bit_length()
    drop = max(length - 24, 0)
    kept = magnitude >> drop
    rest = magnitude - (kept << drop)
    half = 1 << drop >> 1
    if drop and ties == "even" and (rest > half or (rest == half and kept & 1)):
        kept += 1
    if drop and ties == "away" and rest >= half:
        kept += 1
    if kept >> 24:
        kept >>= 1
        drop += 1
    value_exponent = exponent + length - 1
    rounded_exponent = exponent + drop + kept.bit_length() - 1
    sign = NEGATIVE_ZERO if negative else 0
    if flush == "before" and value_exponent < -126:
        return sign
    if rounded_exponent < -126:
        return 0 if flush == "positive" else sign
    if rounded_exponent > 127:
        return sign | (MAX_FLOAT if overflow == "saturate" else model.POSITIVE_INFINITY)
    fraction = (kept << (24 - kept.bit_length())) & 0x7FFFFF
    return sign | ((rounded_exponent + 127) << 23) | fraction


def rounding_mutant(**options):
    def round_tile_sums(words):
        reduced = model.reduce_tiles(words)
        if reduced is None:
            return model.QNAN
        exponent_top, z = reduced
        if z == 0:
            return 0
        return round_variant(z < 0, abs(z), exponent_top - 280, **options)
    return {"round_tile_sums": round_tile_sums}


def add_mutant(nan="quiet", infinities="nan", zero_sum="positive", tiny="flush", **options):
    def fp32_add(left, right):
        a = model.fp32_decode(left)
        b = model.fp32_decode(right)
        if a[0] == "nan" or b[0] == "nan":
            if nan == "ignored" and a[0] != b[0]:
                return right if a[0] == "nan" else left
            return model.QNAN
        if a[0] == "infinity" and b[0] == "infinity" and a[1] != b[1]:
            return left if infinities == "first" else model.QNAN
        if a[0] == "infinity" or b[0] == "infinity":
            return ORIGINAL["fp32_add"](left, right)
        if a[2] == 0 and b[2] == 0:
            return ORIGINAL["fp32_add"](left, right)
        exponent = min(a[3], b[3])
        total = (-a[2] if a[1] else a[2]) << (a[3] - exponent)
        total += (-b[2] if b[1] else b[2]) << (b[3] - exponent)
        if total == 0:
            return NEGATIVE_ZERO if zero_sum == "negative" else 0
        if tiny == "kept" and abs(total) * 2.0 ** exponent < 2.0 ** -126:
            return (NEGATIVE_ZERO if total < 0 else 0) | (abs(total) << (exponent + 149))
        return round_variant(total < 0, abs(total), exponent, **options)
    return {"fp32_add": fp32_add}


def product_with_subnormals(gradient, activation):
    def widen(bits):
        return bits | 0x80 if (bits >> 7) & 0xFF == 0 and bits & 0x7F else bits
    return ORIGINAL["product"](widen(gradient), widen(activation))


def product_without_nonfinite(gradient, activation):
    exponent_a = (gradient >> 7) & 0xFF
    exponent_b = (activation >> 7) & 0xFF
    if exponent_a == 255 or exponent_b == 255:
        return ORIGINAL["product"](gradient & 0xFEFF, activation & 0xFEFF)
    return ORIGINAL["product"](gradient, activation)


def align_rounded(magnitude, shift):
    if shift == 0:
        return magnitude << 11
    return ((magnitude << 11) + (1 << (shift - 1))) >> shift


def reduce_ignoring_zero_tiles(words):
    kept = [word for word in words if word & model.SUM_MASK or word >> 31 == 511]
    return ORIGINAL["reduce_tiles"](kept or [0])


def round_zero_negative(words):
    reduced = model.reduce_tiles(words)
    if reduced is not None and reduced[1] == 0:
        return NEGATIVE_ZERO
    return ORIGINAL["round_tile_sums"](words)


def rows_without_halos(gradients, strips, offset=1):
    rows = ORIGINAL["gradient_rows_from_image"](gradients, strips, offset)
    for strip in rows:
        for row in strip:
            for values in row:
                values[64] = values[65] = 0
    return rows


MUTANTS = {
    "non-finite operands read as numbers": {"product": product_without_nonfinite},
    "subnormal operands read as numbers": {"product": product_with_subnormals},
    "tile alignment rounds": {"align": align_rounded},
    "tile alignment limit at 26 bits": {"align": lambda n, shift: 0 if shift >= 26 else (n << 11) >> shift},
    "tile alignment shift modulo 32": {"align": lambda n, shift: ORIGINAL["align"](n, shift % 32)},
    "top shift toward zero": {"top_shift": lambda s, shift: -((-s) >> shift) if s < 0 else s >> shift},
    "top shift of 31 or more gives 0": {"top_shift": lambda s, shift: 0 if shift >= 31 else s >> shift},
    "top shift modulo 32": {"top_shift": lambda s, shift: s >> (shift % 32)},
    "top exponent ignores zero tile sums": {"reduce_tiles": reduce_ignoring_zero_tiles},
    "tile sum rounds ties away": rounding_mutant(ties="away"),
    "tile sum truncates": rounding_mutant(ties="truncate"),
    "tile sum flushes before rounding": rounding_mutant(flush="before"),
    "tile sum flushes to +0": rounding_mutant(flush="positive"),
    "tile sum saturates on overflow": rounding_mutant(overflow="saturate"),
    "zero tile sum gives -0": {"round_tile_sums": round_zero_negative},
    "add ignores a NaN operand": add_mutant(nan="ignored"),
    "add of opposite infinities keeps the first": add_mutant(infinities="first"),
    "add gives -0 for an exact zero sum": add_mutant(zero_sum="negative"),
    "add gives +0 for (-0) + (-0)": {"fp32_add": lambda a, b: 0 if a == b == NEGATIVE_ZERO
                                     else ORIGINAL["fp32_add"](a, b)},
    "add keeps subnormal sums": add_mutant(tiny="kept"),
    "add flushes to +0": add_mutant(flush="positive"),
    "add rounds ties away": add_mutant(ties="away"),
    "add saturates on overflow": add_mutant(overflow="saturate"),
    "first pass adds to +0": {"accumulate": lambda stored, rounded, first: ORIGINAL["fp32_add"](
        0 if first else stored, rounded)},
    "east halos dropped": {"gradient_rows_from_image": rows_without_halos},
}


def test_unmutated_variants_match_the_model():
    rng = random.Random(3)
    for _ in range(20000):
        negative = rng.random() < 0.5
        magnitude = rng.getrandbits(1 + int(rng.random() * 34)) | 1
        exponent = int(rng.random() * 320) - 180
        assert round_variant(negative, magnitude, exponent) == model.round_fp32(negative, magnitude, exponent)
    add = add_mutant()["fp32_add"]
    special = [0, NEGATIVE_ZERO, 1, 0x807FFFFF, 0x00800000, model.POSITIVE_INFINITY, model.QNAN, MAX_FLOAT]
    for _ in range(20000):
        operands = [rng.choice(special) if rng.random() < 0.2 else rng.getrandbits(32) for _ in range(2)]
        if rng.random() < 0.3:
            operands[1] = (operands[0] ^ NEGATIVE_ZERO) + int(rng.random() * 5) - 2
        operands = [operand & 0xFFFFFFFF for operand in operands]
        assert add(*operands) == model.fp32_add(*operands), [hex(operand) for operand in operands]


def test_each_rule_decides_outputs():
    committed = committed_files()
    survivors = []
    for name, replacements in MUTANTS.items():
        with patched(model, **replacements):
            for channels in gen_cases.CHANNEL_COUNTS:
                killed = [case for case in ("special", "spread", "taps")
                          if gen_cases.case_files(case, channels)["out.hex"]
                          != committed[Path(f"c{channels}") / case / "out.hex"]]
                if not killed:
                    survivors.append(f"{name} at C = {channels}")
    assert survivors == []


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
