import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import wgrad_model as model  # noqa: E402

ROWS = 3
STRIPS = 2
WIDTH = model.LANES * STRIPS
OUTPUTS = 2
CHANNELS = 2
EDGE_COLUMNS = (0, 1, 62, 63, 64, 65, 126, 127)


def entry_index(k, r, s):
    # A pass loads row y + r - 1 at position r, so position r holds tap 2 - r, as position t holds tap s = 2 - t.
    return 9 * k + 3 * (2 - r) + (2 - s)


def direct_gradients(gradients, activations):
    dy = np.array([[[model.bf16_to_float(v) for v in row] for row in image] for image in gradients])
    x = np.array([[[model.bf16_to_float(v) for v in row] for row in image] for image in activations])
    outputs, rows, width = dy.shape
    padded = np.pad(x, ((0, 0), (1, 1), (1, 1)))
    result = np.zeros((outputs, x.shape[0], 3, 3))
    magnitude = np.zeros_like(result)
    for r in range(3):
        for s in range(3):
            window = padded[:, r:r + rows, s:s + width]
            result[:, :, r, s] = np.einsum("kyx,cyx->kc", dy, window)
            magnitude[:, :, r, s] = np.einsum("kyx,cyx->kc", np.abs(dy), np.abs(window))
    return result, magnitude


def engine_gradients(gradients, activations, strips, offset=1):
    outputs = len(gradients)
    channels = len(activations)
    rows = len(activations[0])
    stored = model.run_engine(channels, outputs, rows, strips, model.activation_strips(activations, strips),
                              model.gradient_rows_from_image(gradients, strips, offset))
    result = np.zeros((outputs, channels, 3, 3))
    for k in range(outputs):
        for c in range(channels):
            for r in range(3):
                for s in range(3):
                    result[k, c, r, s] = model.fp32_to_float(stored[c][entry_index(k, r, s)])
    return result


def mismatches(name, gradients, activations, strips, offset=1, tolerance=0.0):
    expected, magnitude = direct_gradients(gradients, activations)
    actual = engine_gradients(gradients, activations, strips, offset)
    bound = tolerance * magnitude
    failures = []
    for index in zip(*np.nonzero(~(np.abs(actual - expected) <= bound))):
        k, c, r, s = (int(i) for i in index)
        engine = float(actual[index])
        direct = float(expected[index])
        failures.append(f"{name}: dW[{k}][{c}][{r}][{s}] engine {engine!r} direct {direct!r}")
    return failures


def zero_images(count):
    return [[[0] * WIDTH for _ in range(ROWS)] for _ in range(count)]


# CASES


def single_tap_cases():
    # One nonzero activation and one nonzero gradient that meet at exactly one tap (r, s).
    number = 0
    for r in range(3):
        for s in range(3):
            for y in range(ROWS):
                for x in EDGE_COLUMNS:
                    row = y - r + 1
                    column = x - s + 1
                    if not (0 <= row < ROWS and 0 <= column < WIDTH):
                        continue
                    k = number % OUTPUTS
                    c = (number // OUTPUTS) % CHANNELS
                    gradients = zero_images(OUTPUTS)
                    activations = zero_images(CHANNELS)
                    gradients[k][row][column] = model.float_to_bf16(3.0)
                    activations[c][y][x] = model.float_to_bf16(-5.0)
                    name = f"tap r={r} s={s} activation ({y}, {x}) gradient ({row}, {column})"
                    number += 1
                    yield name, gradients, activations, 0.0


def small_integer_case(seed):
    rng = random.Random(seed)
    values = [model.float_to_bf16(float(v)) for v in (-3, -2, -1, 0, 0, 0, 1, 2, 3)]

    def image(count):
        return [[[values[int(rng.random() * len(values))] for _ in range(WIDTH)] for _ in range(ROWS)]
                for _ in range(count)]

    return f"small integers, seed {seed}", image(OUTPUTS), image(CHANNELS), 0.0


def random_real_case(seed):
    # Rounding matters here, so compare within a bound relative to the sum of magnitudes.
    rng = random.Random(seed)

    def image(count):
        return [[[model.bf16(rng.random() < 0.5, 118 + int(rng.random() * 16), int(rng.random() * 128))
                  for _ in range(WIDTH)] for _ in range(ROWS)] for _ in range(count)]

    return f"random values, seed {seed}", image(OUTPUTS), image(CHANNELS), 2.0 ** -20


def all_cases():
    yield from single_tap_cases()
    for seed in range(3):
        yield small_integer_case(seed)
    yield random_real_case(7)


def run(offset=1):
    failures = []
    count = 0
    for name, gradients, activations, tolerance in all_cases():
        found = mismatches(name, gradients, activations, STRIPS, offset, tolerance)
        count += 1
        failures.extend(found)
    return count, failures


def main():
    parser = argparse.ArgumentParser(description="Compare the engine model with a direct convolution.")
    parser.add_argument("--offset", type=int, default=1,
                        help="columns by which a gradient row starts west of its strip (1 is the design)")
    arguments = parser.parse_args()
    count, failures = run(arguments.offset)
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more")
    failed_cases = len({line.split(":")[0] for line in failures})
    print(f"{count} cases, {count - failed_cases} matched, {failed_cases} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
