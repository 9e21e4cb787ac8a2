r23: release 1.1 area steps and the first sign-off of the smaller lane
=====================================================================

Release 1.1 recovers lane area without a change of function (plan, section
Lane area in release 1.1). Three steps of different kinds were measured one
at a time at synthesis, each with both locked bench runs passing: clock gates
for register enables in synthesis, the HRR's two redundant read checks and
its copied registers, and the issue slots' and sequencer's storage. A third
round of the last two took the lane to 26,423 cells. The RTL froze at commit
7b5a5c9, the outlines were derived again, and commit 5f650c6 went through
``make signoff THREADS=8 SIGNOFF_RECORD=1``.

.. list-table:: Lane before and after
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r20)
     - Release 1.1 RTL, run r23
   * - standard cells (sign-off ``synth_cells``)
     - 36,523
     - 26,423
   * - flip-flops
     - 6,833
     - 6,244
   * - clock gates inferred by synthesis
     - 0
     - 167
   * - cell area, routed (sign-off ``cell_area_um2``)
     - 5,770
     - 4,769.2
   * - die (sign-off ``die_area_um2``)
     - 135.22 x 122.85 um, 16,611 um2
     - 125.06 x 115.29 um, 14,419 um2
   * - batch power (sign-off ``power_mw``, estimate)
     - 46.1 mW
     - 40.08 mW
   * - setup at SS, hold at FF
     - +49.3 ps, +10.9 ps
     - +40.9 ps, +6.4 ps
   * - scan chains
     - 24 of 284 to 285
     - 24 of 260 to 261

The top was laid out again around four of the smaller lanes:
659.02 x 135.29 um (89,158 um2, aspect 4.87), its own logic at 45.7%. Widening
it to the 5:1 strip that the plan's estimate gave (675 um) would have left the
top's own regions at 39.1%, below the floorplan check's 40%.

First sign-off
--------------

Every lane check passed but the mutants:

::

   FAIL  mutants      1 of 2 items passed, 778 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
   figures: ... synth_cells=26423 die_area_um2=14419 cell_area_um2=4769.2 power_mw=40.079 period_ns=1.111
            setup_slack_ns=0.040921 hold_slack_ns=0.006364
   SIGNOFF FAIL eri_lane (not signed off): 27 passed; failed: mutants

The top failed the IR drop, the design rule deck and the levels check, which
requires the lane to pass:

::

   FAIL  ir           0 of 2 items passed, 546 s
           fail drop/VDD: 2.0484 % (at most 1.6), 14.3 mV at u_lane2 (450.468, 66.777)
           fail drop/VSS: 1.9416 % (at most 1.6), 13.6 mV at u_lane1 (216.324, 66.393)
   FAIL  drc          3 of 4 items passed, 990 s
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (578.15, 82.13) in eri_top, ...
   SIGNOFF FAIL eri_top (not signed off): 26 passed; failed: ir, drc, levels

Every own check passed but the IR split: the floorplan and chain checks, scan
shift through 24 and 96 chains, the power-up X check, the chip test (209
checks) and the bank checker on the routed netlists, and flat timing in 8 of
8 mode and corner pairs (setup 0.0 ps at the lockup latches, hold +11.7 ps at
FF, port setup +27.8 ps and port hold +16.3 ps). The top's worst setup into a
flip-flop is +25.8 ps at SS.

IR drop. The top's rails are fed at the chip's bumps since this release. In
the grid of release 1.0.1 each 50 um column carried one net on its M9 band,
so each net's bumps stood 100 um apart, and current for a point between two
bands of its net crossed up to 50 um of M8. The new outline moved the lanes
against the bump columns: lane 2's centre came within 1 um of a VSS column,
50 um from both VDD columns, and dropped 2.05% on VDD. The grid now runs M9
straps of both nets every 3 um over the whole core, and the bump map
alternates VDD and VSS along each row and column, so every column feeds both
nets (integration notes, section Power). The ir check run alone on the same
outline read 1.20% on VDD and 0.81% on VSS. In the whole run r24, which
feeds the check the workload's power from its power check, the top dropped
1.38% on VDD and 1.53% on VSS, both at lane 0, within the share of 1.6%.

DRC. The deck samples windows, and at the top it drew two that lie inside
lanes 1 and 3. Run over the lane GDS in six tiles, the deck found ten M4.S.2 markers,
all at bank 3's pin edge (rd_out[0], rd_out[16], wd_in[0], wd_in[16] and
addr_in[0]). The grid's two-cut vias from the banks' M4 supply bars to M5 had
a 104 nm M4 pad that ended 36 nm from the end of a pin wire, under the rule's
40 nm. The bank has no layout of its own in the GDS, so the pad stood alone.
The bank vias now have one cut, whose pad is 46 nm long and 65 nm clear of the
pins, and the five tiles whose runs finished have no M4.S.2 marker (the
sixth holds no bank, and its run was stopped). The lane's timing and the
grid's connectivity are unchanged.

Mutants. The bench is locked for this release, so no run can be added for a
survivor. Three survivors are those of earlier releases. The accumulator's
empty test with its count term forced true ends a quartet's drain 6 to 7
cycles early, a fault that no locked run reaches. A stale slot taken as valid
in the hazard compare can only hold a step back and costs no cycle in any
run. The analyses are in the bench guide, section Known misses, and the item
stands in ``tb/pending`` with its figure and cause. The top's mutants passed
(its survivors: the HRR read-channel net and a ket base bit, as before, and
the block walker's pending-base condition, new).

Not run here: the release bars and the hand-off. Both fixes, and the
pending row, are in the release commit, whose clean checkout ran as r24.
