Sungazer-ERI reference model
============================

The reference model computes the contracted integrals of a quartet with the
same binary32 operations, in the same order, as the engine, so its results
are the engine's results bit for bit. The order of every operation (Boys
function, coefficient set-up, vertical recurrence, contraction and horizontal
recurrence) is the one defined in "Sungazer-ERI plan", section "Order of
operations". The model is written in Python 3.11 and uses only the standard
library. The double-precision check also needs numpy and mpmath.

Values are held as binary32 bit patterns at the interface of the model. Every
FMA, multiplication and addition goes through the C library's ``fmaf``, which
rounds once to nearest even and keeps subnormal numbers. A multiplication is
``fma(a, b, -0)`` and an addition is ``fma(a, 1, b)``, which is the same as a
binary32 addition. Every NaN result is returned as 0x7FC0_0000. The Boys grid
and the constants are computed from exact rationals or 60-digit decimal
series and rounded to the nearest binary32 once.

Running the model
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - Writes the grid, the seed table and the five scenarios into the test vector folder (about 1 s).
   * - ``python3 model/gen_cases.py --check``
     - Regenerates everything in a scratch folder and fails if a committed vector or the table below differs.
   * - ``python3 model/check_double.py``
     - Checks the model against independent double-precision and exact references (about 20 s). Exit status 1 on failure.
   * - ``python3 model/eri_model.py --op-table``
     - Prints the operation counts table below.

Programming interface
---------------------

Import ``eri_model`` from the ``model`` folder. Words are binary32 bit
patterns held in Python ints. A class is a tuple (la, lb, lc, ld) or the
class byte of a record header. A primitive is its 14 payload words in record
order (T, K, P-A, Q-C, P-Q, 1/(2 zeta), 1/(2 eta), rho/zeta) or a dict keyed
by ``PRIMITIVE_FIELDS``.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``fma(a, b, c)``, ``mul(a, b)``, ``add(a, b)``
     - One binary32 operation.
   * - ``make_grid()``, ``load_grid(path)``
     - 256 rows of 8 grid words (F_8 to F_12 at T = k/8, exp(-k/8), 0, 0), computed or read from a hex file.
   * - ``seed_table()``, ``seed(t)``
     - The 128 entries S * 256, indexed 64 j + q, and the seed y0 for a T.
   * - ``boys(t, k, grid)``
     - K F_m(T) for m = 0 to 8. ``boys_error(t)`` tells whether T sets ERROR bit 0.
   * - ``coefficients(prim)``
     - The 28 words that the vertical recurrence reads (P-A, Q-C, WP, WQ, a3, a4, b3, b4 and b5), by name.
   * - ``quartet(cls, ab, cd, prims, grid)``
     - The contracted integrals in output order.
   * - ``vrr_program(cls)``, ``hrr_program(cls)``
     - The element chains and horizontal steps that the model executes, in dependency order.
   * - ``op_count(cls)``
     - ``setup`` and ``vrr`` FMAs per primitive, ``hrr`` FMAs per quartet, and ``boys`` operations per primitive.
   * - ``build_record(kind, tag, last, cls, count, words)``
     - A 512-bit record. ``header_record``, ``primitive_record`` and ``record_beats`` build on it.
   * - ``output_beats(tag, cls, integrals)``
     - The (flags, ``out_data``) beats of a quartet. ``lane_beats`` gives the ``res_data`` beats.

The Boys unit takes 39 operations for T below 32 and 35 for larger T. They
are not counted by the lane FMA counters.

Checks
------

``check_double.py`` runs six checks and exits with status 1 if any of them
fails. It uses mpmath's incomplete gamma function for F_m(T), which shares no
code with the model's grid series.

.. list-table::
   :header-rows: 1

   * - Check
     - Reference
     - Tolerance
   * - Arithmetic
     - 20,000 FMAs, multiplications and additions, with subnormal, infinite, NaN and cancelling operands, against exact rationals and numpy
     - Bit exact
   * - Grid
     - Each of the 2048 words against mpmath, rounded to nearest
     - Bit exact
   * - Seed table
     - Each entry against the rule, and the seed error at the ends of every interval
     - Exact entries, seed error below 1e-2
   * - Boys function
     - F_0 to F_8 at about 6,800 values of T from 0 to 1e6, including every grid point and the edges 0, 31.9, 31.94, 31.99, 32, 1e5 and 1e6
     - 4e-6 relative plus 8 * 2^-149 absolute. The NaN cases must give 0x7FC0_0000.
   * - Integrals
     - 84 quartets of all 36 classes, with 1 to 4 primitives, against a McMurchie-Davidson evaluation in double precision from the exponents and centres
     - 2e-5 of the largest integral of the quartet
   * - Replay
     - Six quartets, one of them at a subnormal T, run again with every operation done on exact rationals in place of ``fmaf``
     - Bit exact

A clean run gives a largest Boys error of 2.1e-6 (F_8 at T near 2500, where
the rounding errors of the upward recursion add up) and a largest integral
error of 4.6e-6. With ``--perturb-grid`` the check raises one grid word by
1024 ulp, and with ``--flip-ab`` it negates A-B in every header. Both runs
must fail, which shows that the checks can see such faults. ``--quick`` runs
fewer random cases.

Test vectors
------------

The scenarios are built from real Gaussian exponents and contraction
coefficients on a small molecule, so T, K, P-A and the other fields of a
primitive are consistent. The file formats are given in "Test vectors", the
guide that is placed beside the vectors. ``gen_cases.py`` prints these figures for every run. The
cycle estimate assumes that both FMA pipes of all four lanes are busy.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Quartets
     - Records
     - Output beats
     - FMAs
     - Cycles (estimate)
   * - workload
     - 28
     - 90
     - 9100
     - 653,070
     - 81,600
   * - classes
     - 36
     - 90
     - 1379
     - 62,259
     - 7,800
   * - inorder
     - 12
     - 43
     - 744
     - 62,186
     - 7,800
   * - boys_edge
     - 57
     - 237
     - 1839
     - 74,723
     - 9,300
   * - small
     - 6
     - 16
     - 384
     - 16,067
     - 2,000
   * - streams
     - 6
     - 35
     - 1950
     - 267,905
     - 33,500
   * - fill
     - 39
     - 78
     - 722
     - 23,983
     - 3,000
   * - fma_edge
     - 2
     - 4
     - 84
     - 2,666
     - 300

Operation counts
----------------

Set-up and VRR are FMAs per primitive, HRR is FMAs per quartet. A quartet of
K primitives therefore issues K (set-up + VRR) + HRR FMAs.

=======  ======  ====  ====  =========
Class    Set-up  VRR   HRR   Integrals
=======  ======  ====  ====  =========
(ss|ss)  21      0     0     1
(ss|ps)  21      6     0     3
(ss|pp)  21      30    9     9
(ss|ds)  21      30    0     6
(ss|dp)  21      86    18    18
(ss|dd)  21      192   79    36
(ps|ss)  21      6     0     3
(ps|ps)  21      33    0     9
(ps|pp)  21      126   27    27
(ps|ds)  21      126   0     18
(ps|dp)  21      343   54    54
(ps|dd)  21      757   237   108
(pp|ss)  21      30    9     9
(pp|ps)  21      120   27    27
(pp|pp)  21      402   162   81
(pp|ds)  21      402   54    54
(pp|dp)  21      1030  306   162
(pp|dd)  21      2200  990   324
(ds|ss)  21      30    0     6
(ds|ps)  21      99    0     18
(ds|pp)  21      315   54    54
(ds|ds)  21      315   0     36
(ds|dp)  21      819   108   108
(ds|dd)  21      1792  474   216
(dp|ss)  21      86    18    18
(dp|ps)  21      265   54    54
(dp|pp)  21      807   324   162
(dp|ds)  21      807   108   108
(dp|dp)  21      2017  612   324
(dp|dd)  21      4286  1980  648
(dd|ss)  21      192   79    36
(dd|ps)  21      541   237   108
(dd|pp)  21      1583  1035  324
(dd|ds)  21      1583  474   216
(dd|dp)  21      3873  1912  648
(dd|dd)  21      8122  5293  1296
=======  ======  ====  ====  =========
