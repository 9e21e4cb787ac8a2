r26: spare cells, first layout, and the revision 2 trials
========================================================

Both levels were laid out again with the spare stage after global placement,
in the working tree whose flow equals commit 68bb695, and ``make signoff
THREADS=8`` ran on them (lane and top only; revision 2 was not yet in the
target). In this first layout the spare flops had their clocks on ``clk``.

::

   spare: 22 clusters (22 on the 20.0 um grid, 0 in channels), 396 cells, 46.83 um2   (lane)
   spare: every free point of the core within 41.1 um of a cluster (reach 50.0 um, 2196 samples)
   spare: 33 clusters (22 on the 30.0 um grid, 11 in channels), 594 cells, 70.25 um2   (top)
   spare: every free point of the core within 47.1 um of a cluster (reach 50.0 um, 3979 samples)
   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   chip test PASS: 211 checks in 2 parts, 0 failed
   ir split: lane 0.717% + top 1.544% = 2.261% at the batch power (at most 2.4%)
   make signoff: every level signed off and every own check passed

Against run r25 every timing figure held or improved, but power rose:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26, spare clocks on ``clk``
     - trial, spare clocks tied low
   * - Lane setup at SS
     - +40.9 ps
     - +46.1 ps
     - +48.4 ps
   * - Lane hold at FF
     - +6.4 ps
     - +6.6 ps
     - +11.6 ps
   * - Lane clock insertion at SS
     - 200.4 ps
     - 233.8 ps
     - 217.2 ps
   * - Lane clock power
     - 1.98 mW
     - 2.20 mW
     - 2.18 mW
   * - Lane power
     - 40.08 mW
     - 40.34 mW
     - 40.27 mW
   * - Top power, four lanes included
     - 190.56 mW
     - 192.06 mW
     - not run
   * - Top drop on VSS
     - 1.533%
     - 1.544%
     - not run

The trial with the spare flops' clocks tied low (lane only, the sign-off
command's structure, equiv, electrical, slack, constrained, clocks and power
checks, all passing) took the 44 spare flops off the tree. The lane's clock
power stays 0.20 mW above r25's, though: for the same 6,252 registers the
tree builder made 337 buffers instead of 320 (257 instead of 228 of them
BUFx12f), because the legalizer moved cells around the spares. The flow takes
the tied clocks from commit d443903 on.

Revision 2 was tried on this layout. The frozen check (lock, size, structure,
equiv and frozen alone) passed with 0 cells added, removed, resized or moved
and 21 nets rerouted; equiv proved the layout equal to the patched copy's
synthesis. A first patch also gated ``rec_ready`` and ``rec_space``: the
busy net comes no nearer than 72 um to the spares at the hub's north edge, so
the patch carried it through a BUFx4 spare as repeater into NOR2 spares, and
the paths to those ports missed setup at SS by 42 to 68 ps against their
0.44 ns budget. ``out_valid``, on the south side, met timing with 13 ps to
spare, and revision 2 carries that part alone (design review, M1). A full
sign-off of that revision 2 layout passed every check it reached (bench 16 of
16 with the ``bist_edge`` phase, coverage, crossings, rtl, grid, routing, ir,
macros); it was stopped when the base was laid out again with tied clocks.

Not run here: the release bars and the hand-off.
