# Sungazer-ERI reference model

import argparse
import ctypes
import ctypes.util
import math
import struct
import sys
from decimal import Decimal, localcontext, ROUND_HALF_EVEN
from fractions import Fraction
from functools import lru_cache

NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000
FMA_PIPES = 2
GRID_POINTS = 256
GRID_COLUMNS = 8
BOYS_ORDERS = 9

KIND_QUARTET = 1
KIND_PRIMITIVE = 2

# Binary32 arithmetic

# The C library's fmaf rounds once, which a float64 product followed by a
# float32 cast would not. Values stay Python floats holding binary32 numbers
# between operations, and NaN is made canonical only when bits are taken.
_libm = ctypes.CDLL(ctypes.util.find_library("m"))
_fmaf = _libm.fmaf
_fmaf.argtypes = [ctypes.c_float, ctypes.c_float, ctypes.c_float]
_fmaf.restype = ctypes.c_float


def _mul(a, b):
    return _fmaf(a, b, -0.0)


def _add(a, b):
    return _fmaf(a, 1.0, b)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def to_bits(value):
    if value != value:
        return NAN
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fma(a, b, c):
    return to_bits(_fmaf(to_float(a), to_float(b), to_float(c)))


def mul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def add(a, b):
    return to_bits(_add(to_float(a), to_float(b)))


def round_fraction(value):
    """Round an exact rational to the nearest binary32, ties to even."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = NEGATIVE_ZERO if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    quantum = max(exponent, -126) - 23
    scaled = value / Fraction(2) ** quantum
    whole, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and whole & 1):
        whole += 1

    # Carry out of the significand moves into the exponent field by itself.
    bits = ((quantum + 149) << 23) + whole
    if bits >= 0x7F800000:
        bits = 0x7F800000
    return sign | bits


def _const(value):
    return to_float(round_fraction(value))


PI_DIGITS = "3.14159265358979323846264338327950288419716939937510582097494459"


def _sqrt_pi_half():
    with localcontext() as context:
        context.prec = 60
        return Fraction(Decimal(PI_DIGITS).sqrt() / 2)


C_QUARTER = 0.25
C_THIRD = _const(Fraction(1, 3))
C_HALF = 0.5
C_SIXTH = _const(Fraction(1, 6))
C_TWENTYFOURTH = _const(Fraction(1, 24))
C_SQRT_PI_HALF = _const(_sqrt_pi_half())
C_RECIPROCAL_ODD = [_const(Fraction(1, 2 * m + 1)) for m in range(8)]

# Boys grid and seed table


def _boys_exact(order, point):
    """F_order(point) and exp(-point) to 60 digits by the series of exp(x) F_m(x)."""
    with localcontext() as context:
        context.prec = 60
        x = Decimal(point.numerator) / Decimal(point.denominator)
        term = Decimal(1) / (2 * order + 1)
        total = term
        i = 0
        while True:
            i += 1
            term = term * 2 * x / (2 * order + 2 * i + 1)
            total += term
            if term < total.scaleb(-62):
                break
        decay = (-x).exp()
        return Fraction(total * decay), Fraction(decay)


def make_grid():
    grid = []
    for k in range(GRID_POINTS):
        point = Fraction(k, 8)
        row = []
        for j in range(5):
            value, decay = _boys_exact(8 + j, point)
            row.append(round_fraction(value))
        row.append(round_fraction(decay))
        row += [0, 0]
        grid.append(row)
    return grid


def load_grid(path):
    """Grid rows from a file of 2048 hex words, point-major."""
    with open(path) as source:
        words = [int(line, 16) for line in source if line.strip()]
    if len(words) != GRID_POINTS * GRID_COLUMNS:
        raise ValueError(f"{path}: {len(words)} grid words")
    return [words[GRID_COLUMNS * k:GRID_COLUMNS * (k + 1)] for k in range(GRID_POINTS)]


def seed_table():
    """Seed mantissas S * 256 (128 to 255), index 64 j + q."""
    table = []
    with localcontext() as context:
        context.prec = 40
        for parity in range(2):
            for q in range(64):
                ratio = Decimal(2 ** parity) * (1 + (Decimal(q) + Decimal("0.5")) / 64)
                entry = (Decimal(256) / ratio.sqrt()).quantize(Decimal(1), rounding=ROUND_HALF_EVEN)
                table.append(int(entry))
    return table


SEED_TABLE = seed_table()


def seed(t_bits):
    exponent = ((t_bits >> 23) & 0xFF) - 127
    parity = exponent & 1
    q = (t_bits >> 17) & 0x3F
    return SEED_TABLE[64 * parity + q] / 256.0 * 2.0 ** (-((exponent - parity) // 2))


def boys_error(t_bits):
    """True when T is NaN, infinite or negative (not -0), which sets ERROR bit 0."""
    if (t_bits >> 23) & 0xFF == 0xFF:
        return True
    return bool(t_bits & NEGATIVE_ZERO) and t_bits != NEGATIVE_ZERO


def _boys_floats(t_bits, k_bits, grid):
    if boys_error(t_bits):
        return [math.nan] * BOYS_ORDERS
    t = to_float(t_bits)
    prefactor = to_float(k_bits)
    f = [0.0] * BOYS_ORDERS

    if t < 32.0:
        k = min(math.floor(Fraction(t) * 8 + Fraction(1, 2)), GRID_POINTS - 1)
        g0, g1, g2, g3, g4, decay_k = (to_float(word) for word in grid[k][:6])

        d = _add(k / 8.0, -t)
        u4 = _mul(d, C_QUARTER)
        u3 = _mul(d, C_THIRD)
        u2 = _mul(d, C_HALF)

        s = _fmaf(g4, u4, g3)
        s = _fmaf(s, u3, g2)
        s = _fmaf(s, u2, g1)
        f[8] = _fmaf(s, d, g0)

        p = _fmaf(C_TWENTYFOURTH, d, C_SIXTH)
        p = _fmaf(p, d, C_HALF)
        p = _fmaf(p, d, 1.0)
        p = _fmaf(p, d, 1.0)
        decay = _mul(decay_k, p)

        t2 = _mul(t, 2.0)
        for m in range(7, -1, -1):
            f[m] = _mul(_fmaf(t2, f[m + 1], decay), C_RECIPROCAL_ODD[m])
    else:
        h = _mul(t, 0.5)
        y = seed(t_bits)
        for _ in range(2):
            q = _mul(y, y)
            n = _fmaf(-h, q, 1.5)
            y = _mul(y, n)

        f[0] = _mul(y, C_SQRT_PI_HALF)
        v = _mul(_mul(y, y), 0.5)
        for m in range(8):
            f[m + 1] = _mul(f[m], _mul(v, 2.0 * m + 1.0))

    out = [0.0] * BOYS_ORDERS
    for m in range(8, -1, -1):
        out[m] = _mul(prefactor, f[m])
    return out


def boys(t_bits, k_bits, grid):
    """K F_m(T) for m = 0 to 8 as bit patterns."""
    return [to_bits(value) for value in _boys_floats(t_bits, k_bits, grid)]


# Shells and classes


def components(momentum):
    return [(x, y, momentum - x - y) for x in range(momentum, -1, -1) for y in range(momentum - x, -1, -1)]


def direction(power):
    for i in range(3):
        if power[i]:
            return i
    raise ValueError("zero tuple has no direction")


def _step(power, i, amount):
    lowered = list(power)
    lowered[i] += amount
    return tuple(lowered)


ZERO = (0, 0, 0)


def class_code(cls):
    if isinstance(cls, int):
        return cls & 0xFF
    la, lb, lc, ld = cls
    return la | lb << 2 | lc << 4 | ld << 6


def class_tuple(cls):
    if isinstance(cls, int):
        return (cls & 3, cls >> 2 & 3, cls >> 4 & 3, cls >> 6 & 3)
    return tuple(cls)


def class_name(cls):
    letters = "spd"
    la, lb, lc, ld = class_tuple(cls)
    return f"({letters[la]}{letters[lb]}|{letters[lc]}{letters[ld]})"


def all_classes():
    return [(la, lb, lc, ld) for la in range(3) for lb in range(la + 1) for lc in range(3) for ld in range(lc + 1)]


def integral_count(cls):
    la, lb, lc, ld = class_tuple(cls)
    return len(components(la)) * len(components(lb)) * len(components(lc)) * len(components(ld))


# Coefficients

COEFFICIENT_NAMES = (
    ["PA_x", "PA_y", "PA_z", "QC_x", "QC_y", "QC_z", "WP_x", "WP_y", "WP_z", "WQ_x", "WQ_y", "WQ_z"]
    + [f"a3_{n}" for n in (1, 2, 3)] + [f"a4_{n}" for n in (1, 2, 3)]
    + [f"b3_{n}" for n in (1, 2, 3)] + [f"b4_{n}" for n in (1, 2, 3)]
    + [f"b5_{n}" for n in (1, 2, 3, 4)]
)
SLOT = {name: index for index, name in enumerate(COEFFICIENT_NAMES)}
SETUP_OPS = 21

PRIMITIVE_FIELDS = ["T", "K", "PA_x", "PA_y", "PA_z", "QC_x", "QC_y", "QC_z", "PQ_x", "PQ_y", "PQ_z",
                    "hz", "he", "rz"]


def primitive_words(prim):
    """The 14 payload words of a primitive, from a word list or a dict of PRIMITIVE_FIELDS."""
    if isinstance(prim, dict):
        return [prim[name] for name in PRIMITIVE_FIELDS]
    words = list(prim)
    if len(words) != 14:
        raise ValueError("a primitive has 14 payload words")
    return words


def _coefficient_floats(words):
    pa = words[2:5]
    qc = words[5:8]
    pq = words[8:11]
    hz, he, rz = words[11:14]
    coefficient = [0.0] * len(COEFFICIENT_NAMES)
    coefficient[0:3] = pa
    coefficient[3:6] = qc

    for i in range(3):
        coefficient[6 + i] = _mul(-rz, pq[i])
    for i in range(3):
        coefficient[9 + i] = _fmaf(-rz, pq[i], pq[i])
    re = _fmaf(-rz, 1.0, 1.0)
    hze = _mul(rz, he)

    a3 = [hz, _mul(hz, 2.0), _mul(hz, 3.0)]
    a4 = [_mul(-rz, value) for value in a3]
    b3 = [he, _mul(he, 2.0), _mul(he, 3.0)]
    b4 = [_mul(-re, value) for value in b3]
    b5 = [hze, _mul(hze, 2.0), _mul(hze, 3.0), _mul(hze, 4.0)]
    coefficient[12:15] = a3
    coefficient[15:18] = a4
    coefficient[18:21] = b3
    coefficient[21:24] = b4
    coefficient[24:28] = b5
    return coefficient


def coefficients(prim):
    words = [to_float(word) for word in primitive_words(prim)]
    return {name: to_bits(value) for name, value in zip(COEFFICIENT_NAMES, _coefficient_floats(words))}


# Vertical recurrence


def vrr_targets(cls):
    la, lb, lc, ld = class_tuple(cls)
    bra = [a for momentum in range(la, la + lb + 1) for a in components(momentum)]
    ket = [c for momentum in range(lc, lc + ld + 1) for c in components(momentum)]
    return [(a, c) for a in bra for c in ket]


def _vrr_terms(a, c, m):
    axis = "xyz"
    if c == ZERO:
        i = direction(a)
        a1 = _step(a, i, -1)
        n = a1[i]
        terms = [(f"PA_{axis[i]}", (a1, ZERO, m)), (f"WP_{axis[i]}", (a1, ZERO, m + 1))]
        if n > 0:
            a2 = _step(a1, i, -1)
            terms += [(f"a3_{n}", (a2, ZERO, m)), (f"a4_{n}", (a2, ZERO, m + 1))]
        return terms
    i = direction(c)
    c1 = _step(c, i, -1)
    n = c1[i]
    p = a[i]
    terms = [(f"QC_{axis[i]}", (a, c1, m)), (f"WQ_{axis[i]}", (a, c1, m + 1))]
    if n > 0:
        c2 = _step(c1, i, -1)
        terms += [(f"b3_{n}", (a, c2, m)), (f"b4_{n}", (a, c2, m + 1))]
    if p > 0:
        terms.append((f"b5_{p}", (_step(a, i, -1), c1, m + 1)))
    return terms


@lru_cache(maxsize=None)
def vrr_program(cls):
    """Element chains of a class in dependency order.

    Returns (keys, chains, targets). keys[n] is the element (a, c, m) held in
    value slot n, the first nine slots being [0|0]^(m) from the Boys unit.
    Each chain is (slot, [(coefficient name, source slot), ...]), the first
    term a multiplication. targets lists the slots of the [a|c]^(0) targets.
    """
    cls = class_tuple(cls)
    keys = [(ZERO, ZERO, m) for m in range(BOYS_ORDERS)]
    slot = {key: index for index, key in enumerate(keys)}
    chains = []

    def need(key):
        if key in slot:
            return slot[key]
        a, c, m = key
        if m >= BOYS_ORDERS:
            raise ValueError("order beyond the Boys unit")
        terms = [(name, need(source)) for name, source in _vrr_terms(a, c, m)]
        slot[key] = len(keys)
        keys.append(key)
        chains.append((slot[key], terms))
        return slot[key]

    targets = [need((a, c, 0)) for a, c in vrr_targets(cls)]
    return tuple(keys), tuple((dst, tuple(terms)) for dst, terms in chains), tuple(targets)


# Horizontal recurrence


@lru_cache(maxsize=None)
def hrr_program(cls):
    """Horizontal steps of a class.

    Values 0 to S-1 are the contracted sums in vrr_targets order. Each step is
    (slot, geometry index, multiplied slot, added slot) for
    value[slot] = fma(geometry, value[multiplied], value[added]), geometry
    indices 0 to 2 being A-B and 3 to 5 being C-D. Returns (steps, outputs,
    slot count), outputs in integral order.
    """
    la, lb, lc, ld = class_tuple(cls)
    sums = vrr_targets(cls)
    slot = {("bra", a, ZERO, c): index for index, (a, c) in enumerate(sums)}
    count = [len(sums)]
    steps = []
    kets = [c for momentum in range(lc, lc + ld + 1) for c in components(momentum)]

    def bra(a, b, c):
        key = ("bra", a, b, c)
        if key in slot:
            return slot[key]
        i = direction(b)
        b1 = _step(b, i, -1)
        multiplied = bra(a, b1, c)
        added = bra(_step(a, i, 1), b1, c)
        slot[key] = count[0]
        count[0] += 1
        steps.append((slot[key], i, multiplied, added))
        return slot[key]

    for c in kets:
        for a in components(la):
            for b in components(lb):
                bra(a, b, c)

    def ket(a, b, c, d):
        key = ("ket", a, b, c, d)
        if key in slot:
            return slot[key]
        if d == ZERO:
            return slot[("bra", a, b, c)]
        i = direction(d)
        d1 = _step(d, i, -1)
        multiplied = ket(a, b, c, d1)
        added = ket(a, b, _step(c, i, 1), d1)
        slot[key] = count[0]
        count[0] += 1
        steps.append((slot[key], 3 + i, multiplied, added))
        return slot[key]

    outputs = [ket(a, b, c, d) for a in components(la) for b in components(lb)
               for c in components(lc) for d in components(ld)]
    return tuple(steps), tuple(outputs), count[0]


# Contracted quartet


def op_count(cls):
    _, chains, _ = vrr_program(class_tuple(cls))
    steps, _, _ = hrr_program(class_tuple(cls))
    return {
        "setup": SETUP_OPS,
        "vrr": sum(len(terms) for _, terms in chains),
        "hrr": len(steps),
        "boys": 39,
        "boys_grid": 39,
        "boys_asymptotic": 35,
    }


def scenario_fmas(cls, primitives):
    """Lane FMAs of one quartet: set-up and VRR per primitive, HRR once."""
    counts = op_count(cls)
    return primitives * (counts["setup"] + counts["vrr"]) + counts["hrr"]


def _primitive_targets(cls, words, grid):
    keys, chains, targets = vrr_program(cls)
    floats = [to_float(word) for word in words]
    coefficient = _coefficient_floats(floats)
    value = [0.0] * len(keys)
    value[:BOYS_ORDERS] = _boys_floats(words[0], words[1], grid)
    for dst, terms in chains:
        name, source = terms[0]
        result = _mul(coefficient[SLOT[name]], value[source])
        for name, source in terms[1:]:
            result = _fmaf(coefficient[SLOT[name]], value[source], result)
        value[dst] = result
    return [value[index] for index in targets]


def quartet(cls, ab, cd, prims, grid):
    """Contracted integrals of one quartet as bit patterns, in output order."""
    cls = class_tuple(cls)
    la, lb, lc, ld = cls
    if not (0 <= lb <= la <= 2 and 0 <= ld <= lc <= 2):
        raise ValueError(f"unsupported class {cls}")
    geometry = [to_float(word) for word in list(ab) + list(cd)]

    sums = None
    for prim in prims:
        targets = _primitive_targets(cls, primitive_words(prim), grid)
        if sums is None:
            sums = [0.0] * len(targets)
        sums = [_add(total, target) for total, target in zip(sums, targets)]
    if sums is None:
        raise ValueError("a quartet needs at least one primitive")

    steps, outputs, slots = hrr_program(cls)
    value = sums + [0.0] * (slots - len(sums))
    for dst, axis, multiplied, added in steps:
        value[dst] = _fmaf(geometry[axis], value[multiplied], value[added])
    return [to_bits(value[index]) for index in outputs]


# Records and output beats


def build_record(kind, tag, last=0, cls=0, count=0, words=()):
    """512-bit record as an int from its header fields and payload words."""
    if len(words) > 14:
        raise ValueError("a record has 14 payload words")
    record = (kind & 0xF) | (last & 1) << 4 | (tag & 0xFF) << 8 | class_code(cls) << 16 | (count & 0xFFFF) << 24
    for index, word in enumerate(words):
        record |= (word & 0xFFFFFFFF) << (64 + 32 * index)
    return record


def header_record(tag, cls, count, ab, cd):
    return build_record(KIND_QUARTET, tag, cls=cls, count=count, words=list(ab) + list(cd))


def primitive_record(tag, last, prim):
    return build_record(KIND_PRIMITIVE, tag, last=last, words=primitive_words(prim))


def record_beats(record):
    """(rec_first, rec_data) of the two 256-bit beats of a record."""
    mask = (1 << 256) - 1
    return [(1, record & mask), (0, record >> 256 & mask)]


def output_beats(tag, cls, integrals, lane=0):
    """(flags, out_data) of a quartet on out_*, flags bit 0 out_first and bit 1 out_last."""
    header = (tag & 0xFF) | class_code(cls) << 8 | (len(integrals) & 0xFFFF) << 16 | (lane & 3) << 32
    beats = [header]
    for start in range(0, len(integrals), 4):
        data = 0
        for j, word in enumerate(integrals[start:start + 4]):
            data |= word << (32 * j)
        beats.append(data)
    flags = [1] + [0] * (len(beats) - 1)
    flags[-1] |= 2
    return list(zip(flags, beats))


def lane_beats(tag, cls, integrals):
    """res_data beats of a quartet leaving a lane, the header first."""
    header = (tag & 0xFF) | class_code(cls) << 8 | (len(integrals) & 0xFFFF) << 16
    beats = [header]
    for start in range(0, len(integrals), 2):
        pair = integrals[start:start + 2]
        beats.append(pair[0] | (pair[1] << 32 if len(pair) > 1 else 0))
    return beats


# Operation table


def op_table():
    rows = [("Class", "Set-up", "VRR", "HRR", "Integrals")]
    for cls in all_classes():
        counts = op_count(cls)
        rows.append((class_name(cls), str(counts["setup"]), str(counts["vrr"]), str(counts["hrr"]),
                     str(integral_count(cls))))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Sungazer-ERI reference model")
    parser.add_argument("--op-table", action="store_true", help="print the operation counts of every class")
    args = parser.parse_args()
    if args.op_table:
        print(op_table())
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
