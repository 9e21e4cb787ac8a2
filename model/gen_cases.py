#!/usr/bin/env python3
# Test vector generator

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eri_model  # noqa: E402
import shells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STREAMS = 4

FACTORS = {1: [(1, 1, 1, 1)], 2: [(2, 1, 1, 1), (1, 1, 2, 1), (1, 2, 1, 1), (1, 1, 1, 2)],
           3: [(3, 1, 1, 1), (1, 1, 3, 1)], 4: [(2, 2, 1, 1), (2, 1, 2, 1), (1, 1, 2, 2), (1, 2, 1, 2)],
           8: [(2, 2, 2, 1), (2, 1, 2, 2), (1, 2, 2, 2), (2, 2, 1, 2)]}


def contracted(rng, cls, primitives):
    lengths = rng.choice(FACTORS[primitives])
    centres = [rng.choice(shells.ATOMS) for _ in range(4)]
    members = [shells.shell(l, n, centre, rng.randrange(3)) for l, n, centre in zip(cls, lengths, centres)]
    return shells.Quartet(members)


def cost(quartet):
    counts = eri_model.op_count(quartet.cls)
    return len(quartet.primitives) * (counts["setup"] + counts["vrr"]) + counts["hrr"]


# Record order


def balance(quartets):
    """Streams for the quartets, largest first onto the least loaded stream."""
    load = [0] * STREAMS
    streams = [0] * len(quartets)
    for index in sorted(range(len(quartets)), key=lambda n: -cost(quartets[n])):
        stream = min(range(STREAMS), key=lambda s: (load[s], s))
        streams[index] = stream
        load[stream] += cost(quartets[index])
    return streams


def quartet_records(quartet, tag):
    count = len(quartet.words)
    records = [eri_model.header_record(tag, quartet.cls, count, quartet.ab_words, quartet.cd_words)]
    for index, words in enumerate(quartet.words):
        records.append(eri_model.primitive_record(tag, int(index == count - 1), words))
    return records


def interleaved(quartets):
    """Round robin, one record per stream in turn, each stream's quartets in their own order."""
    streams = balance(quartets)
    queues = [[] for _ in range(STREAMS)]
    for index, quartet in enumerate(quartets):
        tag = index << 2 | streams[index]
        queues[streams[index]].append((tag, quartet_records(quartet, tag)))
    flat = [[(tag, n == 0, record) for tag, records in queue for n, record in enumerate(records)] for queue in queues]
    order = []
    position = [0] * STREAMS
    while any(position[s] < len(flat[s]) for s in range(STREAMS)):
        for s in range(STREAMS):
            if position[s] < len(flat[s]):
                order.append(flat[s][position[s]])
                position[s] += 1
    return order


def in_order(quartets):
    order = []
    for index, quartet in enumerate(quartets):
        tag = index << 2 | index % STREAMS
        order += [(tag, n == 0, record) for n, record in enumerate(quartet_records(quartet, tag))]
    return order


# Scenarios


def workload(rng):
    sizes = [1] * 10 + [2] * 8 + [3] * 4 + [4] * 6
    rng.shuffle(sizes)
    return interleaved([contracted(rng, (2, 2, 2, 2), k) for k in sizes])


def classes(rng):
    members = eri_model.all_classes()
    rng.shuffle(members)
    return interleaved([contracted(rng, cls, 1 + n % 2) for n, cls in enumerate(members)])


def inorder(rng):
    plan = [((2, 2, 2, 2), 4), ((1, 0, 0, 0), 3), ((2, 1, 1, 1), 2), ((0, 0, 0, 0), 4), ((1, 1, 1, 0), 3),
            ((2, 2, 1, 1), 1), ((2, 0, 2, 0), 2), ((1, 1, 1, 1), 4), ((2, 2, 2, 1), 2), ((0, 0, 1, 0), 1),
            ((2, 1, 2, 1), 3), ((1, 0, 1, 0), 2)]
    return in_order([contracted(rng, cls, k) for cls, k in plan])


def boys_edge(rng):
    # Tight s primitives keep the centres a few bohr apart at large T.
    ss_values = [0.0, -0.0, 1.0e-30, 1.0e-42, 31.9, 31.94, 31.99, 32.0, 33.0, 1.0e5, 1.0e6, -1.0,
                 math.inf, math.nan]
    quartets = []
    for target in ss_values:
        tight = not math.isfinite(target) or abs(target) >= 100
        choice = 3 if tight else rng.randrange(3)
        members = shells.place_for_t((0, 0, 0, 0), (1, 1, 1, 1), target if math.isfinite(target) else 1.0e6,
                                     (choice,) * 4)
        quartets.append(shells.Quartet(members, t_override=target))
    for target in (0.0, 31.94, 31.99, 32.0, 100.0):
        members = shells.place_for_t((2, 2, 2, 2), (1, 1, 1, 1), target)
        quartets.append(shells.Quartet(members, t_override=target))

    # NaN and infinite T in classes whose lanes run FMAs on the NaN
    for momenta in ((1, 0, 0, 0), (1, 1, 0, 0), (1, 1, 1, 1), (2, 0, 0, 0), (2, 1, 0, 0), (1, 0, 1, 1)) * 2:
        members = shells.place_for_t(momenta, (1, 1, 1, 1), 1.0e6)
        quartets.append(shells.Quartet(members, t_override=math.nan if len(quartets) % 2 else math.inf))

    # Two primitives that nearly cancel, so the accumulator normalizes across many bit positions
    for depth in (2, 5, 9, 14, 19, 23):
        momenta = (0, 0, 0, 0) if depth % 2 else (1, 1, 1, 1)
        quartet = shells.Quartet(shells.place_for_t(momenta, (2, 1, 1, 1), 3.0))
        second = dict(quartet.primitives[0])
        second["K"] = -quartet.primitives[0]["K"] * (1 - 2.0 ** -depth)
        quartet.primitives[1] = second
        quartet.words = [[shells.f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS]
                         for fields in quartet.primitives]
        quartets.append(quartet)

    # Sweep every entry of the reciprocal square root seed table, eight primitives to a quartet
    sweep = [2.0 ** exponent * (1 + (fraction + 0.5) / 64) for exponent in (5, 6) for fraction in range(64)]
    for start in range(0, len(sweep), 8):
        members = shells.place_for_t((0, 0, 0, 0), (2, 2, 2, 1), sweep[start], (3,) * 4)
        quartet = shells.Quartet(members)
        for fields, target in zip(quartet.primitives, sweep[start:start + 8]):
            fields["T"] = target
        quartet.words = [[shells.f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS]
                         for fields in quartet.primitives]
        quartets.append(quartet)

    # Infinite and near-overflow prefactors, and a long P-A against a large one, so the lanes' FMAs and
    # the accumulator meet infinities and overflow
    far = {"PA_x": 4.0, "PA_y": -4.0, "PA_z": 4.0}
    for momenta, lengths, target, prefactor, changes in (((1, 0, 1, 0), (2, 1, 1, 1), 3.0, math.inf, {}),
                                                         ((1, 0, 1, 0), (2, 1, 1, 1), 3.0, -math.inf, {}),
                                                         ((0, 0, 0, 0), (3, 1, 1, 1), 0.0, 3.0e38, {}),
                                                         ((1, 0, 0, 0), (2, 1, 1, 1), 0.5, 3.0e38, far)):
        quartet = shells.Quartet(shells.place_for_t(momenta, lengths, target), t_override=target)
        for fields in quartet.primitives:
            fields["K"] = prefactor
            fields.update(changes)
        quartet.words = [[shells.f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS]
                         for fields in quartet.primitives]
        quartets.append(quartet)
    return interleaved(quartets)


def small(rng):
    plan = [((0, 0, 0, 0), 1), ((1, 0, 1, 0), 2), ((1, 1, 1, 1), 1), ((2, 1, 2, 0), 2), ((2, 2, 2, 2), 1),
            ((2, 0, 0, 0), 3)]
    return interleaved([contracted(rng, cls, k) for cls, k in plan])


def streams(rng):
    # Stream 0 opens new quartets while streams 1 to 3 still have primitives to send.
    quartets = [contracted(rng, (2, 2, 2, 2), k) for k in (2, 8, 8, 8, 2, 1)]
    order = []
    queues = [[] for _ in range(STREAMS)]
    for index, stream in enumerate((0, 1, 2, 3, 0, 0)):
        tag = index << 2 | stream
        queues[stream] += [(tag, n == 0, record) for n, record in enumerate(quartet_records(quartets[index], tag))]
    while any(queues):
        for queue in queues:
            if queue:
                order.append(queue.pop(0))
    return order


def fill(rng):
    # Four rounds of six (ss|ss), a (ps|ss) and an (ss|ss) on stream 0, one round for each lane, fill
    # the lane's result FIFO behind a blocked output. An (ss|ss) quartet on each of streams 1 to 3
    # holds the lower lanes open, and four (dd|dp) quartets end the scenario.
    rounds = [(0, 0, 0, 0)] * 6 + [(1, 0, 0, 0), (0, 0, 0, 0)]
    plan = [(cls, 0) for _ in range(4) for cls in rounds]
    plan += [((0, 0, 0, 0), stream) for stream in (1, 2, 3)]
    plan += [((2, 2, 2, 1), stream) for stream in range(STREAMS)]
    order = []
    for index, (cls, stream) in enumerate(plan):
        tag = index << 2 | stream
        order += [(tag, n == 0, record) for n, record in enumerate(quartet_records(contracted(rng, cls, 1), tag))]
    return order


def fma_edge(rng):
    # An infinite P-Q makes the set-up of W-Q compute -inf + inf, which must give NaN.
    quartet = shells.Quartet(shells.place_for_t((0, 0, 1, 0), (1, 1, 1, 1), 1.0))
    quartet.primitives[0].update({"PQ_x": math.inf, "PQ_y": -math.inf, "PQ_z": math.inf})
    quartet.words = [[shells.f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS]
                     for fields in quartet.primitives]
    quartets = [quartet]

    # A prefactor of 2^-145 leaves subnormal sums, and short A-B and C-D round the horizontal recurrence
    # to zeros of either sign. Some outputs add a product of -0 to -0 and must stay -0.
    quartet = shells.Quartet(shells.place_for_t((2, 2, 1, 1), (1, 1, 1, 1), 1.0))
    quartet.primitives[0]["K"] = 2.0 ** -145
    quartet.words = [[shells.f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS]
                     for fields in quartet.primitives]
    quartet.ab_words = [shells.f32(x) for x in (0.25, -0.25, 0.25)]
    quartet.cd_words = [shells.f32(x) for x in (-0.25, 0.25, -0.25)]
    quartets.append(quartet)
    return in_order(quartets)


def acc_drain(rng):
    # A lane keeps its ring and chain counters from one quartet to the next. This mix of primitive
    # counts, sent to lane 0 one quartet at a time, brings the sixth quartet's last walk to a schedule
    # in which the lane must wait for the accumulator's last add before it streams.
    return in_order([contracted(rng, (1, 0, 2, 0), k) for k in (1, 2, 3, 4, 1, 2, 3, 4)])


def lane_cycles(rng):
    # Quartets that the testbench sends one at a time to lane 0 and holds to their measured cycles
    plan = [((2, 1, 1, 1), 1), ((2, 2, 1, 1), 1), ((1, 1, 2, 1), 1)]
    return in_order([contracted(rng, cls, k) for cls, k in plan])



def capture_drain(rng):
    # Seed a generator of its own, so that the vectors do not depend on the scenario's place in the list.
    # An (ss|ss) quartet parks in the output FIFO, then a (ds|ds) quartet streams all of its 36 integrals
    # from the lane's sum words, which fill five bank addresses.
    own = random.Random(7301)
    return in_order([contracted(own, (0, 0, 0, 0), 1), contracted(own, (2, 0, 2, 0), 1)])



SCENARIOS = {"workload": workload, "classes": classes, "inorder": inorder, "boys_edge": boys_edge,
             "small": small, "streams": streams, "fill": fill, "fma_edge": fma_edge, "acc_drain": acc_drain,
             "lane_cycles": lane_cycles, "capture_drain": capture_drain}


# Files


def write_grid(directory, grid):
    with open(os.path.join(directory, "boys_grid.hex"), "w") as out:
        for row in grid:
            for word in row:
                out.write(f"{word:08x}\n")
    with open(os.path.join(directory, "boys_seed.hex"), "w") as out:
        for entry in eri_model.SEED_TABLE:
            out.write(f"{entry:02x}\n")


def decode_record(record):
    words = [record >> (64 + 32 * k) & 0xFFFFFFFF for k in range(14)]
    cls = eri_model.class_tuple(record >> 16 & 0xFF)
    return record & 0xF, record >> 8 & 0xFF, cls, words


def write_scenario(directory, name, order, grid):
    quartets = 0
    fmas = 0
    beats = 0
    open_quartets = {}
    expected = {}
    header_order = []

    # Rebuild every quartet from its own records so the vectors match what the engine sees.
    for tag, _, record in order:
        kind, _, cls, words = decode_record(record)
        if kind == eri_model.KIND_QUARTET:
            open_quartets[tag] = (cls, words[0:3], words[3:6], [])
            header_order.append(tag)
        else:
            open_quartets[tag][3].append(words)
            if record >> 4 & 1:
                cls, ab, cd, prims = open_quartets.pop(tag)
                integrals = eri_model.quartet(cls, ab, cd, prims, grid)
                expected[tag] = eri_model.output_beats(tag, cls, integrals)
                quartets += 1
                fmas += eri_model.scenario_fmas(cls, len(prims))
    if open_quartets:
        raise RuntimeError(f"{name}: quartets left open")

    with open(os.path.join(directory, f"{name}.rec"), "w") as out:
        for _, _, record in order:
            for first, data in eri_model.record_beats(record):
                out.write(f"{first:x}{data:064x}\n")
    with open(os.path.join(directory, f"{name}.exp"), "w") as out:
        for tag in header_order:
            for flags, data in expected[tag]:
                out.write(f"{flags:x}{data:032x}\n")
                beats += 1
    with open(os.path.join(directory, f"{name}.txt"), "w") as out:
        out.write(f"quartets {quartets}\nfmas {fmas}\nbeats {beats}\n")
    return quartets, len(order), fmas, beats


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    grid = eri_model.make_grid()
    write_grid(directory, grid)
    print(f"boys_grid.hex: {len(grid) * len(grid[0])} words")
    summary = []
    for index, (name, build) in enumerate(SCENARIOS.items()):
        start = time.time()
        rng = random.Random(1000 + index)
        quartets, records, fmas, beats = write_scenario(directory, name, build(rng), grid)
        cycles = fmas / eri_model.FMA_PIPES / STREAMS
        print(f"{name}: {quartets} quartets, {records} records, {beats} beats, {fmas} FMAs, "
              f"about {cycles:.0f} cycles on four lanes, {time.time() - start:.1f} s")
        summary.append((name, quartets, records, beats, fmas))
    return summary


def check(directory):
    """Regenerate into a scratch directory and compare with the committed vectors and the op table."""
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        for name in sorted(os.listdir(scratch)):
            committed = os.path.join(directory, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(scratch, name), shallow=False):
                print(f"FAIL: {name} differs from a fresh generation")
                failures += 1
    with open(os.path.join(ROOT, "doc", "model.rst")) as document:
        if eri_model.op_table() not in document.read():
            print("FAIL: the operation table in the reference model guide is stale")
            failures += 1
    print(f"check: {'pass' if failures == 0 else 'FAIL'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Generate the engine's test vectors")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="output directory")
    parser.add_argument("--check", action="store_true", help="compare the committed vectors with a fresh run")
    args = parser.parse_args()
    start = time.time()
    if args.check:
        ok = check(args.out)
        print(f"done in {time.time() - start:.1f} s")
        return 0 if ok else 1
    generate(args.out)
    print(f"done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
