Run r28: revision 3 of the top
==============================

Revision 3 (commits d17d642 to e8bb947 and b56a23a) was laid out in the
working tree on release 1.2's lanes, with the top's spare stage by region
(commit 7797d00) and the pins taken from release 1.2's routed top, at 8
threads. The sign-off command then ran on it with ``--only``, each run with
its own output folder. No whole ``make signoff`` ran on revision 3, so
release 1.3 is not signed off.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/eri_top.toml --only lock,design,bench,coverage,mutants -j 4``
     - PASS: bench 16 of 16 items (the twelve runs took 44.3 s of CPU with a layout running beside them), lines 99.6%, branches 99.5%, mutants 29 of 30 over all modules and 18 of 20 in control, the survivors those of release 1.2, utilization 93.16%
   * - ``signoff run signoff/eri_top.toml --only slack,electrical,frozen,power -j 8``
     - frozen PASS (4 of 4: ports, pins, pin order and outline against release 1.2's extract), electrical PASS (25 of 25), slack FAIL (75 of 78)
   * - ``make final-floorplan``
     - PASS: 39 spare clusters (6 west, 17 hub, 16 channels), 717 spare cells (1.90%), 45 AND2-equivalent gates and 10 flops within 50 um of all 32 read-data flops, chains of 303 to 304 flops (0.33%), no spare in a chain, utilization 48.1% (47.8% without spares), SLVT 13.0% of the top and 5.9% of the chip

The slack check fails at SS in the func, capture and bist modes on one group
of paths::

    fail setup/func/SS: -0.012619 ns (at least 0), u_ahb.commit_grid$_SDFF_PP0_/QN to
      u_boys.g_grid[1].u_sram.u_macro/addr_in[6]; 8 of 9088 endpoints miss, by 0.04207 ns in all

The path runs from the slave's write commit at the west end through about
300 um of buffered wire to the grid SRAM's address, whose view is typical
only, so the figure is an estimate. The routed top's own extraction read it
as met, so the ECO stage repaired nothing. The same layout before commit
b56a23a, whose TAP hold adds a load on ``commit_grid``, passed the slack check
with hold +16.3 ps. Two trials were dropped. With 20 ps more setup margin in the routing
stage and a 15 ps guard in the ECO stage, the routed top read -8.9 ps in the
ECO's own timing. With a 12 ps guard in the ECO stage alone, the repair resized
16 cells and reached +12.4 ps on the five endpoints it saw, which were lockup
latch inputs, but the ECO stage's setup figure stays at 0 at the top because
latch endpoints that borrow time read 0, so the stage failed its own guard
check. The ECO's extraction sees the grid SRAM path above the guard, so about
25 ps separate its view of that path from the sign-off command's. The cause
of that difference was not found in this run. The sign-off report shows the
grid SRAM clocked through the Boys unit's clock gate (``u_boys.u_clock_gate``)
at 371.6 ps of insertion, against 451.3 ps at the launching flop, so the path
loses 80 ps to skew before its 50 ps library setup time::

    1.4826 ^ u_boys.g_grid[1].u_sram.u_macro/clk (fakeram_256x128)
   -0.0500    1.4055   library setup time
   -0.0126   slack (VIOLATED)

How the ECO stage times that gated branch is the first thing to compare. Hold at FF reads +6.8 ps against release 1.2's
+13.4 ps.

With no other job of the project on the machine (load average 3.2 falling
to 1.9), ``signoff run signoff/eri_top.toml --only bench -j 12`` passed with
``rtl_simulation_s`` 39.5 s, under the 40 s but with no margin.

Not run on revision 3: the whole sign-off (equivalence, rtl, gatesim, DRC,
LVS, IR, clocks, crossings and the rest), the release bars, the hand-off, scan
shift, the four-state power-up check, the whole-chip test and flat timing.
