r24: release 1.1 from a clean checkout
======================================

Release 1.1 is commit 06f390f. A clean clone of it, with the locked limits
beside it, ran ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (41 minutes),
``make release-bars`` (32 minutes) and ``make handoff THREADS=8`` one after
the other on 15 cores. The layouts are those of run r23 with the two fixes
that r23 called for: the top's two-net M9 grid and the lane's single-cut bank
vias.

::

   SIGNOFF OPEN eri_lane (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN eri_top (not signed off): 28 passed; open: levels
   ir split: lane 0.727% + top 1.533% = 2.261% at the batch power (at most 2.4%)
   flat timing: 8 of 8 mode and corner pairs pass
   chip test PASS: 209 checks in 2 parts, 0 failed

The lane's open item is its mutant check over all modules, 25 of 30 caught
(83.3%, bar 85%), listed in ``tb/pending`` with its cause. The top's levels
check stays open while the lane is open. Every other check of both levels
passed, among them drc (no M4.S.2 marker in either level's sampled windows),
ir (top 1.38% on VDD and 1.53% on VSS, fed at the bumps; lane 0.73%), slack in
every mode and corner (lane +40.9 ps setup at SS and +6.4 ps hold at FF; top
0.0 ps at the lockup latches, +33.0 ps into flip-flops, +12.5 ps hold at FF)
and the top's mutants (29 of 30). Every own check passed. The record in
``runs/signoff.csv`` was written by this run.

The release bars failed at both levels, since nothing may be open in the
release mode (lane 28 passed, mutants failed; top 29 passed, levels failed).

The hand-off stopped at its read-back with one fault: the read-back script
still expected the release 1.0.1 grid, with one net in each 50 um band. It
now checks that straps of both nets lie under every bump column's landing,
and ``make handoff-selftest`` fails a copy of the top's abstract with the VSS
straps of one column removed. With that script, ``make handoff`` in the same
checkout wrote 28 files, READBACK PASS, and scan shift and the whole-chip
test passed on the hand-off netlists. The read-back change came after the
release commit.

.. list-table:: Release 1.0.1 against release 1.1
   :header-rows: 1

   * - Figure
     - r20 (89ebc7f)
     - r24 (06f390f)
   * - lane synth_cells
     - 36,523
     - 26,423
   * - lane die_area_um2
     - 16,611
     - 14,419
   * - lane cell_area_um2
     - 5,770.2
     - 4,769.2
   * - lane power_mw (estimate)
     - 46.1
     - 40.1
   * - top die_area_um2
     - 99,849
     - 89,158
   * - top power_mw with four lanes (estimate)
     - 215.0
     - 190.6
   * - lane setup at SS, hold at FF (ps)
     - +49.3, +10.9
     - +40.9, +6.4
   * - top IR, worst rail
     - 1.51% (fed over every M9 shape)
     - 1.53% (fed at the bumps)

Not run: the release bars with the lane's item closed, which needs a bench
run that the locked bench does not have.
