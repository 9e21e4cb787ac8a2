# Host-side quartet builder

import math
import struct

import eri_model

# Exponents and contraction coefficients, by momentum and length
SHELLS = {
    (0, 1): [([0.1612778], [1.0]), ([0.1687144], [1.0]), ([0.2700058], [1.0]), ([3047.5249], [1.0])],
    (0, 2): [([2.8253937, 0.6401217], [0.2347270, 0.8137573])],
    (0, 3): [([18.731137, 2.8253937, 0.6401217], [0.0334946, 0.2347270, 0.8137573]),
             ([7.8682724, 1.8812885, 0.5442493], [-0.1193324, -0.1608542, 1.1434564]),
             ([15.539616, 3.5999336, 1.0137618], [-0.1107775, -0.1480263, 1.1307670])],
    (0, 4): [([3047.5249, 457.36952, 103.94869, 29.210155], [0.0018347, 0.0140373, 0.0688426, 0.2321844])],
    (1, 1): [([0.1687144], [1.0]), ([0.2700058], [1.0]), ([1.1], [1.0])],
    (1, 2): [([1.8812885, 0.5442493], [0.3164240, 0.7443083])],
    (1, 3): [([7.8682724, 1.8812885, 0.5442493], [0.0689991, 0.3164240, 0.7443083]),
             ([15.539616, 3.5999336, 1.0137618], [0.0708743, 0.3397528, 0.7271586])],
    (2, 1): [([0.8], [1.0]), ([0.626], [1.0])],
    (2, 2): [([2.314, 0.645], [0.35, 0.75])],
    (2, 3): [([5.0, 1.6, 0.5], [0.15, 0.45, 0.6])],
}

# Atom positions in bohr
ATOMS = [
    (0.0, 0.0, 0.0),
    (0.0, 0.0, 2.2827),
    (1.7683, 0.0, -1.0993),
    (-1.7683, 0.0, -1.0993),
    (0.4125, 2.6310, 0.8841),
]


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def normalization(exponent, momentum):
    odd = 1
    for n in range(1, 2 * momentum, 2):
        odd *= n
    return (2 * exponent / math.pi) ** 0.75 * (4 * exponent) ** (momentum / 2) / math.sqrt(odd)


class Shell:
    def __init__(self, momentum, centre, exponents, coefficients):
        self.momentum = momentum
        self.centre = tuple(centre)
        self.exponents = list(exponents)
        self.coefficients = [c * normalization(e, momentum) for e, c in zip(exponents, coefficients)]


def shell(momentum, length, centre, choice=0):
    options = SHELLS[(momentum, length)]
    exponents, coefficients = options[choice % len(options)]
    return Shell(momentum, centre, exponents, coefficients)


def _difference(u, v):
    return tuple(x - y for x, y in zip(u, v))


def _square(u):
    return sum(x * x for x in u)


class Quartet:
    """A contracted quartet of four shells with its record fields in double and FP32."""

    def __init__(self, shells, t_override=None):
        self.shells = shells
        a, b, c, d = shells
        self.cls = (a.momentum, b.momentum, c.momentum, d.momentum)
        self.ab = _difference(a.centre, b.centre)
        self.cd = _difference(c.centre, d.centre)
        self.primitives = []
        for alpha, ca in zip(a.exponents, a.coefficients):
            for beta, cb in zip(b.exponents, b.coefficients):
                for gamma, cc in zip(c.exponents, c.coefficients):
                    for delta, cdc in zip(d.exponents, d.coefficients):
                        self.primitives.append(self._fields(alpha, beta, gamma, delta, ca * cb * cc * cdc))
        if t_override is not None:
            for fields in self.primitives:
                fields["T"] = t_override
        self.ab_words = [f32(x) for x in self.ab]
        self.cd_words = [f32(x) for x in self.cd]
        self.words = [[f32(fields[name]) for name in eri_model.PRIMITIVE_FIELDS] for fields in self.primitives]

    def _fields(self, alpha, beta, gamma, delta, weight):
        a, b, c, d = self.shells
        zeta = alpha + beta
        eta = gamma + delta
        p = tuple((alpha * x + beta * y) / zeta for x, y in zip(a.centre, b.centre))
        q = tuple((gamma * x + delta * y) / eta for x, y in zip(c.centre, d.centre))
        rho = zeta * eta / (zeta + eta)
        pq = _difference(p, q)
        pa = _difference(p, a.centre)
        qc = _difference(q, c.centre)
        k = (weight * 2 * math.pi ** 2.5 / (zeta * eta * math.sqrt(zeta + eta))
             * math.exp(-alpha * beta / zeta * _square(self.ab) - gamma * delta / eta * _square(self.cd)))
        fields = {"T": rho * _square(pq), "K": k, "hz": 0.5 / zeta, "he": 0.5 / eta, "rz": rho / zeta,
                  "exponents": (alpha, beta, gamma, delta), "weight": weight}
        for i, axis in enumerate("xyz"):
            fields[f"PA_{axis}"] = pa[i]
            fields[f"QC_{axis}"] = qc[i]
            fields[f"PQ_{axis}"] = pq[i]
        return fields

    def integrals(self, grid):
        return eri_model.quartet(self.cls, self.ab_words, self.cd_words, self.words, grid)


def place_for_t(momenta, lengths, target, choices=(0, 0, 0, 0), axis=(0.6, 0.0, 0.8)):
    """Quartet with A = B at the origin and C = D on a line, spaced so that T is the target."""
    shells = [shell(l, n, (0.0, 0.0, 0.0), choice) for l, n, choice in zip(momenta, lengths, choices)]
    zeta = shells[0].exponents[0] + shells[1].exponents[0]
    eta = shells[2].exponents[0] + shells[3].exponents[0]
    rho = zeta * eta / (zeta + eta)
    distance = math.sqrt(target / rho) if math.isfinite(target) and target > 0 else 0.0
    if not math.isfinite(target):
        distance = 4.0
    centre = tuple(distance * x for x in axis)
    for index in (2, 3):
        shells[index].centre = centre
    return shells
