Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The commit is the one whose files the run read. WNS and TNS are
at the SS corner in the functional mode, hold is the worst over the corners,
with ideal clocks before the clock tree and extracted parasitics after
routing, 5% derates and the specification's uncertainty. Overflow is the
global router's, DRC the detailed router's markers and the sign-off DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - f10805c
     - lane
     - synthesis
     - -620 (FMA_PIPES 2), -643 (FMA_PIPES 1)
     - 
     - 
     - 
     - 
     - 45,636 and 35,332 cells
   * - r02
     - a9d8e99
     - lane
     - detailed placement
     - -67.1
     - -10.4
     - -2.4
     - not routed
     - not routed
     - 152.28 x 135.54 um, 51,955 cells
   * - r02
     - a9d8e99
     - top
     - detailed placement
     - -67.5
     - -0.28
     - -2.5
     - not routed
     - not routed
     - 765.07 x 155.54 um, 18,200 cells of its own

   * - r03
     - 72152b5
     - lane
     - detailed placement
     - +60.6
     - 0
     - -8.2
     - not routed
     - not routed
     - 135.22 x 122.85 um, 36,523 cells
   * - r03
     - 72152b5
     - top
     - detailed placement
     - +101.9 into flip-flops (0.0 at lockup latches)
     - 0
     - -7.5
     - not routed
     - not routed
     - 699.19 x 142.85 um, 17,995 cells of its own
   * - r04
     - 4a6e89e
     - lane
     - clock tree; detailed routing stopped
     - +47.1 after the tree, +33.5 at global route
     - 0
     - +15.0 after repair
     - 0 (global route)
     - router stopped: no access point on 600 bank pins
     - 135.22 x 122.85 um, lane of r03
   * - r05
     - cab9aed
     - lane
     - routed, GDS, full sign-off (FAIL)
     - +57.0 (SS, extracted)
     - 0
     - +4.8 (FF, extracted)
     - 0
     - 0 router markers; DRC passed
     - 16,611 um2 die, 36,523 cells, 46.1 mW
   * - r06
     - 5fc46b1
     - lane
     - routed, GDS, full sign-off (FAIL: mutants; open: rtl, record)
     - +49.3 (SS, extracted)
     - 0
     - +10.9 (extracted)
     - 0
     - 0 router markers; DRC and LVS passed
     - 16,611 um2 die, 36,523 cells, 46.1 mW

   * - r07
     - f6f7348
     - lane
     - routed, GDS, full sign-off (FAIL: record row; open: mutants, rtl)
     - +49.3 (SS, extracted)
     - 0
     - +10.9 (extracted)
     - 0
     - 0 router markers; DRC and LVS passed
     - 16,611 um2 die, 36,523 cells, 46.1 mW
   * - r08
     - 1af119e
     - top
     - routed, GDS, first full sign-off (open: ir, crossings, structure, rtl, equiv, gatesim, electrical)
     - 0.0 at lockup latches that borrow
     - 0
     - +11.4 (extracted)
     - 0
     - 0 router markers
     - 99,786 um2 die, 18,049 cells of its own, 214.8 mW with the lanes
   * - r09
     - b1977ec
     - lane
     - full sign-off: SIGNOFF PASS
     - +49.3 (SS, extracted)
     - 0
     - +10.9 (extracted)
     - 0
     - 0 router markers; DRC and LVS passed
     - 16,611 um2 die, 36,523 cells, 46.1 mW
   * - r09
     - b1977ec
     - top
     - full sign-off (FAIL: ir, VSS 1.73% against 1.6%)
     - 0.0 at lockup latches that borrow
     - 0
     - +13.0 (extracted)
     - 0
     - 0 router markers; DRC and LVS passed
     - 99,849 um2 die, 18,136 cells of its own, 214.9 mW with the lanes
   * - r10
     - ff36543
     - top
     - full sign-off: SIGNOFF PASS
     - 0.0 at lockup latches that borrow
     - 0
     - +12.5 (extracted)
     - 0
     - 0 router markers; DRC and LVS passed
     - 99,849 um2 die, 18,136 cells of its own, 215.2 mW with the lanes
   * - r11
     - a02142b
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass
     - lane +49.3; top 0.0 at lockup latches
     - 0
     - lane +10.9, top +12.5
     - 0
     - 0 router markers; DRC and LVS passed
     - as r09 and r10
   * - r12
     - 887d2fe
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass, target reports no open item
     - lane +49.3; top 0.0 at lockup latches
     - 0
     - lane +10.9, top +12.5
     - 0
     - 0 router markers; DRC and LVS passed
     - as r09 and r10
   * - r13
     - 17d297f
     - top
     - routed with the FIFO SRAMs at their column's centre; slack and electrical pass
     - 0.0 at lockup latches
     - 0
     - +13.1 (extracted)
     - 0 (583 with the pair one step west)
     - 0 router markers; sign-off DRC not run
     - 99,787 um2 die (RTL of aaa6d8a)
   * - r14
     - c721083
     - both
     - ECO stage on the routed layouts: nothing to repair; with a 15 ps hold guard band it adds 695 (lane) and 1,319 (top) buffers with no marker
     - lane +40.3 (ECO's own timer); top 0.0 at lockup latches
     - 0
     - lane +11.7, top +10.4 (ECO's own timer)
     - 
     - 0 router markers after the ECO's reroute
     - as r13
   * - r15
     - aaa6d8a layouts, 1e1b6ec bench
     - chip
     - whole-chip BIST and TAP test on the routed netlists of aaa6d8a: 209 of 209 checks pass
     - 
     - 
     - 
     - 
     - 
     - 182,709 cells and 36 macros simulated
   * - r16
     - aaa6d8a layouts, 7f58a72 scripts
     - both
     - setup by endpoint kind, latch borrowing, clock trees and flat timing with ports judged, on the sign-off data of aaa6d8a
     - top +32.0 into flip-flops, 0.0 at latches
     - 
     - flat port hold +21.9 at FF
     - 
     - 
     - lane views found without wires
   * - r17
     - d7228d9
     - both
     - make signoff in the working tree after the lane views, the ECO stage, the FIFO rule and the grid halo: SIGNOFF PASS at both levels, every own check passes
     - lane +49.3; top 0.0 at lockup latches, +61.6 into flip-flops
     - 0
     - lane +10.9, top +13.3
     - 0
     - 0 router markers; DRC and LVS passed
     - top 698.976 x 142.85 um, IR 1.20% and 1.51%
   * - r18
     - bc63dd9
     - both
     - make signoff and make handoff from a clean checkout, the closure and release 1.0 run: SIGNOFF PASS at both levels, every own check passes, READBACK PASS
     - as r17
     - 0
     - as r17
     - 0
     - 0 router markers; DRC and LVS passed
     - as r17
   * - r19
     - c6e1c59 (layouts of bc63dd9)
     - both
     - the sign-off command's release bars on the layouts of release 1.0: SIGNOFF PASS at both levels, goals and record held
     - as r17
     - 0
     - as r17
     - 0
     - 0 router markers; DRC and LVS passed
     - as r17
   * - r20
     - 89ebc7f
     - both
     - release 1.0.1 from a clean checkout: make signoff with the record written, make release-bars and make handoff; SIGNOFF PASS at both levels in both modes, every own check passes, READBACK PASS, the results name the hand-off netlists
     - as r17
     - 0
     - as r17
     - 0
     - 0 router markers; DRC and LVS passed
     - as r17
   * - r21
     - r20's build, comparison of 7012f34
     - both
     - the hand-off netlists of r20 compared cell by cell with the sign-off command's: same master and connections on every connected instance (lane 38,216, top 30,527)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22
     - r20's build (89ebc7f)
     - both
     - synthesized netlists counted by unit and by register array: flops, AO32x1 enable multiplexers and QN-only INVx1 are 11,942 of the lane's 36,523 cells (49.4% of its cell area)
     - 
     - 
     - 
     - 
     - 
     - lane 5,037.4 um2 of standard cells (30.3% of the die), top 2,648.2 um2 (2.7%)
   * - r23
     - 5f650c6
     - lane, top
     - sign-off (make signoff)
     - lane +40.9, top 0.0 at latches, +25.8 into flip-flops
     - 0
     - lane +6.4, top flat +11.7
     - 0
     - top M4.S.2 4 (inside lanes), fixed in 9505d75
     - lane 26,423 cells, 125.06 x 115.29 um; top 659.02 x 135.29 um; top IR 2.05% before the grid change
   * - r24
     - 06f390f
     - lane, top
     - release checkout: make signoff, release-bars, handoff
     - lane +40.9, top 0.0 at latches, +33.0 into flip-flops
     - 0
     - lane +6.4, top +12.5, flat +12.1
     - 0
     - 0
     - lane 26,423 cells, 14,419 um2 die; top 89,158 um2; SIGNOFF OPEN at both levels (lane mutants)
   * - r25
     - 6a7acb1
     - lane, top
     - release checkout: make signoff, release-bars, handoff
     - lane +40.9, top 0.0 at latches, +33.0 into flip-flops
     - 0
     - lane +6.4, top +12.5, flat +12.1
     - 0
     - 0
     - layouts of r24; SIGNOFF PASS at both levels, lane mutants 27 of 30
   * - r26
     - 68bb695
     - lane, top, revision 2 trial
     - working tree: spare stage, make signoff; revision 2 frozen and equiv alone
     - lane +46.1, top 0.0 at latches
     - 0
     - lane +6.6, top +12.2
     - 0
     - 0
     - spare flops clocked; SIGNOFF PASS at both levels; lane power 40.34 mW
   * - r27
     - 186fcae
     - lane, top, revision 2
     - release checkout: make signoff, release-bars, handoff
     - lane +48.4, top 0.0 at latches, +58.1 into flip-flops
     - 0
     - lane +11.6, top +13.4, flat +12.8
     - 0
     - 0
     - release 1.2; SIGNOFF PASS at three levels; revision 2 frozen, 0 cells changed, 22 nets rerouted
   * - r28
     - b56a23a, 7797d00
     - top (revision 3)
     - routed and ECO; sign-off command with --only
     - -12.6 (grid SRAM address, estimate)
     - -0.04
     - +6.8 at FF
     - 0
     - 0
     - revision 3 laid out on release 1.2's lanes and pins; frozen pins and outline pass, electrical pass, slack fails on one path; bench, coverage and mutants pass
   * - r29
     - 082e37e, b2a9059
     - top (revision 3)
     - working tree: clock tree to ECO; sign-off command with --only
     - 0.0 at latches, +1.3 into flip-flops (ECO's figure, the sign-off command's parasitics)
     - 0
     - +17.75 at FF
     - 0
     - 0
     - the ECO stage times with the open extractor; a buffer before each grid SRAM's clock; slack, electrical, frozen and power pass
   * - r30
     - 2a18cb8
     - lane, top (revision 3)
     - release checkout: make signoff, release-bars, handoff
     - lane +48.4, top 0.0 at latches, +19.1 into flip-flops (+1.7 in capture)
     - 0
     - lane +11.6, top +17.75, flat +12.8
     - 0
     - 0
     - release 1.3; SIGNOFF PASS at both levels; lane DEF equal to release 1.2's; frozen pins and outline pass
   * - r31
     - working tree, before 25a3085
     - top (revision 4)
     - working tree: eight layouts through the ECO stage; strip check, trial
     - top +64.8 into flip-flops at the kept layout (g)
     - 0
     - top +16.5 at FF
     - 0
     - 0
     - the layouts of revision 4 and the strip check's classes; record r31
   * - r32
     - 25a3085
     - lane, top (revision 4)
     - release checkout: make signoff, release bars, handoff
     - lane +48.4, top 0.0 at latches, +64.8 into flip-flops
     - 0
     - lane +11.6, top +16.5, flat +12.8
     - 0
     - 0
     - release 1.4; SIGNOFF PASS at both levels; the top's release bars unfinished
   * - r33
     - 84b68e2
     - lane, top (revision 4)
     - release checkout: make signoff, release-bars, handoff
     - lane +48.4, top 0.0 at latches, +64.8 into flip-flops
     - 0
     - lane +11.6, top +16.5, flat +12.8
     - 0
     - 0
     - release 1.5; SIGNOFF PASS at both levels; lane synthesis equal to release 1.4's, lane and top DEFs equal to release 1.4's; record unchanged

Records:

- ``r33_release_1_5.rst``: release 1.5 from a clean checkout: the accumulator's room bound for two pipes, the tests that fail without it, the lane netlist unchanged with one pipe, SIGNOFF PASS at both levels, the release bars and the hand-off.

- ``r01_first_synthesis.rst``: cell counts by unit against the estimates, and the choice of FMA_PIPES.
- ``r02_placed_trial.rst``: the first placement of both levels on the designed floorplan.
- ``r03_reworked_rtl.rst``: both levels placed within the timing target after the RTL rework.
- ``r04_lane_clock_tree.rst``: the lane's clock tree and global route, and why detailed routing stopped.
- ``r05_lane_signoff.rst``: the first full sign-off of the routed lane.
- ``r07_lane_signoff_clean.rst``: the lane's sign-off with the landed testbench, and how its register arrays and last mutants were answered.
- ``r08_top_signoff_first.rst``: the top's first full sign-off, its power grid rework and the crossing, structure and gate simulation fixes.
- ``r09_signoff.rst``: both levels after the fixes of r07 and r08, flat timing and the project's own checks.
- ``r13_fifo_placement.rst``: why the FIFO SRAMs' pins are the router's hardest spot at every position, and the pair placed at its column's centre by rule.
- ``r14_eco_stage.rst``: the ECO stage after routing, with nothing to repair on the hand-off layouts and its hold and setup repairs shown on guard-banded copies.
- ``r15_chip_test.rst``: the BIST runs, planted faults and TAP sequence on the routed netlists of the whole chip.
- ``r16_timing_figures.rst``: setup by endpoint kind, latch borrowing and clock trees, and flat timing that judges the ports from the top's own port registers.
- ``r18_closure.rst``: the closure and release run from a clean checkout, its hand-off, and what changed since r12.
- ``r19_release_bars.rst``: the release bars on the layouts of release 1.0, and the mutant draws of that run.
- ``r20_release_1_0_1.rst``: release 1.0.1 from a clean checkout, the new record, the hand-off with its netlist hashes, and what changed since 1.0.
- ``r28_revision_3.rst``: revision 3 of the top laid out in the working tree, the checks that ran and the one setup miss that keeps it from sign-off.
- ``r32_release_1_4.rst``: release 1.4 from a clean checkout: SIGNOFF PASS at both levels with revision 4 of the top on release 1.2's lanes, the release bars, the hand-off of revision 4, and the figures against r30 and r27.
- ``r31_revision_4_layout.rst``: the layouts of revision 4 in the working tree, the strip check on release 1.3's layout and on each try, the placement rules that kept one crossing per cycle, and the trial on the release layout.
- ``r29_top_setup.rst``: the top's setup miss of r28 traced to the router's extraction and the grid SRAMs' early clock, the flow's changes, the trials dropped and the loss left open.
- ``r30_release_1_3.rst``: release 1.3 from a clean checkout: SIGNOFF PASS at both levels with revision 3 of the top, the release bars, the hand-off, and the figures against r27.
- ``r27_release_1_2.rst``: release 1.2 from a clean checkout: spare cells in both levels, revision 2 of the top as a metal-only ECO, SIGNOFF PASS at three levels, the release bars, the hand-off of revision 2, and the figures against r25.
- ``r26_spare_cells.rst``: the first layout with spare cells, with their flip-flops clocked, the trial with the clocks tied, and the revision 2 trials, among them the record port's fix that missed setup.
- ``r25_release_1_1_1.rst``: release 1.1.1 from a clean checkout: SIGNOFF PASS at both levels with the new bench phases, the release bars, the hand-off, the layouts checked against release 1.1, and the top's IR figure explained.
- ``r24_release_1_1.rst``: release 1.1 from a clean checkout: SIGNOFF OPEN at both levels on the lane's mutant item, the release bars, the hand-off and its corrected read-back.
- ``r23_release_1_1_area.rst``: the lane area steps of release 1.1, the first sign-off of the smaller lane and the re-derived top, the two-net M9 grid for the bump feed, the bank vias that broke M4 spacing, and the lane's mutant survivors.
- ``r22_area_by_unit.rst``: where the standard cell area of release 1.0.1 sits, by unit and by register array, and how much of it is flops, their enable multiplexers and their QN inverters.
- Run r21 has no record of its own: ``make handoff`` with the netlist comparison, in the checkout of r20, redid only the comparison and the manifest (13 s); its figures are in r20's record.
- Run r17 has no record of its own: ``make signoff`` in the working tree at commit d7228d9 gave the figures of r18 to the last digit.
- Run r11 has no record of its own: ``make signoff`` rebuilt the layouts of r09 and r10 unchanged and gave the same figures (flat timing hold +12.8 ps at FF, IR split 1.974%); its make target misreported the lane because ``tee`` could not open the report copy in a folder that did not yet exist, which is fixed in the Makefile.
- Run r12 has no record of its own either: ``make signoff`` from a clean checkout of commit 887d2fe, with the make target fixed, took 32 minutes on 15 cores, gave SIGNOFF PASS at both levels (28 and 30 checks passed) with the figures of r09 and r10 unchanged, and ended with "every level signed off and every own check passed".
