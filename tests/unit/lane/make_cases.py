#!/usr/bin/env python3
"""Write lane testbench cases from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import eri_model as model  # noqa: E402


def random_primitive(rng):
    words = [
        model.to_bits(rng.uniform(0.0, 40.0)),
        model.to_bits(rng.uniform(0.2, 2.0)),
    ]
    words += [model.to_bits(rng.uniform(-1.5, 1.5)) for _ in range(9)]
    words += [model.to_bits(rng.uniform(0.05, 1.0)), model.to_bits(rng.uniform(0.05, 1.0)),
              model.to_bits(rng.uniform(0.05, 0.95))]
    return words


def main():
    parser = argparse.ArgumentParser(description="Lane testbench cases")
    parser.add_argument("--out", required=True, help="case file prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quartet", action="append", default=[],
                        help="class and primitive count as la,lb,lc,ld,K")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    grid = model.make_grid()

    feed = []
    expect = []
    useful = 0
    for index, spec in enumerate(args.quartet):
        la, lb, lc, ld, count = (int(x) for x in spec.split(","))
        cls = (la, lb, lc, ld)
        tag = (index * 7 + 3) & 0xFF
        ab = [model.to_bits(rng.uniform(-1.0, 1.0)) for _ in range(3)]
        cd = [model.to_bits(rng.uniform(-1.0, 1.0)) for _ in range(3)]
        prims = [random_primitive(rng) for _ in range(count)]
        records = [(model.header_record(tag, cls, count, ab, cd), None)]
        for n, prim in enumerate(prims):
            records.append((model.primitive_record(tag, int(n == count - 1), prim),
                            model.boys(prim[0], prim[1], grid)))
        for record, boys in records:
            beats = [record >> (64 * n) & ((1 << 64) - 1) for n in range(8)]
            if boys is not None:
                beats += [boys[m] for m in range(8, -1, -1)]
            feed.append(beats)
        integrals = model.quartet(cls, ab, cd, prims, grid)
        beats = model.lane_beats(tag, cls, integrals)
        for n, beat in enumerate(beats):
            expect.append((beat, int(n == len(beats) - 1)))
        useful += model.scenario_fmas(cls, count)
        print(f"quartet {index}: {model.class_name(cls)} K={count}, {len(integrals)} integrals, "
              f"{model.scenario_fmas(cls, count)} FMAs", flush=True)

    with open(args.out + ".feed", "w") as handle:
        handle.write(f"{len(feed)}\n")
        for beats in feed:
            handle.write(f"{len(beats)}\n")
            for beat in beats:
                handle.write(f"{beat:016x}\n")
    with open(args.out + ".exp", "w") as handle:
        handle.write(f"{len(expect)} {useful}\n")
        for beat, last in expect:
            handle.write(f"{beat:016x} {last}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
