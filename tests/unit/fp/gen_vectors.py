#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : FP unit test vectors from the reference model
# ---------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp32  # noqa: E402

EDGE_VALUES = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000,
    0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x3F800000,
    0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x3F000000,
    0x4B800000, 0x33800000, 0x34000000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x5F800000, 0x1F800000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001,
]


def random_normal(rng, low=1, high=254):
    return (rng.randrange(2) << 31) | (rng.randrange(low, high + 1) << 23) | rng.randrange(1 << 23)


def random_operand(rng):
    kind = rng.randrange(12)
    if kind == 0:
        return rng.choice(EDGE_VALUES)
    if kind == 1:
        return random_normal(rng, 1, 40)
    if kind == 2:
        return random_normal(rng, 215, 254)
    if kind == 3:
        return rng.getrandbits(32)
    return random_normal(rng, 100, 154)


def fma_operands(rng, count):
    # edge grid
    for a in EDGE_VALUES:
        for b in EDGE_VALUES:
            for c in EDGE_VALUES:
                yield a, b, c

    # random operands, near cancellation, near alignment limits
    for _ in range(count):
        kind = rng.randrange(8)
        a = random_operand(rng)
        b = random_operand(rng)
        if kind == 0:
            product = fp32.mul(a, b)
            c = fp32.neg(product) ^ rng.randrange(8) if fp32.is_normal(product) else random_operand(rng)
        elif kind == 1:
            a = random_normal(rng, 100, 154)
            b = random_normal(rng, 100, 154)
            shift = rng.randrange(-30, 80)
            exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 100 - shift
            c = random_normal(rng, 1, 254)
            if 1 <= exponent <= 254:
                c = (c & 0x807FFFFF) | (exponent << 23)
        elif kind == 2:
            a = random_normal(rng, 40, 90)
            b = random_normal(rng, 40, 90)
            c = random_normal(rng, 1, 4) if rng.randrange(2) else rng.choice((0, 0x80000000))
        else:
            c = random_operand(rng)
        yield a, b, c


def pivot_operands(rng, count):
    specials = EDGE_VALUES + [0xBF800000, 0x80000001]
    for x in specials:
        yield 0, x, 0
    for a in specials:
        for b in specials:
            yield 1, a, b
    for _ in range(count):
        yield 0, random_normal(rng) & 0x7FFFFFFF, 0
    for _ in range(count):
        yield 1, random_operand(rng), random_operand(rng)
    for _ in range(count):
        yield 1, random_normal(rng, 30, 224), random_normal(rng, 97, 157)


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("%032x\n" % len(lines))
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fma", type=int, default=24000)
    parser.add_argument("--pivot", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    lines = []
    for a, b, c in fma_operands(rng, args.fma):
        lines.append("%08x%08x%08x%08x" % (a, b, c, fp32.fma(a, b, c)))
    write_hex(os.path.join(args.out, "fma.hex"), lines)

    lines = []
    for op, a, b in pivot_operands(rng, args.pivot):
        expected = fp32.div(a, b) if op else fp32.rsqrt(a)
        lines.append("%08x%08x%08x%08x" % (op, a, b, expected))
    write_hex(os.path.join(args.out, "pivot.hex"), lines)


if __name__ == "__main__":
    main()
