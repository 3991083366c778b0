import argparse
import random
import sys
from collections import Counter
from pathlib import Path

LANES = 8
PSUM_WIDTH = 40
NAN_WORD = 0x1FF << 31

VALID = 1 << 0
LOAD_DY = 1 << 1
SHIFT = 1 << 2
LOAD_ACT = 1 << 3
SWAP = 1 << 4
CHAN_LSB = 5

COVERAGE_GOALS = [
    "all zero",
    "single product",
    "subnormal operand",
    "nonfinite",
    "infinity or NaN times zero",
    "shift 24 to 26",
    "shift 27 or 28",
    "tie at maximum with mixed normalization",
    "maximum from a lower exponent sum",
    "cancellation to zero",
    "negative sum",
    "sum of 2^29 or more",
    "exponent sum at a limit",
    "shift tap",
    "swap with load_act",
    "reset with traffic",
]


# ARITHMETIC
def bf16_scaled(bits):
    """Return the value of a finite BF16 number times 2^134, which is an integer."""
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return 0
    value = (128 + (bits & 0x7F)) << exponent
    return -value if bits >> 15 else value


def lane_product(gradient, activation):
    """Return (E, N, sign, exponent sum) of the normalized product, or None if it is non-finite."""
    sign = (gradient >> 15) ^ (activation >> 15)
    gradient_exponent = (gradient >> 7) & 0xFF
    activation_exponent = (activation >> 7) & 0xFF
    if gradient_exponent == 255 or activation_exponent == 255:
        return None
    if gradient_exponent == 0 or activation_exponent == 0:
        return 0, 0, sign, 0
    exponent_sum = gradient_exponent + activation_exponent
    product = (128 + (gradient & 0x7F)) * (128 + (activation & 0x7F))
    if product >= 1 << 15:
        return exponent_sum + 1, product, sign, exponent_sum
    return exponent_sum, 2 * product, sign, exponent_sum


def channel_word(gradients, activations, coverage):
    for a, b in zip(gradients, activations):
        exponents = ((a >> 7) & 0xFF, (b >> 7) & 0xFF)
        if any(e == 0 and v & 0x7F for e, v in zip(exponents, (a, b))):
            coverage["subnormal operand"] += 1
        if 255 in exponents and 0 in exponents:
            coverage["infinity or NaN times zero"] += 1

    products = [lane_product(a, b) for a, b in zip(gradients, activations)]
    if any(p is None for p in products):
        coverage["nonfinite"] += 1
        return NAN_WORD

    exponent_max = max(p[0] for p in products)
    total = 0
    for exponent, magnitude, sign, _ in products:
        shift = exponent_max - exponent
        aligned = 0 if shift >= 27 else (magnitude << 11) >> shift
        if magnitude and 24 <= shift <= 26:
            coverage["shift 24 to 26"] += 1
        if magnitude and 27 <= shift <= 28:
            coverage["shift 27 or 28"] += 1
        total += -aligned if sign else aligned
    assert -(1 << 30) < total < 1 << 30

    # The word must be the exact sum less at most one unit of truncation per lane, in units of 2^-280.
    exact = sum(bf16_scaled(a) * bf16_scaled(b) for a, b in zip(gradients, activations)) << 12
    assert abs(exact - (total << exponent_max)) < LANES << exponent_max

    nonzero = [p for p in products if p[1]]
    if not nonzero:
        coverage["all zero"] += 1
    elif len(nonzero) == 1:
        coverage["single product"] += 1
    if nonzero:
        sum_max = max(p[3] for p in nonzero)
        at_sum_max = {p[0] - p[3] for p in nonzero if p[3] == sum_max}
        if len(at_sum_max) > 1:
            coverage["tie at maximum with mixed normalization"] += 1
        if exponent_max == sum_max and any(p[3] == sum_max - 1 and p[0] == exponent_max for p in nonzero):
            coverage["maximum from a lower exponent sum"] += 1
        if min(p[0] for p in nonzero) <= 3 or exponent_max >= 508:
            coverage["exponent sum at a limit"] += 1
    if len(nonzero) > 1 and total == 0:
        coverage["cancellation to zero"] += 1
    if total < 0:
        coverage["negative sum"] += 1
    if abs(total) >= 1 << 29:
        coverage["sum of 2^29 or more"] += 1
    return (exponent_max << 31) | (total & ((1 << 31) - 1))


# OPERAND VALUES
def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def operand_row(rng):
    kind = rng.choice(["random", "near", "narrow", "spread", "fraction edge", "zero", "single", "special",
                       "extreme", "pairs", "alternating", "large"])
    if kind == "random":
        return [rng.getrandbits(16) for _ in range(LANES)]
    if kind == "near":
        return [bf16(rng.getrandbits(1), rng.randint(120, 134), rng.getrandbits(7)) for _ in range(LANES)]
    if kind == "narrow":
        return [bf16(rng.getrandbits(1), rng.randint(126, 127), rng.getrandbits(7)) for _ in range(LANES)]
    if kind == "spread":
        base = rng.randint(40, 200)
        return [bf16(rng.getrandbits(1), base + rng.randint(-30, 30), rng.getrandbits(7)) for _ in range(LANES)]
    if kind == "fraction edge":
        return [bf16(rng.getrandbits(1), rng.randint(125, 129), rng.choice([0, 1, 63, 64, 126, 127]))
                for _ in range(LANES)]
    if kind == "zero":
        return [bf16(rng.getrandbits(1), 0, rng.choice([0, rng.getrandbits(7)])) for _ in range(LANES)]
    if kind == "single":
        row = [bf16(rng.getrandbits(1), 0, rng.getrandbits(7)) for _ in range(LANES)]
        row[rng.randrange(LANES)] = bf16(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(7))
        return row
    if kind == "special":
        choices = [0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0x0000, 0x8000, 0x0001, 0x3F80, 0xBF80]
        return [rng.choice(choices) if rng.random() < 0.3 else bf16(rng.getrandbits(1), rng.randint(100, 150),
                                                                    rng.getrandbits(7)) for _ in range(LANES)]
    if kind == "extreme":
        return [bf16(rng.getrandbits(1), rng.choice([1, 2, 253, 254]), rng.getrandbits(7)) for _ in range(LANES)]
    if kind == "pairs":
        row = []
        for _ in range(LANES // 2):
            value = bf16(0, rng.randint(120, 134), rng.getrandbits(7))
            row += [value, value | rng.choice([0, 0x8000])]
        return row
    if kind == "alternating":
        value = bf16(0, rng.randint(120, 134), rng.getrandbits(7))
        alternate = rng.getrandbits(1)
        return [value | (lane % 2 & alternate) << 15 for lane in range(LANES)]
    sign = rng.getrandbits(1)
    return [bf16(sign, 127, 127 - rng.randint(0, 1)) for _ in range(LANES)]


def pack(values):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (16 * lane)
    return word


def lanes_of(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


# OPERATION SEQUENCES
class Sequence:
    def __init__(self, rng, channels):
        self.rng = rng
        self.channels = channels
        self.cycles = []

    def add(self, ctrl=0, data=None, sh_in=None, rst_n=1):
        rng = self.rng
        if data is None:
            data = pack(operand_row(rng)) if rng.random() < 0.8 else rng.getrandbits(128)
        if sh_in is None:
            sh_in = operand_row(rng)[0]
        self.cycles.append({"rst_n": rst_n, "ctrl": ctrl, "data": data, "sh_in": sh_in})

    def initialize(self):
        for channel in range(self.channels):
            self.add(LOAD_ACT | channel << CHAN_LSB)
        self.add(SWAP | LOAD_DY)

    def passes(self, count, output_channels):
        rng = self.rng
        for pass_index in range(count):
            shadow_loads = list(range(self.channels))
            for k in range(output_channels):
                for r in range(3):
                    ctrl = VALID | LOAD_DY
                    if k == 0 and r == 0 and pass_index > 0:
                        ctrl |= SWAP
                    self.add(ctrl)
                    for _ in range(2):
                        ctrl = VALID | SHIFT
                        if shadow_loads and rng.random() < 0.5:
                            ctrl |= LOAD_ACT | shadow_loads.pop(0) << CHAN_LSB
                        self.add(ctrl)
            for channel in shadow_loads:
                self.add(LOAD_ACT | channel << CHAN_LSB)

    def random_ops(self, count):
        rng = self.rng
        for _ in range(count):
            ctrl = VALID if rng.random() < 0.7 else 0
            move = rng.choice([0, LOAD_DY, SHIFT, SHIFT])
            ctrl |= move
            if move != LOAD_DY and rng.random() < 0.3:
                ctrl |= LOAD_ACT | rng.randrange(self.channels) << CHAN_LSB
            if rng.random() < 0.2:
                ctrl |= SWAP
            self.add(ctrl)

    def reset(self, count):
        for _ in range(count):
            self.add(self.rng.getrandbits(8) & ~(LOAD_ACT | LOAD_DY) | VALID, rst_n=0)


# TILE MODEL
class Tile:
    def __init__(self, channels, coverage):
        self.channels = channels
        self.coverage = coverage
        self.capture = None
        self.valid = [0] * 6
        self.words = [None] * 6
        self.gradient = [None] * LANES
        self.shadow = [[None] * LANES for _ in range(channels)]
        self.active = [[None] * LANES for _ in range(channels)]

    def edge(self, cycle):
        if self.capture is not None:
            ctrl, data = self.capture
            assert not (ctrl & LOAD_DY and ctrl & (SHIFT | LOAD_ACT))
            active = [list(row) for row in self.shadow] if ctrl & SWAP else self.active
            if ctrl & SWAP and ctrl & LOAD_ACT:
                self.coverage["swap with load_act"] += 1
            if ctrl & LOAD_ACT:
                channel = ctrl >> CHAN_LSB
                assert channel < self.channels
                self.shadow[channel] = lanes_of(data)
            if ctrl & LOAD_DY:
                self.gradient = lanes_of(data)
            elif ctrl & SHIFT:
                self.gradient = self.gradient[1:] + [cycle["sh_in"]]
            self.active = active

        if cycle["rst_n"]:
            valid = [cycle["ctrl"] & VALID] + self.valid[:5]
        else:
            if any(self.valid):
                self.coverage["reset with traffic"] += 1
            valid = [0] * 6
        words = [None, None] + self.words[1:5]
        if valid[1]:
            words[1] = self.tap()
            if self.capture[0] & SHIFT:
                self.coverage["shift tap"] += 1
        self.valid = valid
        self.words = words
        self.capture = (cycle["ctrl"] & ~VALID, cycle["data"])
        return self.valid[5], self.words[5], self.gradient[0]

    def tap(self):
        assert None not in self.gradient
        word = 0
        for channel in range(self.channels):
            assert None not in self.active[channel]
            word |= channel_word(self.gradient, self.active[channel], self.coverage) << (PSUM_WIDTH * channel)
        return word


# OUTPUT FILES
def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected outputs of one tile.")
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    sequence = Sequence(rng, args.channels)
    sequence.reset(4)
    sequence.initialize()
    for round_index in range(args.rounds):
        sequence.passes(rng.randint(1, 3), rng.randint(1, 3))
        sequence.random_ops(rng.randint(20, 80))
        if round_index % 8 == 7:
            sequence.reset(rng.randint(1, 4))
            sequence.initialize()
        for _ in range(rng.randint(0, 3)):
            sequence.add()

    coverage = Counter()
    tile = Tile(args.channels, coverage)
    stimulus = []
    expected = []
    taps = 0
    for index, cycle in enumerate(sequence.cycles):
        last = int(index == len(sequence.cycles) - 1)
        stimulus.append((last << 153) | (cycle["rst_n"] << 152) | (cycle["sh_in"] << 136) | (cycle["ctrl"] << 128)
                        | cycle["data"])
        ps_valid, ps_data, sh_out = tile.edge(cycle)
        taps += ps_valid
        sh_known = int(sh_out is not None)
        word = (sh_known << 17) | ((sh_out or 0) << 1) | ps_valid
        expected.append((word << (PSUM_WIDTH * args.channels)) | (ps_data if ps_valid else 0))

    missing = [goal for goal in COVERAGE_GOALS if not coverage[goal]]
    for goal in COVERAGE_GOALS:
        print(f"{goal:45s} {coverage[goal]}")
    print(f"cycles {len(stimulus)}, taps {taps}")
    if missing:
        print("not covered: " + ", ".join(missing), file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    expected_digits = (PSUM_WIDTH * args.channels + 18 + 3) // 4
    (args.out / "stimulus.hex").write_text("".join(f"{word:039x}\n" for word in stimulus))
    (args.out / "expected.hex").write_text("".join(f"{word:0{expected_digits}x}\n" for word in expected))
    (args.out / "summary.hex").write_text(f"{len(stimulus):08x}\n{taps:08x}\n{args.channels:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
