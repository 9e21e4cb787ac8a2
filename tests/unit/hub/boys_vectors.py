#!/usr/bin/env python3
"""Write the grid and the Boys test vectors for the Boys unit testbench."""

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import eri_model  # noqa: E402

DIRECTED = [0.0, 1e-7, 0.0625, 0.06251, 1.0, 5.3, 31.9, 31.94, 31.99, 32.0, 33.7, 1e5, 1e6,
            float("inf"), float("nan"), -1.0]


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def t_values(count, rng):
    values = [bits(v) for v in DIRECTED]
    values += [0x80000000, 0x00000001, 0x007FFFFF, 0xFF800000, 0x7FC00001, 0xBF800000, 0x80000001]

    # Grid midpoints, the 32 boundary and the largest finite value
    for k in (0, 1, 7, 100, 254, 255):
        mid = (k + 0.5) / 8.0
        values += [bits(mid), bits(mid) - 1, bits(mid) + 1]
    values += [bits(32.0) - 1, bits(32.0) + 1, 0x7F7FFFFF, bits(64.0), bits(64.0) - 1]

    # Two thirds across 0 to 100, one third below 32 for the Taylor path
    while len(values) < count:
        top = 32.0 if len(values) % 3 == 0 else 100.0
        values.append(bits(rng.uniform(0.0, top)))
    return values


def k_value(index, rng):
    if index % 5 == 0:
        return bits(1.0)
    return bits(rng.choice([1.0, -1.0]) * rng.uniform(1e-3, 1e3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--count", type=int, default=450)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    grid = eri_model.make_grid()
    with open(os.path.join(args.out, "grid.hex"), "w") as handle:
        for row in grid:
            for word in row:
                handle.write(f"{word:08x}\n")

    ts = t_values(args.count, rng)
    invalid = 0
    large = 0
    with open(os.path.join(args.out, "vectors.hex"), "w") as handle:
        handle.write(f"{len(ts):08x}\n")
        for index, t in enumerate(ts):
            k = k_value(index, rng)
            out = eri_model.boys(t, k, grid)
            invalid += eri_model.boys_error(t)
            large += (not eri_model.boys_error(t)) and eri_model.to_float(t) >= 32.0
            # Delivery order is m = 8 down to 0
            words = [t, k, int(eri_model.boys_error(t))] + out[::-1]
            handle.write(" ".join(f"{w:08x}" for w in words) + "\n")
    print(f"boys_vectors: {len(ts)} vectors ({invalid} invalid, {large} with T >= 32) in {args.out}")


if __name__ == "__main__":
    main()
