Sungazer-ERI plan
=================

.. The sections before "Order of operations" are written from the
   architecture; this section fixes the arithmetic that the reference model
   and the RTL share bit for bit.

Order of operations
-------------------

Every operation is an IEEE 754 binary32 operation with one rounding to
nearest even. Subnormal numbers are kept. A NaN result is always the quiet
NaN 0x7FC0_0000. The operations are ``fma(a, b, c)`` (a times b plus c, one
rounding), ``mul(a, b)``, done as ``fma(a, b, -0)``, and ``add(a, b)``, done by
the accumulator's adder. Constants are the binary32 values nearest to the
numbers written. The results depend only on the order given here, never on
the schedule.

Cartesian components of a shell of momentum L are listed with the x power
descending and then the y power descending. For a tuple a, the direction i(a)
is the first of x, y, z whose power is not zero, and a - 1_i lowers that power
by one.

Boys function
~~~~~~~~~~~~~

For each primitive the Boys unit returns K F_m(T) for m = 0 to 8.

T that is NaN, infinite or negative (not -0) gives the NaN for every order and
sets ERROR bit 0.

For 0 <= T < 32, the grid point is k = min(floor(8T + 1/2), 255), computed
exactly from the bits of T, and the grid row holds G_j = F_(8+j)(k/8) for
j = 0 to 4 and E_k = exp(-k/8). With d = add(k/8, -T) (exact):

1. u4 = mul(d, 0.25), u3 = mul(d, 1/3), u2 = mul(d, 0.5)
2. s = fma(G_4, u4, G_3), s = fma(s, u3, G_2), s = fma(s, u2, G_1), F_8 = fma(s, d, G_0)
3. p = fma(1/24, d, 1/6), p = fma(p, d, 0.5), p = fma(p, d, 1), p = fma(p, d, 1), E = mul(E_k, p)
4. t2 = mul(T, 2)
5. for m = 7 down to 0: F_m = mul(fma(t2, F_(m+1), E), r_m), with r_m = 1/(2m + 1)
6. for m = 8 down to 0: out_m = mul(K, F_m)

For T >= 32 (finite), with y0 a seed for 1/sqrt(T):

1. h = mul(T, 0.5)
2. twice: q = mul(y, y), n = fma(-h, q, 1.5), y = mul(y, n)
3. F_0 = mul(y, sqrt(pi)/2)
4. v = mul(mul(y, y), 0.5)
5. for m = 0 to 7: F_(m+1) = mul(F_m, mul(v, 2m + 1))
6. for m = 8 down to 0: out_m = mul(K, F_m)

The seed is taken from a table of 128 entries indexed by the exponent parity
and the top 6 fraction bits of T. Write T = 2^e (1 + f). Let j = e mod 2 and q
the top 6 bits of f. The entry is S = round(256 / sqrt(2^j (1 + (q + 0.5)/64)))
/ 256, and y0 = S 2^(-(e - j)/2). The table is generated with the reference
model and included in the RTL.

Coefficients
~~~~~~~~~~~~

At the start of each primitive the lane forms, from P-A, Q-C, P-Q, hz =
1/(2 zeta), he = 1/(2 eta) and rz = rho/zeta of its record, for i = x, y, z
and in this order:

1. WP_i = mul(-rz, PQ_i)
2. WQ_i = fma(-rz, PQ_i, PQ_i)
3. re = fma(-rz, 1, 1)
4. hze = mul(rz, he)
5. a3_1 = hz, a3_2 = mul(hz, 2), a3_3 = mul(hz, 3)
6. a4_n = mul(-rz, a3_n) for n = 1 to 3
7. b3_1 = he, b3_2 = mul(he, 2), b3_3 = mul(he, 3)
8. b4_n = mul(-re, b3_n) for n = 1 to 3
9. b5_1 = hze, b5_2 = mul(hze, 2), b5_3 = mul(hze, 3), b5_4 = mul(hze, 4)

These are 21 operations (the copies a3_1, b3_1 and b5_1 are not counted). Negation
is exact and takes no operation.

Vertical recurrence
~~~~~~~~~~~~~~~~~~~

Element [a|c]^(m) has bra tuple a, ket tuple c and order m. [0|0]^(m) is
out_m from the Boys unit. An element is computed as a chain: the first term is
a multiplication, and each further term is an fma whose addend is the chain's
result so far.

For c = 0 and a not 0, with i = i(a), a' = a - 1_i and n the i power of a':

1. t = mul(PA_i, [a'|0]^(m))
2. t = fma(WP_i, [a'|0]^(m+1), t)
3. if n > 0: t = fma(a3_n, [a'-1_i|0]^(m), t), then t = fma(a4_n, [a'-1_i|0]^(m+1), t)

For c not 0, with i = i(c), c' = c - 1_i, n the i power of c' and p the i
power of a:

1. t = mul(QC_i, [a|c']^(m))
2. t = fma(WQ_i, [a|c']^(m+1), t)
3. if n > 0: t = fma(b3_n, [a|c'-1_i]^(m), t), then t = fma(b4_n, [a|c'-1_i]^(m+1), t)
4. if p > 0: t = fma(b5_p, [a-1_i|c']^(m+1), t)

The targets of class (la lb|lc ld) are [a|c]^(0) with |a| from la to la + lb
and |c| from lc to lc + ld. Exactly the elements that the targets need, by
these rules, are computed, each once.

Contraction
~~~~~~~~~~~

Each target has a sum that starts at +0. After each primitive, in record
order, sum = add(sum, target).

Horizontal recurrence
~~~~~~~~~~~~~~~~~~~~~

After the last primitive the sums are [a0|c0] for the same ranges. The bra is
transferred first: for b not 0, with i = i(b) and b' = b - 1_i,
[a b| = fma(AB_i, [a b'|, [a+1_i b'|), for every ket of the sums. The ket
follows: [a b|c d] = fma(CD_i, [a b|c d'], [a b|c+1_i d']) with i = i(d) and
d' = d - 1_i. Again exactly the needed intermediate values are computed, each
once. For lb = 0 or ld = 0 that side has no step, and a class with both
zero sends its sums.
