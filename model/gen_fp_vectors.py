#!/usr/bin/env python3
# BF16 reduction vector generator

import argparse
import random
import sys
from itertools import permutations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rcn_model import reduce_bf16  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = ROOT / "tests" / "cases" / "fp_vectors.txt"
COMMAND = "python3 model/gen_fp_vectors.py"
SEED = 0x5EED_0F16
RANDOM_LINES = 180
ORDERS = list(permutations(range(4)))

# BF16 values
POS_ZERO = 0x0000
NEG_ZERO = 0x8000
ONE = 0x3F80
NEG_ONE = 0xBF80
TWO = 0x4000
POS_INF = 0x7F80
NEG_INF = 0xFF80
QNAN = 0x7FC0
MAX = 0x7F7F
NEG_MAX = 0xFF7F
MIN_NORMAL = 0x0080


def results(mask, inputs):
    row = []
    for order in ORDERS:
        members = [inputs[die] for die in order if (mask >> die) & 1]
        row.append(reduce_bf16(members))
    return row


def line(mask, inputs):
    inputs = [value if (mask >> die) & 1 else 0 for die, value in enumerate(inputs)]
    fields = [f"{mask:x}"] + [f"{value:04x}" for value in inputs]
    fields += [f"{value:04x}" for value in results(mask, inputs)]
    return " ".join(fields)


def spread(values):
    # place two to four values on the lowest dies, then on every mask of that size
    cases = []
    count = len(values)
    for mask in range(1, 16):
        if bin(mask).count("1") != count:
            continue
        inputs = [0] * 4
        members = [die for die in range(4) if (mask >> die) & 1]
        for die, value in zip(members, values):
            inputs[die] = value
        cases.append((mask, inputs))
    return cases


def corner_cases():
    groups = []

    # single members pass through, flushed and made quiet
    for value in (ONE, NEG_ZERO, 0x0001, 0x807F, 0x7F81, 0xFFC1, QNAN, NEG_INF, MAX, MIN_NORMAL):
        groups.append([(1 << (value % 4), [value] * 4)])

    # zeros of both signs
    groups.append(spread([POS_ZERO, NEG_ZERO]))
    groups.append(spread([NEG_ZERO, NEG_ZERO]))
    groups.append(spread([NEG_ZERO, NEG_ZERO, NEG_ZERO, NEG_ZERO]))
    groups.append(spread([NEG_ZERO, NEG_ZERO, POS_ZERO]))
    groups.append(spread([NEG_ZERO, 0x8001, 0x807F]))

    # denormal inputs flush to zero of their sign
    groups.append(spread([0x0001, 0x8001]))
    groups.append(spread([0x007F, ONE]))
    groups.append(spread([0x807F, 0x807F, 0x8040]))
    groups.append(spread([0x0040, NEG_ZERO]))

    # denormals beside small normal values, which they would move if kept
    groups.append(spread([MIN_NORMAL, 0x007F]))
    groups.append(spread([0x8100, 0x8001]))
    groups.append(spread([0x0081, 0x807F]))
    groups.append(spread([0x0100, 0x0040, 0x0001]))

    # sums that fall below the normal range
    groups.append(spread([0x0081, 0x8080]))
    groups.append(spread([0x0080, 0x8081]))
    groups.append(spread([0x0081, 0x8080, 0x0080]))
    groups.append(spread([0x00FF, 0x80FE, 0x8001]))

    # NaN inputs of every kind
    groups.append(spread([QNAN, ONE]))
    groups.append(spread([0x7F81, NEG_ONE, ONE]))
    groups.append(spread([0xFFC1, POS_INF, NEG_INF, ONE]))
    groups.append(spread([0x7FFF, POS_ZERO]))

    # infinities of equal and opposite signs
    groups.append(spread([POS_INF, POS_INF]))
    groups.append(spread([NEG_INF, NEG_INF, NEG_MAX]))
    groups.append(spread([POS_INF, NEG_INF]))
    groups.append(spread([POS_INF, NEG_MAX, NEG_MAX, NEG_INF]))
    groups.append(spread([POS_INF, NEG_MAX, NEG_MAX]))

    # exact cancellation gives +0
    groups.append(spread([ONE, NEG_ONE]))
    groups.append(spread([0xC2F7, 0x42F7, NEG_ZERO]))
    groups.append(spread([MAX, NEG_MAX]))
    groups.append(spread([0x3F81, 0xBF80, 0xBC00]))

    # order decides the rounding
    groups.append(spread([ONE, 0x3B80, 0x3380, 0x3380]))
    groups.append(spread([0x4B80, ONE, ONE]))
    groups.append(spread([0x4B80, 0xBF80, 0x3F00, 0x3F00]))
    groups.append(spread([0x4C00, 0x4000, 0xBF80, 0x3F80]))

    # overflow to infinity, in FP32 and in the BF16 rounding
    groups.append(spread([MAX, MAX]))
    groups.append(spread([NEG_MAX, NEG_MAX, MAX]))
    groups.append(spread([MAX, 0x7B00]))
    groups.append(spread([MAX, 0x7A80]))
    groups.append(spread([NEG_MAX, 0xFB00]))
    groups.append(spread([MAX, MAX, NEG_MAX, NEG_MAX]))

    # near the BF16 rounding boundary
    groups.append(spread([ONE, 0x3B80]))
    groups.append(spread([0x3F81, 0x3B80]))
    groups.append(spread([ONE, 0x3B80, 0x3380]))
    groups.append(spread([ONE, 0x3B80, 0xB380]))
    groups.append(spread([0x3F81, 0x3B7F]))
    groups.append(spread([0xBF80, 0xBB80, 0xB300]))

    # an FP32 tie on the running sum's guard bit that lands on a BF16 tie, one
    # for each shift of the smaller operand that keeps the BF16 result even
    for shift in range(1, 7):
        groups.append(spread([ONE | (1 << (shift - 1)), (103 + shift) << 7, (127 + shift) << 7]))

    # carries into the exponent
    groups.append(spread([0x3FFF, 0x3B80]))
    groups.append(spread([0x3FFF, 0x3C00]))
    groups.append(spread([ONE, ONE, ONE, ONE]))
    groups.append(spread([0x3FFF, 0x3FFF, 0x3FFF, 0x3FFF]))
    groups.append(spread([0x7F00, 0x7F00]))

    # magnitudes far apart
    groups.append(spread([0x7F00, 0x0080]))
    groups.append(spread([0x4B80, 0x3300, 0x3300, 0x3300]))

    # a running sum with one exponent bit set, so that the zero test of the
    # running sum sees each exponent bit alone
    for bit in range(8):
        value = (1 << bit) << 7
        cases = spread([value, value])
        groups.append([cases[bit % len(cases)]])

    # cancellation of a running sum that holds FP32 bits below the BF16
    # fraction, leaving 10 leading zeros in the near path's difference
    groups.append(spread([ONE, 0x3A80, NEG_ONE]))

    # An FP32 tie on the addend's guard bit after a carry. The addend's
    # fraction bit 2 lies above the guard, so it must not set the sticky bit,
    # and the tie lands on a BF16 tie that stays even.
    groups.append(spread([0x3FFC, 0x3400, 0x3E84]))

    # The running sum's bit 10 alone lies below the round bit when a larger
    # addend is added 13 exponents up. It must set the sticky bit, so that the
    # FP32 sum rounds up and the last addend moves it just past a BF16 tie.
    groups.append([(0xF, [0x3900, 0x33A0, ONE, 0x3B78])])

    return [case for group in groups for case in group]


def random_value(rng):
    kind = rng.random()
    if kind < 0.60:
        sign = rng.getrandbits(1) << 15
        exponent = rng.randint(0x78, 0x86)
        return sign | (exponent << 7) | rng.getrandbits(7)
    if kind < 0.85:
        return rng.getrandbits(16)
    return rng.choice([POS_ZERO, NEG_ZERO, POS_INF, NEG_INF, QNAN, 0x7F81, MAX, NEG_MAX,
                       MIN_NORMAL, 0x8080, 0x0001, 0x807F, ONE, NEG_ONE, TWO])


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        mask = rng.randint(1, 15)
        kind = rng.random()
        if kind < 0.45:
            # a BF16 tie on a large value, moved or not by tiny values that
            # FP32 rounds away in some orders
            exponent = rng.randint(0x78, 0x88)
            sign = rng.getrandbits(1) << 15
            inputs = [sign | (exponent << 7) | (rng.getrandbits(7) & 0x7E),
                      sign | ((exponent - 8) << 7)]
            for _ in range(2):
                tiny_sign = sign if rng.random() < 0.8 else sign ^ 0x8000
                inputs.append(tiny_sign | ((exponent - 24) << 7) | rng.choice([0, 0, 0, 1]))
            rng.shuffle(inputs)
            mask = rng.choice([7, 11, 13, 14] + [15] * 12)
        elif kind < 0.65:
            # values of one exponent, often cancelling
            exponent = rng.randint(0x70, 0x8F)
            inputs = [(rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7) for _ in range(4)]
        else:
            inputs = [random_value(rng) for _ in range(4)]
        cases.append((mask, inputs))
    return cases


def generate():
    rng = random.Random(SEED)
    lines = [
        f"# generated by {COMMAND}, do not edit",
        "# mask in0 in1 in2 in3 r0 .. r23, in hex",
        "# r<p> sums the members in the order of permutation p of (0,1,2,3), lexicographic",
    ]
    cases = corner_cases()
    lines += [line(mask, inputs) for mask, inputs in cases]
    lines += [line(mask, inputs) for mask, inputs in random_cases(rng, RANDOM_LINES)]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", type=Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    text = generate()
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    count = sum(1 for row in text.splitlines() if not row.startswith("#"))
    print(f"wrote {count} vectors to {arguments.output}")


if __name__ == "__main__":
    main()
