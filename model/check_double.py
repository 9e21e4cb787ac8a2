#!/usr/bin/env python3
# Double-precision check of the reference model

import argparse
import math
import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eri_model  # noqa: E402
import shells  # noqa: E402

try:
    import mpmath
except ImportError:
    print("FAIL: mpmath is needed for the high-precision Boys reference")
    sys.exit(1)

mpmath.mp.dps = 40

BOYS_RELATIVE = 4.0e-6
BOYS_ABSOLUTE = 8 * 2.0 ** -149
INTEGRAL_RELATIVE = 2.0e-5
FP_CASES = 20000
BOYS_SAMPLES = 6000
EDGE_T = [0.0, 1.0e-30, 1.0e-42, 0.0625, 31.9, 31.94, 31.99, 31.999998, 32.0, 33.0, 100.0, 1.0e5, 1.0e6]


# Binary32 values as exact rationals


def decode(bits):
    sign = -1 if bits >> 31 else 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return None if fraction else ("inf", sign)
    if exponent == 0:
        return sign * Fraction(fraction, 2 ** 149)
    return sign * Fraction(fraction + 2 ** 23) * Fraction(2) ** (exponent - 150)


def nearest(value):
    """Binary32 nearest to a nonzero rational by bisection over the bit patterns."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    low, high = 0, 0x7F800000
    while high - low > 1:
        middle = (low + high) // 2
        if decode(middle) <= magnitude:
            low = middle
        else:
            high = middle
    below = decode(low)
    above = decode(high) if high < 0x7F800000 else Fraction(2) ** 128
    midpoint = (below + above) / 2
    if magnitude > midpoint or (magnitude == midpoint and low & 1):
        low = high
    return sign | low


def exact_fma(a, b, c):
    x, y, z = decode(a), decode(b), decode(c)
    if x is None or y is None or z is None:
        return eri_model.NAN
    infinite = [v for v in (x, y) if isinstance(v, tuple)]
    if infinite:
        if any(not isinstance(v, tuple) and v == 0 for v in (x, y)):
            return eri_model.NAN
        sign = (1 if isinstance(x, tuple) and x[1] > 0 or not isinstance(x, tuple) and x > 0 else -1)
        sign *= (1 if isinstance(y, tuple) and y[1] > 0 or not isinstance(y, tuple) and y > 0 else -1)
        if isinstance(z, tuple) and z[1] != sign:
            return eri_model.NAN
        return 0x7F800000 if sign > 0 else 0xFF800000
    if isinstance(z, tuple):
        return 0x7F800000 if z[1] > 0 else 0xFF800000
    product = x * y
    total = product + z
    if total == 0:
        if product == 0 and z == 0:
            product_negative = (a >> 31) ^ (b >> 31)
            return 0x80000000 if product_negative and c >> 31 else 0
        return 0
    return nearest(total)


def random_word(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x00000001,
                           0x007FFFFF, 0x00800000, 0x7F7FFFFF, 0x3F800000])
    if choice < 0.25:
        return rng.getrandbits(1) << 31 | rng.randrange(0, 0x7FFFFF + 1) | rng.randrange(0, 24) << 23
    if choice < 0.35:
        return rng.getrandbits(32)
    return rng.getrandbits(1) << 31 | rng.randrange(100, 154) << 23 | rng.getrandbits(23)


def check_arithmetic(rng):
    print("arithmetic: fma, mul and add against exact rationals")
    failures = 0
    for n in range(FP_CASES):
        a, b, c = random_word(rng), random_word(rng), random_word(rng)
        if n % 4 == 1:
            with numpy.errstate(all="ignore"):
                product = numpy.float32(eri_model.to_float(a)) * numpy.float32(eri_model.to_float(b))
            c = eri_model.to_bits(-float(product))
        if n % 4 == 2:
            c = eri_model.NEGATIVE_ZERO
        expected = exact_fma(a, b, c)
        got = eri_model.fma(a, b, c)
        if got != expected:
            failures += 1
            if failures < 5:
                print(f"  fma {a:08x} {b:08x} {c:08x}: model {got:08x}, exact {expected:08x}")
        if eri_model.mul(a, b) != exact_fma(a, b, eri_model.NEGATIVE_ZERO):
            failures += 1
        with numpy.errstate(all="ignore"):
            total = numpy.float32(eri_model.to_float(a)) + numpy.float32(eri_model.to_float(c))
        if eri_model.add(a, c) != eri_model.to_bits(float(total)):
            failures += 1
            if failures < 5:
                print(f"  add {a:08x} {c:08x}: model {eri_model.add(a, c):08x}")
    print(f"  {FP_CASES} cases, {failures} mismatches")
    return failures == 0


# Boys function reference


def boys_reference(order, t):
    t = mpmath.mpf(t)
    if t == 0:
        return mpmath.mpf(1) / (2 * order + 1)
    return mpmath.gammainc(order + mpmath.mpf(0.5), 0, t) / (2 * t ** (order + mpmath.mpf(0.5)))


def exact(value):
    mantissa, exponent = mpmath.mpf(value).man_exp
    return Fraction(int(mantissa)) * Fraction(2) ** int(exponent)


def check_grid(grid):
    print("grid: every word against a correctly rounded reference")
    mismatches = 0
    for k in range(eri_model.GRID_POINTS):
        point = mpmath.mpf(k) / 8
        expected = [boys_reference(8 + j, point) for j in range(5)] + [mpmath.exp(-point)]
        for column in range(8):
            word = grid[k][column]
            if column >= 6:
                want = 0
            else:
                want = eri_model.round_fraction(exact(expected[column]))
            if word != want:
                mismatches += 1
                if mismatches < 5:
                    print(f"  point {k} column {column}: {word:08x}, reference {want:08x}")
    print(f"  2048 words, {mismatches} mismatches")
    return mismatches == 0


def check_seed():
    print("seed table: entries and seed accuracy")
    ok = True
    worst = 0.0
    for index, entry in enumerate(eri_model.SEED_TABLE):
        parity, q = divmod(index, 64)
        want = int(mpmath.nint(256 / mpmath.sqrt(2 ** parity * (1 + (q + mpmath.mpf(0.5)) / 64))))
        if entry != want or not 128 <= entry <= 255:
            ok = False
            print(f"  entry {index}: {entry}, reference {want}")
        for corner in (0, 1):
            t = 2.0 ** (6 + parity) * (1 + (q + corner) / 64.0)
            seed = eri_model.seed(eri_model.to_bits(t))
            worst = max(worst, abs(seed * math.sqrt(t) - 1))
    print(f"  worst seed relative error {worst:.3e} (limit 1e-2)")
    return ok and worst < 1e-2


def boys_samples(rng):
    samples = list(EDGE_T)
    samples += [k / 8.0 for k in range(256)]
    samples += [k / 8.0 + 1 / 16.0 for k in range(256)]
    samples += [k / 8.0 - 2.0 ** -26 * max(k, 1) for k in range(1, 256)]
    samples += [rng.uniform(0, 40) for _ in range(BOYS_SAMPLES // 2)]
    samples += [10 ** rng.uniform(-8, 6) for _ in range(BOYS_SAMPLES // 2)]
    return sorted({eri_model.to_bits(float(numpy.float32(t))) for t in samples if 0 <= t <= 1e6})


def check_boys(grid, rng):
    print("Boys function: K = 1 against the reference over T from 0 to 1e6")
    worst = [0.0] * eri_model.BOYS_ORDERS
    where = [0.0] * eri_model.BOYS_ORDERS
    failures = 0
    one = eri_model.to_bits(1.0)
    samples = boys_samples(rng)
    for t_bits in samples:
        t = eri_model.to_float(t_bits)
        got = [eri_model.to_float(word) for word in eri_model.boys(t_bits, one, grid)]
        for m in range(eri_model.BOYS_ORDERS):
            reference = float(boys_reference(m, t))
            error = abs(got[m] - reference)
            if not error <= BOYS_RELATIVE * abs(reference) + BOYS_ABSOLUTE:
                failures += 1
                if failures < 5:
                    print(f"  T {t!r} m {m}: model {got[m]!r}, reference {reference!r}")
            if reference > 1e-30:
                relative = error / reference
                if relative > worst[m]:
                    worst[m], where[m] = relative, t
    for t in EDGE_T:
        t_bits = eri_model.to_bits(float(numpy.float32(t)))
        got = [eri_model.to_float(word) for word in eri_model.boys(t_bits, one, grid)]
        errors = []
        for m in range(eri_model.BOYS_ORDERS):
            reference = float(boys_reference(m, eri_model.to_float(t_bits)))
            errors.append(abs(got[m] - reference) / reference if reference > 1e-30 else 0.0)
        print(f"  edge T = {t:<12.8g} max relative error over F_0 to F_8 {max(errors):.3e}")
    for m in range(eri_model.BOYS_ORDERS):
        print(f"  F_{m}: max relative error {worst[m]:.3e} at T = {where[m]:.6g}")
    print(f"  {len(samples)} values of T, {failures} outside the tolerance")

    specials = {"+inf": 0x7F800000, "NaN": 0x7FC00000, "-1": eri_model.to_bits(-1.0), "-inf": 0xFF800000}
    for name, t_bits in specials.items():
        if eri_model.boys(t_bits, one, grid) != [eri_model.NAN] * 9:
            failures += 1
            print(f"  T {name} does not give the NaN")
    if eri_model.boys(eri_model.NEGATIVE_ZERO, one, grid) != eri_model.boys(0, one, grid):
        failures += 1
        print("  T = -0 differs from T = 0")
    return failures == 0


# Integrals by McMurchie-Davidson in double precision


def hermite_expansion(i, j, alpha, beta, separation):
    p = alpha + beta
    mu = alpha * beta / p
    memo = {}

    def e(i, j, t):
        if t < 0 or t > i + j or i < 0 or j < 0:
            return 0.0
        key = (i, j, t)
        if key in memo:
            return memo[key]
        if i == 0 and j == 0:
            value = math.exp(-mu * separation * separation)
        elif j == 0:
            value = (e(i - 1, j, t - 1) / (2 * p) - mu * separation / alpha * e(i - 1, j, t)
                     + (t + 1) * e(i - 1, j, t + 1))
        else:
            value = (e(i, j - 1, t - 1) / (2 * p) + mu * separation / beta * e(i, j - 1, t)
                     + (t + 1) * e(i, j - 1, t + 1))
        memo[key] = value
        return value

    return [e(i, j, t) for t in range(i + j + 1)]


def hermite_tuples(total):
    return [(t, u, v) for t in range(total + 1) for u in range(total + 1 - t) for v in range(total + 1 - t - u)]


def pair_matrix(la, lb, alpha, beta, centre_a, centre_b, tuples):
    rows = []
    for a in eri_model.components(la):
        for b in eri_model.components(lb):
            per_axis = [hermite_expansion(a[i], b[i], alpha, beta, centre_a[i] - centre_b[i]) for i in range(3)]
            row = []
            for t, u, v in tuples:
                ok = t < len(per_axis[0]) and u < len(per_axis[1]) and v < len(per_axis[2])
                row.append(per_axis[0][t] * per_axis[1][u] * per_axis[2][v] if ok else 0.0)
            rows.append(row)
    return numpy.array(rows)


def coulomb_hermite(total, alpha, separation):
    t_value = alpha * sum(x * x for x in separation)
    boys = [float(boys_reference(n, t_value)) for n in range(total + 1)]
    memo = {}

    def r(t, u, v, n):
        if t < 0 or u < 0 or v < 0:
            return 0.0
        key = (t, u, v, n)
        if key in memo:
            return memo[key]
        if t == u == v == 0:
            value = (-2 * alpha) ** n * boys[n]
        elif t > 0:
            value = (t - 1) * r(t - 2, u, v, n + 1) + separation[0] * r(t - 1, u, v, n + 1)
        elif u > 0:
            value = (u - 1) * r(t, u - 2, v, n + 1) + separation[1] * r(t, u - 1, v, n + 1)
        else:
            value = (v - 1) * r(t, u, v - 2, n + 1) + separation[2] * r(t, u, v - 1, n + 1)
        memo[key] = value
        return value

    return r


def reference_quartet(quartet):
    a, b, c, d = quartet.shells
    la, lb, lc, ld = quartet.cls
    bra_tuples = hermite_tuples(la + lb)
    ket_tuples = hermite_tuples(lc + ld)
    result = numpy.zeros((eri_model.integral_count(quartet.cls),))
    for fields in quartet.primitives:
        alpha, beta, gamma, delta = fields["exponents"]
        p, q = alpha + beta, gamma + delta
        centre_p = [(alpha * x + beta * y) / p for x, y in zip(a.centre, b.centre)]
        centre_q = [(gamma * x + delta * y) / q for x, y in zip(c.centre, d.centre)]
        separation = [x - y for x, y in zip(centre_p, centre_q)]
        reduced = p * q / (p + q)
        r = coulomb_hermite(la + lb + lc + ld, reduced, separation)
        coulomb = numpy.array([[(-1) ** (s[0] + s[1] + s[2]) * r(t[0] + s[0], t[1] + s[1], t[2] + s[2], 0)
                                for s in ket_tuples] for t in bra_tuples])
        bra = pair_matrix(la, lb, alpha, beta, a.centre, b.centre, bra_tuples)
        ket = pair_matrix(lc, ld, gamma, delta, c.centre, d.centre, ket_tuples)
        scale = fields["weight"] * 2 * math.pi ** 2.5 / (p * q * math.sqrt(p + q))
        result += scale * (bra @ coulomb @ ket.T).reshape(-1)
    return result


def check_quartets(grid, rng, flip_ab=False):
    print("integrals: model against McMurchie-Davidson in double precision")
    cases = []
    for n, cls in enumerate(eri_model.all_classes()):
        for lengths in ((1, 1, 1, 1), (2, 1, 1, 2) if n % 2 else (3, 1, 1, 1)):
            centres = rng.sample(shells.ATOMS, 4) if n % 3 else [shells.ATOMS[0]] * 2 + rng.sample(shells.ATOMS, 2)
            members = [shells.shell(l, k, centre, rng.randrange(3)) for l, k, centre in zip(cls, lengths, centres)]
            cases.append(shells.Quartet(members))
    for target in (0.0, 31.94, 32.0, 1.0e3):
        for cls in ((2, 2, 2, 2), (1, 0, 1, 0), (2, 1, 2, 0)):
            cases.append(shells.Quartet(shells.place_for_t(cls, (1, 1, 1, 1), target)))

    worst = 0.0
    failures = 0
    for quartet in cases:
        if flip_ab:
            quartet.ab_words = [word ^ eri_model.NEGATIVE_ZERO for word in quartet.ab_words]
        got = numpy.array([eri_model.to_float(word) for word in quartet.integrals(grid)])
        reference = reference_quartet(quartet)
        scale = numpy.max(numpy.abs(reference))
        error = numpy.max(numpy.abs(got - reference)) / scale if scale > 0 else numpy.max(numpy.abs(got))
        worst = max(worst, error)
        if not error <= INTEGRAL_RELATIVE:
            failures += 1
            print(f"  {eri_model.class_name(quartet.cls)} K={len(quartet.primitives)}: error {error:.3e}")
    print(f"  {len(cases)} quartets, max error {worst:.3e} of the largest integral, {failures} failures")
    return failures == 0


def exact_replay(grid):
    print("replay: quartets with every operation done on exact rationals")
    cases = [shells.Quartet(shells.place_for_t((0, 0, 0, 0), (1, 1, 1, 1), 1.0e-42), t_override=1.0e-42),
             shells.Quartet(shells.place_for_t((2, 2, 0, 0), (1, 1, 1, 1), 32.0), t_override=32.0),
             shells.Quartet(shells.place_for_t((0, 0, 0, 0), (1, 1, 1, 1), 1.0e6, (3, 3, 3, 3))),
             shells.Quartet([shells.shell(1, 2, shells.ATOMS[0]), shells.shell(0, 1, shells.ATOMS[1]),
                             shells.shell(1, 1, shells.ATOMS[2]), shells.shell(0, 1, shells.ATOMS[3])]),
             shells.Quartet([shells.shell(1, 1, shells.ATOMS[4]), shells.shell(1, 1, shells.ATOMS[1]),
                             shells.shell(1, 1, shells.ATOMS[2]), shells.shell(1, 1, shells.ATOMS[2])]),
             shells.Quartet([shells.shell(2, 1, shells.ATOMS[0]), shells.shell(1, 1, shells.ATOMS[1]),
                             shells.shell(2, 2, shells.ATOMS[3]), shells.shell(1, 1, shells.ATOMS[3])])]
    fast = [quartet.integrals(grid) for quartet in cases]

    def rational_fma(a, b, c):
        return eri_model.to_float(exact_fma(eri_model.to_bits(a), eri_model.to_bits(b), eri_model.to_bits(c)))

    library_fma = eri_model._fmaf
    eri_model._fmaf = rational_fma
    try:
        slow = [quartet.integrals(grid) for quartet in cases]
    finally:
        eri_model._fmaf = library_fma
    mismatches = sum(x != y for a, b in zip(fast, slow) for x, y in zip(a, b))
    print(f"  {len(cases)} quartets, {sum(len(a) for a in fast)} integrals, {mismatches} bit mismatches")
    return mismatches == 0


def main():
    parser = argparse.ArgumentParser(description="Double-precision check of the reference model")
    parser.add_argument("--perturb-grid", action="store_true",
                        help="raise one grid word by 1024 ulp to show that the check fails")
    parser.add_argument("--flip-ab", action="store_true",
                        help="negate A-B in every header to show that the integral check fails")
    parser.add_argument("--quick", action="store_true", help="fewer random cases")
    args = parser.parse_args()

    global FP_CASES, BOYS_SAMPLES
    if args.quick:
        FP_CASES, BOYS_SAMPLES = 2000, 600
    rng = random.Random(20240611)
    grid = eri_model.make_grid()
    if args.perturb_grid:
        grid[100][0] += 1024
        print("grid point 100 column 0 raised by 1024 ulp")

    print(f"tolerances: Boys {BOYS_RELATIVE:g} relative + {BOYS_ABSOLUTE:.2e} absolute, "
          f"integrals {INTEGRAL_RELATIVE:g} of the quartet's largest magnitude")
    results = {
        "arithmetic": check_arithmetic(rng),
        "grid": check_grid(grid),
        "seed": check_seed(),
        "boys": check_boys(grid, rng),
        "integrals": check_quartets(grid, rng, args.flip_ab),
        "replay": exact_replay(grid),
    }
    passed = sum(results.values())
    failed = len(results) - passed
    for name, ok in results.items():
        print(f"{name}: {'pass' if ok else 'FAIL'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
