r30: release 1.3 from a clean checkout
======================================

Release 1.3 is commit 2a18cb8. A clean clone of it, with the locked limits
beside it, ran ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (81 minutes), then
``make release-bars`` beside the own checks and the hand-off, and ``make
handoff THREADS=8``. The top is revision 3 on release 1.2's lanes.

::

   spare: 22 clusters (22 on the 20.0 um grid, 0 in channels), 396 cells, 46.83 um2   (lane)
   spare: within 50.0 um of all 32 flops of u_ahb.read_data: 45 AND2-equivalent gates (AND2, NAND2, NOR2), 10 flops (a fix needs 32 and 1)
   eco after flop_setup_SS_ps 1.3 at u_boys.g_grid[1].u_sram.bypass_q[3]$_SDFF_PP0_/D   (top)
   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS SLVT cells 12.7% of the level's cells (at most 25%)
   PASS SLVT cells 5.9% of the chip's 171453 cells, 4 lanes counted (at most 25%)
   scan shift: 24 passed, 0 failed   (lane);   96 passed, 0 failed   (top)
   chip test PASS: 211 checks in 2 parts, 0 failed
   flat timing: 8 of 8 mode and corner pairs pass
   ir split: lane 0.718% + top 1.540% = 2.259% at the batch power (at most 2.4%), 2.823% at 1.25 times (at most 3.0%)
   make signoff: every level signed off and every own check passed
   Top level: revision 3, on the lanes of release 1.2   (MANIFEST.txt, 28 files)
   READBACK PASS: 0 faults (build/handoff/READBACK.txt)
   chip test PASS: 211 checks in 2 parts, 0 failed   (on the hand-off netlists)
   PASS every connected instance has the same master and connections in both netlists   (lane and top)
   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release bars, 63 min)
   SIGNOFF PASS eri_top: 31 passed; not applicable: antenna, rebuilt, faults   (release bars)

The lane's routed DEF equals release 1.2's (sha256 7cb208e7870491ec...), so
its GDS cell, abstract and timing views are release 1.2's too. The top's
routed DEF equals that of run r29 in the working tree (7a1314a2859c1b19...),
on which the trial and the pictures were made. The frozen check of ports,
pins, pin order and outline against release 1.2's extract passed (4 of 4).

The figures against run r27 are in the README, section Release 1.3, with the
causes of the losses: setup into the top's flip-flops +19.1 ps in func and
+1.7 ps in capture against +58.1 ps, and port setup +42.9 ps against +91.3
ps. Hold at FF rose from +13.4 ps to +17.75 ps.

Bench time: the twelve runs took 34.8 s of CPU at the top and 36.2 s at the
lane in this run, with the release bars and the hand-off beside them (load
average about 10). After the run, on the same checkout with no
other job (load average 0.5 to 2.3), ``signoff run ... --only bench -j 12``
gave 27.3 s at the top and 26.4 s at the lane.

Not run: a full design rule check of the GDS (the deck samples windows), the
trial on this checkout (its layout equals r29's, where it was run), and any
simulation of the spare cells themselves.
