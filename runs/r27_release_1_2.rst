r27: release 1.2 from a clean checkout
======================================

Release 1.2 is commit 186fcae. A clean clone of it, with the locked limits
beside it, ran ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (107 minutes, the
CI run sharing the 15 cores for the first half hour), then ``make
release-bars`` (97 minutes, beside the own checks and the hand-off) and
``make handoff THREADS=8``. The first hand-off stopped in its own read-back,
which counted the spare flops' tied clock pins as unclocked (44 in the lane,
66 at the top). The read-back now allows unclocked pins on spare flops alone
(commit ba12f30), and ``make handoff`` passed in the same checkout at that
commit. The base layouts carry spare
cells (commit d443903 on); revision 2 of the top is made on the base's routed
database by the patches in eco/rev2.

::

   spare: 22 clusters (22 on the 20.0 um grid, 0 in channels), 396 cells, 46.83 um2   (lane)
   spare: 33 clusters (22 on the 30.0 um grid, 11 in channels), 594 cells, 70.25 um2   (top)
   eco cells: 8 spares used, 5 target pins moved to new nets, 0 added, 0 removed, 0 resized, 0 moved
   eco wire: 189.3 um added on the 21 touched nets
   eco_logic: 4216 registers and 172 outputs compared over 16384 vectors; 0 registers and 0 outputs differ
   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eri_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record
   chip test PASS: 211 checks in 2 parts, 0 failed   (base, and revision 2 with IDCODE 25e21001)
   flat timing: 8 of 8 mode and corner pairs pass   (base, and revision 2)
   ir split: lane 0.718% + top 1.541% = 2.259% at the batch power (at most 2.4%)
   make signoff: every level, revision 2 included, signed off and every own check passed
   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS eri_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)
   SIGNOFF PASS eri_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults   (release bars)
   Top level: metal revision 2, on the base lanes   (MANIFEST.txt)
   READBACK PASS: 0 faults (build/handoff/READBACK.txt)
   chip test PASS: 211 checks in 2 parts, 0 failed   (on the hand-off netlists)
   PASS every connected instance has the same master and connections in both netlists   (lane and top)

Revision 2's frozen check held ports, placement, base layers (fill
included), clock tree, pins, pin order, outline and the M8, V8 and M9 layers
unchanged: cells_added, cells_removed, cells_resized and cells_moved are 0,
and 22 nets were rerouted. The ECO's own report counts 21 touched nets; which
further net the sign-off command counts was not examined.
The sign-off command's equiv proved the layout equal to the synthesis of the
patched copy, whose 18,108 cells differ from the base's 18,077 because the
copy was synthesized anew; the layout itself keeps the base's cells.

The base's figures against run r25 are in the README, section Release 1.2.
Timing improved at both levels. The lane's clock tree has 337 buffers for the
same 6,252 registers where r25's had 320, so the lane draws 0.19 mW more, the
top with its lanes 0.80 mW more, and the top's VSS drop reads 1.541% against
1.533%. Revision 2's flat port setup at SS is +32.8 ps, on ``out_valid``
through its spare AND2, against +91.3 ps at the base.

The project's self-tests of the new checks ran in the same checkout after
the sign-off: ``rev2-eco-selftest`` (a 2 um reach, a planted cell outside the
spares), ``rev2-compare-selftest`` (the unpatched base fails at each of the
five changes) and ``check-floorplan-selftest`` (a spare flop in a chain, a
scan flop left out) each failed as they must.

Not run: a full design rule check of the GDS (the deck samples windows), and
any simulation of the spare cells themselves, which are tied and unloaded.
