# Sungazer-ERI

Sungazer-ERI is the two-electron repulsion integral engine of a quantum
chemistry accelerator, built in ASAP7 at 900 MHz. It takes primitive-quartet
records on a 256-bit port, computes the Boys function, runs the vertical and
horizontal recurrences for every class up to (dd|dd) in FP32, contracts the
primitives and returns the integrals on a 128-bit port. Four identical lane
partitions (`eri_lane`, placed as `u_lane0` to `u_lane3`) do the recurrences;
the top (`eri_top`) holds the dispatcher, the Boys unit, the output FIFO, an
AHB-Lite slave, the memory BIST controller and an IEEE 1149.1 TAP. The design
has full scan and March C- BIST over all 36 SRAM macros.

![Routed eri_top of release 1.4 (revision 4) with the four lanes' layouts inside, the SRAMs in grey, the lanes framed in red and the M9 grid of both nets hatched over the whole core; run r31, the layout of commit 25a3085 (sha256 equal to run r32's)](runs/top_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`),
the reference model's guide (`doc/model.rst`) and the integration notes for
the chip team (`doc/integration.rst`).

## Status

Release 1.5 (commit 84b68e2, run r33) is release 1.4 with the lane
accumulator's room bound corrected for two FMA pipes. With one pipe, the
built configuration, the lane's synthesized netlist is release 1.4's byte for
byte, the routed lane and top are release 1.4's (the lane's DEF is release
1.2's), and the equivalence proof finds the routed lane netlist equal to the
new RTL. From one clean checkout, `make signoff` gave SIGNOFF PASS for
`eri_lane` (28 checks passed) and `eri_top` (30), every own check passed,
and the sign-off record is unchanged to the last digit. `make release-bars`
gave SIGNOFF PASS in the release mode at both levels with nothing open
(`eri_lane` 29 checks passed, `eri_top` 31), which release 1.4 had left
unfinished at the top, and `make handoff` delivered revision 4 on release
1.2's lanes (28 files, READBACK PASS). With two
pipes every integral is now exact and the lane's assertions hold in every
bench run (`make lane-unit`, `make bench-pipes2`, both in CI).

Release 1.4 (commit 25a3085, run r32) is signed off at `eri_lane` and
`eri_top`, the top now being revision 4, an all-layer revision on release
1.2's lanes, pins and outline. From one clean checkout, `make signoff` gave
SIGNOFF PASS for `eri_lane` (28 checks passed) and `eri_top` (30, the frozen
check among them), and every own check passed, the new ones included: the
four-state AHB power-up check, the design review's revision 4 cases and the
strip check, which finds no path among the worst 2,000 of any mode that
crosses between the west end and the hub more than once. The release bars gave SIGNOFF PASS at `eri_lane` (29 passed); at `eri_top` 26 checks had passed in the release mode and four (mutants, drc, levels, goals) had not finished when the release landed; on the same layouts they passed in run r33 (release 1.5). `make handoff` delivered revision 4 on release 1.2's lanes (28 files, READBACK PASS).
Revision 4 registers the grid request at both ends of the strip, makes the
BIST START the last gate before the registers it clears, and fixes N3 and N5
of the design review and P1 to P3 of its own review. Setup into the top's
flip-flops and SRAM pins is +64.8 ps at SS in every mode (release 1.3: +1.7
ps), and the read data of a metal-only trial fix has +160.7 ps. Two targets
are missed: flat port setup (+63.2 ps against +80 ps) and hold at FF at the
top (+16.5 ps against release 1.3's +17.75 ps); the section Release 1.4 gives
the causes. The lane's timing views now come from the open extractor's
parasitics, its layout unchanged.

Release 1.3 (commit 2a18cb8, run r30) is signed off at `eri_lane` and
`eri_top`, the top now being revision 3, an all-layer revision on release
1.2's lanes, pins and outline. From one clean checkout, `make signoff` gave
SIGNOFF PASS for `eri_lane` (28 checks passed) and `eri_top` (30, the frozen
check of ports, pins, pin order and outline against release 1.2 among them),
and every own check passed: the floorplan, chain and spare check, scan shift
through all 24 and 96 chains, the four-state power-up check, the whole-chip
BIST and TAP test with revision 3's ID and IDCODE, the bank checker, flat
timing with the ports judged (8 of 8), the endpoint and clock tree figures and
the IR-drop split (2.26% of 2.4%). `make release-bars` gave SIGNOFF PASS in the
release mode at both levels with nothing open, and `make handoff` delivered
revision 3's top on release 1.2's lanes (28 files, READBACK PASS). Revision 3 fixes the design review's faults M1 to M3
and the revision 3 review's N2, and the bench judges M1 to M3 with checks that
fail on release 1.2. The lane's routed database is release 1.2's, byte for
byte. Setup into the top's flip-flops is thinner than in release 1.2 (+1.7 ps
in capture mode against +58.1 ps); the section Release 1.3 gives the cause.

Release 1.2 (commit 186fcae, run r27) stays signed off at three levels: the
lane, the base top and revision 2 of the top. Both levels now carry spare
cells, and revision 2 is the top's first metal-only revision, made on the
spare cells of the base's routed database. From one clean checkout of it,
`make signoff` gave SIGNOFF PASS for `eri_lane` (28 checks passed), `eri_top`
(29) and `eri_top_rev2` (30, the frozen check among them), and every own
check passed at the base and at revision 2: the floorplan and chain check,
scan shift through all 24 and 96 chains, the four-state power-up check, the
whole-chip BIST and TAP test (211 checks, with each revision's ID and
IDCODE), the bank checker, flat timing with the ports judged (8 of 8), the
endpoint and clock tree figures and the IR-drop split (2.26% of 2.4%).
`make release-bars` gave SIGNOFF PASS in the release mode at all three,
with nothing open (`eri_lane` 29 checks passed, `eri_top` 30,
`eri_top_rev2` 31). `make handoff` delivered revision 2's top on the base
lanes, 28 files with READBACK PASS, scan shift and the whole-chip test passing
on the hand-off netlists, and those netlists equal cell by cell to the sign-off
command's. Some figures are slightly worse than release 1.1.1's (power, the
top's VSS drop, the SLVT share); the section Release 1.2 gives them with their
cause.

Release 1.1.1 (commit 6a7acb1, run r25) stays signed off, with its release
bars and hand-off; it has no spare cells.

Release 1.1 (commit 06f390f, run r24) is not signed off: its lane missed the
mutant bar, and its `make handoff` stopped at a fault of its own read-back
script, which release 1.1.1 carries fixed.

Release 1.0.1 (commit 89ebc7f) stays signed off and passes the release bars
(run r20) against the limits of its time, whose die area goals were at most
16,612 um2 for `eri_lane` and 99,850 um2 for `eri_top`. Its outlines (16,611
and 99,849 um2) exceed today's goals, which follow the release 1.1 outlines,
so it would not pass them. Its commit is unchanged, and both levels were
built again from it to GDS in this release's work (`make lane-gds top-gds`).

The release 1.1 RTL was frozen at commit 7b5a5c9. The die outlines were
derived again from its counts: 659.016 x 135.29 um for `eri_top`
(die_area_um2 89,158) and 125.064 x 115.29 um for `eri_lane` (14,419). The
derivation is in the plan, section "Outline at RTL freeze".

## Release 1.5

Release 1.5 is commit 84b68e2, built and signed off from one clean checkout
in run r33. It changes one line of RTL, the accumulator's room bound, which
is the same constant with one pipe, and adds the tests that fail without it.
Release 1.4 builds from its own commit: `git checkout 25a3085` and run its
`make signoff` there.

The room flag of the lane accumulator (`rtl/eri_lane_accumulator.sv`) is a
register, one cycle old when the sequencer picks a step, and a picked step
pushes its target one cycle after the pick, so the targets of three pick
cycles are not in the queue's count when a pick is allowed. The bound is now
count + 3 x FMA_PIPES - 1 < 8. With two pipes the old bound, count +
2 x FMA_PIPES < 8, let nine targets into the queue of eight, and a contracted
quartet lost a target or read one before its write-back.

| Check, FMA_PIPES = 2 | Release 1.4's accumulator | Release 1.5 |
|---|---|---|
| Lane testbench, four (ps\|ss) then (dd\|ps) K = 2 (`queue_ddps`) | 7 wrong beats | bit-exact |
| Lane testbench, four (ps\|ss) then (dd\|dd) K = 2 (`queue_dddd`) | the lane's assertion: bank 2 word 252 read before its write-back | bit-exact |
| Lane testbench, (dd\|dd) batch (`dddd_batch`) | the same assertion (word 255) | bit-exact, 64.8% of the doubled peak |
| The bench's twelve runs (`make bench-pipes2`) | `workload`, `classes` and `streams` stop on the assertion | all pass; `workload` at 60.9% of the doubled peak |

| Step of run r33 | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` (54 min) | SIGNOFF PASS `eri_lane` (28 passed) and `eri_top` (30 passed, frozen among them); every own check passed; `runs/signoff.csv` written again and unchanged |
| `make release-bars` (38 min) | SIGNOFF PASS in the release mode, nothing open: `eri_lane` 29 passed, `eri_top` 31 passed (mutants, drc, levels, goals and record among them) |
| `make handoff THREADS=8` (4 min) | 28 files, READBACK PASS, scan shift (24 and 96 chains) and the whole-chip test (211 checks) passing on the hand-off netlists, which equal the sign-off command's cell by cell; the manifest reads "Top level: revision 4, on the lanes of release 1.2" and names commit 84b68e2 |
| Bench time, quiet machine | the sign-off command's `design` and `bench` checks alone at `-j 4`: the twelve runs took 11.4 s at the top and 11.6 s at the lane (the simulator's wall times summed; 17.7 s and 24.8 s in `make signoff` beside a CI run) |
| Lane, one pipe | synthesized netlist equal to release 1.4's (sha256 a377a05e...), routed DEF equal to release 1.2's (sha256 7cb208e7...); `make lane-equiv EQ_NETLIST=build/lane/export/lane.v` proves the routed netlist equal to the RTL of 84b68e2 |
| Top | routed DEF equal to release 1.4's (sha256 d1f4bbd8...) |

The lane needed no new layout, so no ECO script or metal patch was made for
this release. Every figure of run r32 holds in run r33; the targets table
names r33.

## Release 1.4

Release 1.4 is commit afb59bc, built and signed off from one clean checkout
in run r32 (record r31 gives the layout work). Revision 4 is an all-layer
revision of `eri_top` on release 1.2's lanes, in the same outline and with the
same pins in the same order (`[frozen]` against release 1.2's extract, as in
release 1.3). The lane's layout is release 1.2's byte for byte; its timing
views now come from the open extractor's parasitics. Release 1.3 builds from
its own commit: `git checkout 2a18cb8` and run its `make signoff` there.

| Step of run r32 | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` (94 min) | SIGNOFF PASS `eri_lane` (28 passed) and `eri_top` (30 passed, frozen ports, pins, pin order and outline against release 1.2 among them); every own check passed, the AHB power-up check, the review cases and the strip check among them |
| Release bars, the two commands of `make release-bars` run level by level (the lane's as soon as its sign-off ended) | `eri_lane`: SIGNOFF PASS in the release mode, 29 passed, nothing open. `eri_top`: 26 checks passed in the release mode, every one run; mutants, drc, levels and goals had not finished when this release landed, and they passed on the same layouts in run r33 (the same checks passed in `make signoff`) |
| `make handoff` | 28 files, READBACK PASS, scan shift (24 and 96 chains) and the whole-chip test (211 checks) passing on the hand-off netlists, which equal the sign-off command's cell by cell; the manifest reads "Top level: revision 4, on the lanes of release 1.2" (8 min) |
| Lane | routed DEF equal to release 1.2's (sha256 7cb208e7...) |
| Top | routed DEF equal to that of run r31's layout g in the working tree (sha256 d1f4bbd8...), on which the trial and the pictures were made |

A first clean run of commit afb59bc stopped at the sign-off command's
crossings check on the top, whose entries still named revision 3's status
registers; commit 25a3085 names the TAP's copy and the echo, and nothing else
changed.

### What revision 4 changes and why

Release 1.3's top lost most of its setup margin because signals crossed the
300 um between the west end and the hub more than once in a cycle. Its worst
path (record r29) ran from the slave's grid write commit at x 12.6 um to an
inverter at the hub, back to the index multiplexer at the west end, to the hub
again and on to a grid SRAM: four crossings. The slave drove the grid SRAMs'
valid, index and data from its transfer decode, so decode and SRAM pins made
one path, and the read word came back into `read_data` with about 6 ps to
spare. The output FIFO's clear on the START commit brought the same long wire
into the cone of `out_ready`.

| Item | Change | Judged by |
|---|---|---|
| Grid request | leaves the slave from registers and is registered again beside the grid SRAMs; grid reads take 5 wait states (6 behind a grid write) instead of 3 (4) | strip check; the bench's AHB checker, which judges the protocol and bounds the waits by revision |
| Grid read word | the Boys unit's register to the slave's `read_data` through its multiplexer alone | strip check |
| START clear | computed at the west end, carried by a buffer of its own, and the last gate (a kit AND2 or OR2) before each of the 90 registers it clears; M1's behaviour unchanged | `bist_edge`; strip check |
| BIST control reset | a distribution register of its own at the west end | strip check |
| N5 | every register that decides the AHB response takes the reset; in reset the slave answers OKAY with no wait state | `make ahb-power-up`, now an own check of `make signoff` and part of CI; fails on revision 3 |
| N3 | the TAP reads a copy of the last finished run that the `clk` side keeps for it, handed over by an echo of the TAP's synchronized done | `tap_snapshot` after `bist_tap`; fails on revision 3 |
| Review P1 to P3 | a read in a TAP-started run's commit cycle shows the run; a grid write completed before a reset reaches the grid; the TAP's busy and done never both read low during a run | `make review-cases` |
| Identification | ID 0x5E21_0004, IDCODE 0x45E2_1001 | every run, the whole-chip test's defaults |

The plan's section West end and hub lists every signal class that crosses and
how it is registered, and the design review's section Findings of the
revision 4 review gives P1 to P3. The floorplan packs the top's own columns at
a utilization of 0.545 to keep the frozen outline, and the lane's floorplan now
takes release 1.2's outline as fixed instead of deriving it from both levels'
synthesis, which revision 4's cells had moved.

The strip check (`make strip-check`, now an own check of `make signoff`)
reads the worst 2,000 paths of each mode at SS from the routed top and fails
any path that runs between the west end and the hub more than once. On
release 1.3's layout it failed in every mode (83 to 98 paths, all from
`u_ahb.commit_grid`, up to three changes of region). On revision 4's release
layout no path among them crosses more than once (record r31, layout g; the
sign-off run r32 repeats it). The crossing classes keep this slack at SS:
grid request to the hub register +191.2 ps, hub register to the grid SRAMs
+390.1 ps, grid read word to `read_data` +233.5 ps (about 6 ps in release
1.3), START clear +290.3 ps. Getting there took eight layouts (record r31):
a fence around the hub's BIST engines pushed the Boys unit over the lanes and
the route failed, registers and their enable multiplexers ended up at
opposite ends, and the route stage's repair rebuilt the START logic at the
hub. The flow now moves the cells of the hub's request register and BIST
engines into the hub after global placement, keeps the START's buffer, gives
the BIST control its own reset register and repairs setup with 50 ps in hand
before routing.

### Spares and the trial

The spare check now counts what an M3-sized fix needs: the free spares
within 50 um of each net that the fix's 33 gates take or drive, and an
assignment of distinct spares to them and one clocked flop (plan, section
Spare cells). It failed on release 1.3's layout (25 of 33 gates assigned) and
passes on revision 4's. The spare stage takes the west end's clusters from the
fix's gates: seven clusters among the read-data flops and the drivers of
their D nets, with more AND2.

The trial (`eco/trial`, reworked for revision 4) ran on the release commit's
routed top (sha256 d1f4bbd8..., equal to run r32's) at the 50 um reach. It
used 42 west-end spares, 0.4 to 18.7 um from their pins, rerouted 83 nets
and added, removed and moved no cell. The sign-off command on the trial
configuration with `--only frozen,equiv,slack,electrical` passed all four
(frozen 10 of 10 items, base layers, placement, clock tree, pins, pin order
and outline kept). Setup at SS into `u_ahb.read_data` is +215.0 ps before the
patch and +160.7 ps after it (eco guide).

![Trial patch of eri_top on the release 1.4 layout: the spares it uses (red) in the west-end clusters and its new wires; run r31 on the layout that commit 25a3085 builds (sha256 equal to run r32's)](runs/trial_patch.png)

![Routed eri_top of release 1.4 with its spare cells by region: west end green, hub blue, channels orange; run r31, the layout of commit 25a3085](runs/top_spares.png)

### Lane views from the open extractor

The lane's timing views now take their parasitics from the open extractor's
SPEF of the lane's `eco.def` (`make lane-extract`, written to
`build/lane/extract/eco.spef`), the extraction that the top's ECO stage has
used since release 1.3. The lane's hand-off models and SPEF and its export SPEF
are that same file, so the hand-off models equal the views byte for byte and
the top's hand-off views read the same lane timing. The layout is release
1.2's: `eco.def` keeps its sha256 (7cb208e7...), the abstract LEF is unchanged,
and only the extract and abstract stages ran.

On this lane the router's extraction was the heavier one, with 33.08 pF of
wire capacitance against 30.203 pF from the open extractor, which is the
figure that the sign-off command gave for the lane in run r30. Most arcs of
the views became faster. `scripts/compare_views.py` compares two sets of views:

| Corner | Arcs | Changed by more than 1 ps | Slower | Faster |
|---|---|---|---|---|
| SS | 420 | 348 | 69 | 279 |
| TT | 420 | 316 | 57 | 259 |
| FF | 420 | 236 | 47 | 189 |

The largest change is the setup arc of `test_mode` at SS, 17.7 ps shorter
(1053.95 to 1036.27 ps). Clock to output moved by at most 9.8 ps (`res_data[59]`
at SS, 437.49 to 427.74 ps), and the largest increase is 8.9 ps on the setup
arc of `feed_data[42]` at SS. Pin capacitances moved by at most 0.077 fF
(`feed_data[35]` at SS, 0.836 to 0.759 fF).

`make top-lane-views` times a routed top with a folder of lane views. On
release 1.3's routed top with its own SPEF, the views of release 1.2
reproduce run r30's ECO figures, and the new views change only the paths
into and out of the lanes (worst of func, capture and bist, in ps):

| Figure | SS, 1.2 views | SS, new views | FF, 1.2 views | FF, new views |
|---|---|---|---|---|
| Setup, every endpoint | 0.0 | 0.0 | 0.0 | 0.0 |
| Setup into flip-flops and SRAM pins | +1.3 | +1.3 | +272.4 | +272.4 |
| Hold | +42.1 | +42.1 | +17.7 | +17.7 |
| Setup into the lanes | +175.5 | +177.8 | +368.9 | +370.6 |
| Hold into the lanes | +144.7 | +144.3 | +60.0 | +59.4 |
| Setup out of the lanes | +168.2 | +170.3 | +552.5 | +553.0 |
| Hold out of the lanes | +178.1 | +176.9 | +78.5 | +76.6 |

`make flat-timing` reads the sign-off command's netlists and SPEFs, not the
lane's views or its build SPEF, so its result is run r30's. It was not run
again here.

`make lane-eco-check` runs the lane ECO stage's analysis on a copy of the
routed lane timed with the new SPEF. It gives setup +45.2 ps at SS and +250.8 ps
at FF, hold +35.9 ps and +11.2 ps, and no slew, capacitance or fanout
violation (the router's extraction gave +38.6, +249.1, +36.6 and +11.3 ps).
Nothing falls under the 6 ps hold guard, so the repair would change no cell.
With `FLOW_ECO_HOLD_GUARD=12` the same analysis adds 707 hold buffers and
resizes 105 cells, which shows that it does repair where a miss is seen.


### Before and after

Release 1.2's base top (run r27, commit 186fcae), release 1.3 (run r30,
commit 2a18cb8) and revision 4 (run r32, commit 25a3085), all with release
1.2's lanes. SRAM figures rest on the typical-only fakeram models and are
estimates.

| Figure | r27 | r30 | r32 | Cause of a change |
|---|---|---|---|---|
| Top setup at SS into flip-flops, func / capture / bist | +58.1 ps | +19.1 / +1.7 / +19.1 ps | +64.8 ps in all three (`out_ready` to the output FIFO's read pointer) | the crossings made single (record r31) and setup repaired with 50 ps in hand |
| Top setup at SS into SRAM pins (estimate) | +153.1 ps | +6.7 ps | +64.8 ps (FIFO read enable from `out_ready`) | as above |
| Flat timing, port setup at SS | +91.3 ps | +42.9 ps | +63.2 ps (`out_ready`) | two hold buffers on `out_ready` (see Open) |
| Flat timing, port hold at FF | +16.1 ps | +22.8 ps | +26.9 ps | |
| Flat timing, hold inside at FF | +12.8 ps | +12.8 ps | +12.8 ps | inside the lanes |
| Top hold at FF | +13.4 ps | +17.75 ps | +16.5 ps | the ECO stage's 10 ps guard; 1.25 ps short of r30 (see Open) |
| IR drop of the top, VDD and VSS, of the 1.6% share | 1.390%, 1.541% | 1.389%, 1.540% | 1.43%, 1.453% | VDD 0.04 points higher and VSS 0.09 lower; not traced |
| Top standard cells, `synth_cells` | 18,077 | 18,108 | 19,419 | revision 4's registers: 327 for the TAP's copy, 45 at the hub, 49 in the slave |
| Top placed cells (sign-off command) | 30,639 | 32,496 | 34,053 | the new registers and their hold buffers |
| Top cell area | 4,143.6 um2 | 4,292.4 um2 | 4,525.4 um2 (+5.4% on r30) | as above |
| Power with the four lanes (estimate) | 191.36 mW | 191.91 mW | 192.62 mW | |
| Clock power of the top | 1.62 mW | 1.94 mW | 2.15 mW | 423 more flip-flops on the tree |
| Utilization of the top's own regions | 48.4% | 48.7% | 49.1% (48.8% without spares) | |
| SLVT share, top and chip | 11.9%, 5.7% | 12.7%, 5.9% | 11.8%, 5.8% | |
| Clock tree at the top's flops, SS | 386.0 to 446.0 ps, skew 60.0 ps | 390.7 to 427.6 ps, skew 36.8 ps | 379.9 to 417.5 ps, skew 37.6 ps | |
| Top SRAMs' clock, SS | within the flops' range | 401.9 to 456.7 ps | 400.8 to 447.5 ps | |
| Lane clock pins, SS | | 205.6 to 211.9 ps | 177.6 to 191.8 ps | the lane views from the open extractor carry a shorter clock tree arc |
| Wire length of the top | 426,879 um | 439,846 um | 442,455 um (+0.6%) | |
| Bench time, top and lane, in the release run | 45.2 s, 44.3 s | 34.8 s, 36.2 s | 39.0 s, 34.0 s | the tap_snapshot phase and two more grid waits, less the cuts; not measured quietly |
| Mutants of the top, all and control | | 29 of 30, 18 of 20 | 28 of 30, 17 of 20 | new survivors (see Open) |

### Open

- The top's release bars of run r32 had passed 26 checks when the release
  landed; mutants, drc, levels and goals were still running. Run r33 ran them
  to their end on the same layouts: SIGNOFF PASS, 31 passed.
- Flat port setup is +63.2 ps at SS on `out_ready`, short of the +80 ps
  target. The path passes two hold buffers (41 and 38 ps), placed because the
  output FIFO's pointer flops are clocked 31 ps after the clock from which the
  port budget counts and the input's hold budget is 0 ps. Not fixed: it needs
  the clock tree to clock those flops nearer the reference, which was not
  tried.
- Hold at FF at the top is +16.5 ps against release 1.3's +17.75 ps. A hold
  guard of 20 ps in the ECO stage (record r31, layout h) added 2,943 cells and
  still left a path at 20.0 ps, so the 10 ps guard was kept.
- Mutants of the top: 28 of 30 and 17 of 20 (bars 26 and 14). Two survivors
  are new. The dispatcher's START clear `u_beat_clear.start_n` stuck at 1 is
  equivalent by a reading of the RTL (the run's first cycle clears the same
  registers through `bist_active`), which the sign-off command's proof did not
  settle. A flipped bit of QUIET_NAN in lane 3's FMA survives since the bench's
  second `boys_edge` pass was cut to the quartets that set ERROR bit 0, which no
  longer put a NaN quartet on lane 3. Neither has a better test yet.
- Bench time in the release run was 39.0 s at the top, under the 40 s but
  with little margin under the release run's load; the cuts took 10% of the
  cycles (741,005 to 665,322). On a quiet machine the twelve runs take 11.4 s
  at the top and 11.6 s at the lane (run r33).
- The AHB power-up self-test plants a reset that sets `error_second`, because
  removing any single response flop's reset is not caught on revision 4 (the
  slave ignores transfers in reset); the bench guide lists it.

## Release 1.3

Release 1.3 is commit 2a18cb8, built and signed off from one clean checkout
in run r30 (records r28, r29 and r30 give the work). Revision 3 is an
all-layer revision of `eri_top` on release 1.2's lanes, in the same outline
(659.016 x 135.29 um) and with the same pins in the same order.
`signoff/eri_top.toml` holds `[frozen]` against an extract of release 1.2's
routed top (`signoff/frozen/eri_top_release_1_2.def`, written by
`scripts/def_outline_pins.py`: die, rows, the eight macros and the 713 pins),
keeping ports, pins, pin order and outline, and the top's floorplan takes
every signal pin from that extract. `make signoff`, `make release-bars` and
`make handoff` now take `eri_lane` and `eri_top` alone, and the hand-off names
revision 3 on release 1.2's lanes. Release 1.2 with revision 2 builds from its
own commit: `git checkout 186fcae` and run its `make signoff` there.

| Step of run r30 | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` (81 min) | SIGNOFF PASS `eri_lane` (28 passed) and `eri_top` (30 passed); every own check passed |
| `make release-bars` (63 min, beside the own checks and the hand-off) | SIGNOFF PASS in the release mode, nothing open: `eri_lane` 29 passed, `eri_top` 31 passed |
| `make handoff` (10 min) | 28 files, READBACK PASS, scan shift and the whole-chip test (211 checks) passing on the hand-off netlists, which equal the sign-off command's cell by cell; the manifest reads "Top level: revision 3, on the lanes of release 1.2" |
| Lane | routed DEF equal to release 1.2's (sha256 7cb208e7...), and so its views |
| Top | routed DEF equal to that of run r29 in the working tree (sha256 7a1314a2...) |

### What revision 3 changes

| Item | Change | Judged by |
|---|---|---|
| M1 | The dispatcher and output FIFO clear on the START commit (AHB START or the TAP request's acknowledge), so `out_valid`, `rec_ready` and `rec_space` are low from the run's first busy cycle, each port still driven by its own register | `bist_edge` after `reset_jtag`; fails on release 1.2's base and revision 2, passes on revision 3 |
| M2 | The slave's legal check takes the start of a run, so a grid access right behind START gets ERROR | `bist_edge` (a grid read and a grid write behind START); fails on both older revisions, passes |
| M3 | BIST_FAIL_LO/HI, BIST_ADDR n and the fail bit read zero over AHB until done, as over the TAP | `bist_tap` (AHB polls during the TAP's run); fails on both older revisions, passes |
| N2 | A TAP-started run waits while an AHB read or grid write is under way, so a grid read across its start no longer ends with OKAY and a stale word | the review's case only |
| Identification | ID 0x5E21_0003, IDCODE 0x35E2_1001 | every run, the whole-chip test's defaults |

The bench guide gives each check's failing line on release 1.2. The four
notes of the revision 2 review each have a bench case: three show no fault
(the interface document now states lane busy, `out_valid` between beats and
`rec_space` with the Boys unit full), and one, `error_second` holding
`ahb_hreadyout` at X in a four-state simulation with transfers from time 0,
is a listed miss (`make ahb-power-up` fails on every revision, design review
N5). The revision 3 review (design review, section Findings of the revision 3
review) leaves N3 open: for two `tck` periods after a new start or a `clk`
reset, the TAP's BIST_STATUS can read done with no fail bit.

### New bench checks

Each of M1 to M3 is judged in a phase of an existing run, and each check
fails on release 1.2's base and on revision 2 (the bench guide gives the
failing lines) and passes on revision 3. The twelve runs were also cut by 13%
of their cycles (827,194 to 716,762) with no judged check removed, by ending
waits that judged nothing and dropping batches that repeated another, so
their CPU time now has margin under the description's 40 s: 27.3 s at the top
and 26.4 s at the lane on a quiet machine (load average 0.5 to 2.3, the
release checkout after run r30), and 34.8 s at the top and 36.2 s at the lane in run r30,
beside the release bars and the hand-off (load average about 10).

### Spare cells by region

The top's spare stage (`flow/top/spare.tcl`) places one cluster for every 500
placed control cells of the hub (dispatcher, output FIFO, Boys control), and
clusters in the channels only where the 50 um reach needs them. The west end
(AHB slave, TAP, BIST control) takes as many clusters as an M3-sized fix on the
slave's read data needs, placed among the read-data flops and the drivers of
their D nets, and each carries four AND2, a NAND2 and a NOR2 more. West-end and hub clusters hang their two flops on a spare clock
gate whose enables are tied low, so a metal fix can use a flop without
changing the clock tree; channel clusters carry no flops. The lane keeps
release 1.2's stage unchanged. Figures of run r30 (the floorplan check; plan,
section Spare cells, gives the derivation and the clock cost):

| Region | Clusters | Spare cells | Share of the top's 38,949 placed cells |
|---|---|---|---|
| West end | 6 | 138 | 0.35% |
| Hub | 17 | 323 | 0.83% |
| Channels | 16 | 256 | 0.66% |
| Top in all | 39 | 717 (46 flops, 23 clock gates) | 1.84% |

Release 1.3's stage still placed the west end's six clusters by control
cells, with two AND2, a NAND2 and a NOR2 more each. The floorplan check now
counts the spares of an M3-sized fix from the nets that its gates take and
drive, and assigns distinct AND2 or AO22 spares to its 33 gates and a clocked
flop to its register. Release 1.3's layout fails it with 25 of 33 gates
assigned. The top placed and routed again with the west end from the fix
passes it, with 27 or more gates in reach of every net of the fix.

The picture of release 1.3's spare cells by region is in its commit (`git show 2a18cb8:runs/top_spares.png`).

### Trial of a metal-only fix

`eco/trial` holds a trial that is no part of the release's views: a new
register (`read_blank`) on a spare flop behind its spare clock gate and a gate
on each of the 32 read-data bits, mapped by `make trial-eco` onto west-end
spares of the routed top. On the release layout it misses (run r29, eco
guide): five of its 34 gates find no free spare within the 50 um reach of
their input nets, because the spare count was taken from the flops alone, and
with the reach set to 60 um the patch maps and routes but misses setup by
45.8 ps at SS on the grid read data, which had about 6 ps in hand for the
gate. On the layout before commit b56a23a the same trial had passed frozen
(10 of 10 items, the clock tree kept), equiv, slack and electrical. The
picture shows the 60 um run's patch.

The picture of that patch is in release 1.3's commit (`git show 2a18cb8:runs/trial_patch.png`).

### Layout of revision 3

Run r28's layout missed setup by 12.6 ps at SS on the grid SRAM's address
from the slave's write commit, which the top's ECO stage read as met. Run r29
found two causes and the flow changed for both:

- The router's extraction read the long nets from the west end to the hub 3
  to 5% lighter than the sign-off command's, and that path 45 ps faster. The
  top's ECO stage now extracts a DEF of the routed top with the open
  extractor (`flow/top/extract.tcl`), whose parasitics equal the sign-off
  command's, and repairs setup into flip-flops and SRAM pins under 30 ps and
  hold under 10 ps. The lane keeps its own stage.
- The clock tree clocked the grid SRAMs 80 ps before the slave's launching
  flops. A buffer before each grid SRAM's clock pin now delays them by about
  35 ps.

The ECO stage then added 983 cells, hold buffers mostly, and resized 195.

### Before and after

Release 1.2's base top (run r27, commit 186fcae) against revision 3 (run r30,
commit 2a18cb8), both with release 1.2's lanes:

| Figure | r27 | r30 | Cause of a change |
|---|---|---|---|
| Top setup at SS into flip-flops | +58.1 ps | +19.1 ps in func and bist, +1.7 ps in capture | see below |
| Top setup at SS into SRAM pins (estimate) | +153.1 ps | +6.7 ps | see below |
| Top setup at the lockup latches | 0.0 ps, borrowing | 0.0 ps, borrowing up to 182.4 ps of 528.2 ps | |
| Top hold at FF | +13.4 ps | +17.75 ps | the ECO stage's hold repair |
| Flat timing, port setup at SS | +91.3 ps (`out_ready`) | +42.9 ps in capture, +46.3 ps in func (`out_ready` to `u_outfifo.end_count`) | see below |
| Flat timing, port hold at FF | +16.1 ps | +22.8 ps | |
| Flat timing, hold inside at FF | +12.8 ps | +12.8 ps | |
| IR drop, VDD and VSS, of the 1.6% share | 1.390%, 1.541% | 1.389%, 1.540% | |
| Top standard cells, `synth_cells` | 18,077 | 18,108 | revision 3's RTL |
| Top placed cells (sign-off command) | 30,639 | 32,496 | ECO hold buffers, route stage's repair |
| Top cell area | 4,143.6 um2 | 4,292.4 um2 (+3.6%) | as above |
| Power with the four lanes (estimate) | 191.36 mW | 191.91 mW | clock power 1.62 to 1.94 mW: the spare clock gates (plan: +0.28 mW) and the grid SRAM clock buffers |
| Utilization of the top's own regions | 48.4% | 48.7% (48.5% without spares) | |
| SLVT share, top and chip | 11.9%, 5.7% | 12.7%, 5.9% | the route stage's repair of revision 3 took 4,983 SLVT cells, against 4,411, mostly buffers (BUFx3 and BUFx2 make 44% of them) |
| Clock tree at the top's flops, SS | 386.0 to 446.0 ps, skew 60.0 ps | 390.7 to 427.6 ps, skew 36.8 ps | |
| Top SRAMs' clock, SS | within the flops' range | 401.9 to 456.7 ps | the grid SRAM buffers |
| Wire length | 426,879 um | 439,846 um (+3.0%) | |

The setup loss into the top's flip-flops and SRAM pins is not run-to-run
noise. Its worst paths run from `u_ahb.commit_grid` at the west end to the
grid SRAMs' address and, in capture mode, to the SRAMs' scan observation
flops (`bypass_q`). They cross the strip four times, because the inverted
copy of `commit_grid` that feeds the index multiplexer at the west end is made
at the hub. Neither the route stage, which repairs by estimates, nor the ECO
stage, which moves no cell, splits that net, and three ECO trials gained
nothing (record r29). The port setup loss follows revision 3's M1 fix: the
output FIFO's clear now takes the START commit, which arrives from the BIST
control at the west end, in the cone of `end_count` and `quartets` that
`out_ready` also feeds. Both losses leave positive slack and are open.

### Open

- Setup margin into the top's flip-flops and SRAM pins (above).
- The trial patch misses on the release layout (above).
- N3 and N5 of the design review. `make ahb-power-up` fails on every revision
  and is a listed miss.
- The lane's timing views are written from the router's extraction, which the
  top's ECO stage no longer trusts; they are release 1.2's and stay so until
  the lane's next revision.

## Release 1.2

Release 1.2 adds spare cells to both levels and the top's first metal-only
revision. Its base is commit d443903 (spare cells in both levels, the spare
flip-flops' clocks tied low), whose routed databases are revision 2's frozen
start. Revision 2 is the patch in that commit's `eco/rev2` (commits 3f2a5fb and 186fcae),
made on that base. Release 1.2 is commit 186fcae. From one clean checkout of
it, with the locked limits beside it, run r27 ran these targets on 15 cores
(the CI run shared them for the first half hour):

| Step | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` (107 minutes) | SIGNOFF PASS: `eri_lane` 28 checks passed, `eri_top` 29, `eri_top_rev2` 30; every own check passed at the base and at revision 2; the record in `runs/signoff.csv` written again |
| `make release-bars` (97 minutes, beside the own checks and the hand-off) | SIGNOFF PASS in the release mode: `eri_lane` 29 checks passed, `eri_top` 30, `eri_top_rev2` 31, goals and record held, nothing open |
| `make handoff THREADS=8` | revision 2's top on the base lanes: 28 files, the manifest naming metal revision 2, READBACK PASS with no fault; scan shift and the whole-chip test (211 checks) passed on the hand-off netlists, which equal the sign-off command's cell by cell |

The first `make handoff` stopped in its read-back: the hand-off constraints
left the 44 and 66 spare flops' clock pins unclocked, which the read-back
counted as a fault. The read-back now allows unclocked pins on spare flops
alone (commit ba12f30, after the release commit), and `make handoff` passed
in the same checkout at that commit.

Run r26 laid out the first version with the spare flip-flops' clocks on
`clk` and tried revision 2 on it; its record gives why the clocks are tied
and why the record port's part of the review's fault M1 is not in revision 2.

### Spare cells

Each cluster holds two INVx2, a BUFx2 and a BUFx4, two NAND2x1, two NOR2x1,
an AND2x2, an OR2x2, an AOI21x1, an OAI21x1, an AOI22x1, an AO22x1 (the kit
has no MUX2 cell), an XOR2x1, two DFFHQNx1 and a TIELOx1 that ties every
input low, the flip-flops' clocks included. The plan (section Spare cells)
derives the mix and the 50 um reach, within which a spare can make a fix and
leave a control path its period at SS. Figures of run r27:

| Level | Clusters | Spare cells | Spare area | Share of placed cells | Farthest free point | Utilization with spares | without |
|---|---|---|---|---|---|---|---|
| `eri_lane` | 22 on a 20 um grid | 396 (44 flops) | 46.8 um2 | 1.20% of 33,126 | 41.1 um | 55.5% | 55.2% |
| `eri_top` | 33: 22 on a 30 um grid, 11 in channels | 594 (66 flops) | 70.3 um2 | 1.60% of 37,092 | 47.1 um | 48.4% of its own regions | 48.2% |

The starting utilization stays that of the floorplan on the synthesized
netlist (lane 51.9%), before any spare exists. The spares count in the SLVT
share as the LVT cells they are, and stay out of every chain: the lane's 24
chains hold 260 to 261 flops and the top's 96 chains 303 to 304, as in r25.

### Before and after

Run r25 is release 1.1.1 without spares, run r27 this release; both read the
same RTL.

| Figure | r25 (6a7acb1) | r27 (186fcae) |
|---|---|---|
| Lane setup at SS, hold at FF | +40.9 ps, +6.4 ps | +48.4 ps, +11.6 ps |
| Top setup into flip-flops at SS, hold at FF | +33.0 ps, +12.5 ps | +58.1 ps, +13.4 ps |
| Flat timing, 8 mode and corner pairs | pass; hold +34.4 ps SS, +12.1 ps FF; ports setup +72.2 ps, hold +15.8 ps | pass; hold +35.6 ps SS, +12.8 ps FF; ports setup +91.3 ps, hold +16.1 ps |
| IR drop, lane (share 0.8%) | 0.727% | 0.718% |
| IR drop, top on VDD and VSS (share 1.6%) | 1.383%, 1.533% | 1.390%, 1.541% |
| Power at the workload, lane; top with its lanes (estimates) | 40.08 mW; 190.56 mW | 40.27 mW; 191.36 mW |
| Lane clock tree at SS | 320 buffers, 200.4 ps insertion | 337 buffers, 217.2 ps insertion |
| Utilization routed, lane; top's own regions | 55.1%; 48.8% | 55.5%; 48.4% |
| SLVT share, lane; top; chip | 3.8%; 11.5%; 5.5% | 3.9%; 11.9%; 5.7% |
| Wire length, lane; top | 194,898 um; 423,564 um | 194,066 um; 426,879 um |
| DRC and LVS, both levels | 0 markers on the sampled windows, pass | 0 markers, pass |

Timing improved at every level. The lane's power rose by 0.19 mW (0.5%),
and the top's by 0.80 mW, four lanes included; the top's VSS drop followed,
by 0.008 points, at the same point inside `u_lane0`. The cause is the lane's
clock tree: for the same 6,252 registers the tree builder made 337 buffers
instead of 320 after the legalizer had moved cells around the spares, and the
lane's clock power is 2.18 mW against 1.98. With the spare flops' clocks on
`clk` (run r26) it was 2.20 mW, so the spares themselves draw almost none of
it. This rise was not brought back; it is listed under what is open.

### Revision 2

Before the patch, the top's own units were read side by side with the
interface document and the bench guide, and a fault counted only with a
failing testbench. Three were shown (design review, section Findings of the
revision 2 review):

- M1: in the first cycle of a BIST run, `out_valid`, `rec_ready` and
  `rec_space` are still high, although BIST_STATUS already reads busy
- M2: a grid access right behind an AHB START gets OKAY in that cycle
- M3: the BIST fail words read nonzero over AHB shortly before done rises

Revision 2 carries the identification (ID 0x5E21_0002, IDCODE 0x25E2_1001)
and the `out_valid` part of M1, which spare cells near each change make. The
record side of M1 missed setup at SS by up to 68 ps with the spares in reach
(run r26), M2 has no net to extend inside the slave's decode, and M3 needs a
gate on each of 32 read-data bits where the west end holds four AND2 spares.
All three wait for the next all-layer revision, and the interface document
tells software how to avoid them. The bench phase `bist_edge` fails on the
base and passes on revision 2.

| Revision 2, run r27 | Figure |
|---|---|
| Frozen check (ports, placement, base layers with fill, clock tree, pins, pin order, outline, M8, V8, M9) | pass, nothing changed |
| `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` | 0, 0, 0, 0 (goals: each at most 0) |
| `nets_rerouted` (sign-off command) | 22 |
| Spares used | 8: OR2, AND2, NOR2 and OR2 at the west end for the ID, AND2, INV and OR2 for the IDCODE, AND2 in the hub for `out_valid` |
| Nets touched by the ECO, wire added | 21, 189.3 um |
| Slack through the used spares at SS | setup +29.5 ps (`out_valid`) to +9,018.6 ps, hold at least +58.4 ps |
| Flat timing | 8 of 8 pass; ports setup +32.8 ps at SS on `out_valid`, which the base reads at +91.3 ps, hold +16.1 ps |
| Equivalence with the patched copy's synthesis | pass (sign-off command's equiv), and the ECO's own compare over every register input and output |
| Whole-chip test | 211 checks pass, IDCODE 0x25E2_1001 and ID 0x5E21_0002 |
| Mutants at the top | 29 of 30, 18 of 20, as the base |

![Spare cells of eri_lane (blue) among its logic (grey) and the eight scratch-bank SRAMs (dark); run r27, commit 186fcae](runs/lane_spares.png)

The picture of the top's spare cells in the section Release 1.3 shows revision 3's layout; release 1.2's is in its own commit.

![Revision 2 of eri_top: the eight spare cells that the patch uses (red), at the west end for the ID and IDCODE and in the hub for out_valid, with the patch's new nets; run r27, commit 186fcae](runs/rev2_patch.png)

## Release 1.1.1

Release 1.1.1 is commit 6a7acb1. From one clean checkout of it, with the
locked limits beside it, run r25 ran these targets one after the other on 15
cores, which other simulations shared during the first step:

| Step | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` (72 minutes) | SIGNOFF PASS: `eri_lane` 28 checks passed, `eri_top` 29; every own check passed; the record in `runs/signoff.csv` written again and unchanged |
| `make release-bars` (56 minutes) | SIGNOFF PASS in the release mode: `eri_lane` 29 checks passed, `eri_top` 30, goals and record held, nothing open |
| `make handoff THREADS=8` (6 minutes) | 28 files, READBACK PASS with no fault; scan shift (24 and 96 chains) and the whole-chip test (209 checks) passed on the hand-off netlists, which equal the sign-off command's cell by cell |

Changed since release 1.1:

- the bench runs further scenarios as phases of its runs (`+then=NAME`),
  each from a reset, because the sign-off command takes at most twelve runs:
  `lane_cycles` after `boys_edge` holds three quartets alone on lane 0 to
  their measured cycles, `acc_drain` after `streams` sends (ps|ds) quartets
  whose drain ends while the accumulator's last add is in flight, and
  `capture_drain` after `capture` checks the words that lane 0's banks
  capture in test mode at the integral port (bench guide, sections Runs and
  Known misses)
- `make vectors-check`, the first step of `make ci`, compares the vectors,
  the cycle bounds and the measured counts with their generators
- `tb/tuple_check.sv` shows the tuple compare survivor equivalent for every
  input the lane can give
- `tb/pending` is gone: nothing is open
- the integration notes say what power and feed points the top's IR figure
  rests on
- the hand-off read-back checks both nets' M9 straps under every bump
  column's landing (already after release 1.1, commit 33d6c92)

No RTL, constraint or layout script changed. The lane's and the top's routed
DEFs (`build/lane/eco.def`, `build/top/eco.def`, sha256 eee10f8a638d74f6 and
37bc8fb3a810f8d6) are byte for byte those of the release 1.1 commit built
again with the same thread count. Run r24's own DEFs were not kept, so they
were not compared byte for byte; every figure of its record (18 of the lane,
19 of the top, cell and die area, wire length, power, IR drop, slack among
them) equals run r25's.

Mutants, before and after (the sign-off command's draws, the same in both
releases because the RTL is the same):

| Level, draw | Release 1.1 (r24) | Release 1.1.1 (r25) | Bar |
|---|---|---|---|
| Lane, all modules | 25 of 30, 83.3% | 27 of 30, 90% | 85% |
| Lane, control | 18 of 20, 90% | 19 of 20, 95% | 70% |
| Top, all modules | 29 of 30, 96.7% | 29 of 30, 96.7% | 85% |
| Top, control | 18 of 20, 90% | 18 of 20, 90% | 70% |

The new phases catch the bank wrapper's observe XOR and the accumulator's
empty test (all modules) and the HRR operand-state condition (control). The
lane's survivors are the BIST chip enable (changes only idle reads at
address 0), a tuple compare bit (equivalent for every reachable input), a
stale slot in the hazard compare and the retire pointer's top bit (both
performance-only, and no quartet at the ports loses a cycle to them). The
top's are an HRR read channel (performance-only) and two equivalent changes.
Each is analysed in the bench guide, section Known misses. The twelve runs
took 33.9 s of simulation at the lane and 35.0 s at the top in run r25,
under the 40 s that the sign-off command asks for; the machine was shared, as
above.

Signed off in release 1.1.1: both levels at SS, TT and FF in every mode,
with every own check, the release bars and the hand-off. Open, with the reasons under "What is
closed and what is open": the top's VSS IR margin, the lane's size against
its estimate, the FIFO SRAM pins, FMA_PIPES = 2, the HRR's read-after-write
margin and the typical-only SRAM models.

## Release 1.1

Release 1.1 is commit 06f390f. It is not signed off. From one clean checkout of it, with the locked
limits beside it, run r24 ran these targets one after the other on 15 cores:

| Step | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` | `eri_lane` SIGNOFF OPEN (27 passed, mutants open), `eri_top` SIGNOFF OPEN (28 checks passed, levels open because the lane is open); every own check passed |
| `make release-bars` | SIGNOFF FAIL in the release mode: `eri_lane` 28 passed, mutants failed; `eri_top` 29 passed, levels failed (the lane) |
| `make handoff THREADS=8` | READBACK FAIL on the release commit: its read-back still expected one-net M9 bands. With the read-back corrected (commit after the release), 28 files, READBACK PASS, scan shift and the whole-chip test (209 checks) passed on the hand-off netlists |

The lane before and after, from the sign-off command's figures:

| Figure | Release 1.0.1 (r20) | Release 1.1 (r24) |
|---|---|---|
| Standard cells (`synth_cells`) | 36,523 | 26,423 (1.6% over the estimate of 26,000) |
| Flip-flops | 6,833 | 6,244 |
| Cell area, routed (`cell_area_um2`) | 5,770.2 um2 | 4,769.2 um2 |
| Die (`die_area_um2`) | 135.22 x 122.85 um, 16,611 um2 | 125.06 x 115.29 um, 14,419 um2 |
| Power at the (dd\|dd) batch (`power_mw`, estimate) | 46.1 mW | 40.1 mW |
| Top die | 698.98 x 142.85 um, 99,849 um2 | 659.02 x 135.29 um, 89,158 um2 |

Changed since release 1.0.1:

- synthesis turns lane register enables of 32 bits or more into clock gates
  (167 of them), and the scan stage puts each gate's test enable on
  `scan_en` (`make scan-gate-selftest` shows its check failing): 36,523 to
  30,074 cells on the 1.0.1 RTL
- the HRR's in-flight check and its queue's producer check are gone, since
  every reader issues at least 12 steps behind its producer in every class
  (bench guide, plan section "HRR in-flight check"); its operand words stay in
  fixed slots, and the word-stage register is gone
- the issue slots, pipe stages, retire marks, accumulator queue and results
  unit carry only what later stages read; the chain queue is gone
- both outlines were derived again; the top is the width that its own regions
  need at 52%, 4.87:1
- the top's IR analysis feeds each rail at the chip's bumps
  (`make bump-sources`), and the top's grid runs M9 straps of both nets over
  the whole core with bumps alternating VDD and VSS, so every bump column
  feeds both nets (integration notes, section Power)
- the top's power grid script asks for each M9 strap that it builds; the grid
  builder had dropped straps offered within 2 um of an earlier command's
- the ECO stage fails when a slew, capacitance, fanout, setup or hold miss is
  left after its repair, and names the timing scenes that it repairs
- the lane's bank vias from M4 to M5 have one cut, which cleared an M4
  spacing fault at bank 3's pins that the routed database did not show
- `make register-area` counts cells and area by unit and register array (run
  r22)

The area work is described in the plan, section "Lane area in release 1.1",
and reviewed in the design review, findings L2 to L8. The lane stays 423 cells
over the estimate after three measured attempts of different kinds; what
holds the rest is listed in the plan.

Signed off in release 1.1: nothing in full. Open: the lane's mutant item,
and at the top the levels check that follows it. The other open items are under "What is
closed and what is open".

## Release 1.0.1

Release 1.0.1 is commit 89ebc7f. It keeps the layouts of release 1.0: the
routed DEFs of both levels are byte for byte those of run r18, and every
sign-off figure below is unchanged. From one clean checkout of it, with the
locked limits beside it, run r20 ran these targets one after the other in
69 minutes on 15 cores:

| Step | Result |
|---|---|
| `make signoff THREADS=8 SIGNOFF_RECORD=1` | SIGNOFF PASS at both levels, every own check passed, figures recorded in `runs/signoff.csv` |
| `make release-bars` | SIGNOFF PASS in the release mode: `eri_lane` 29 checks passed, `eri_top` 30, goals and record held, nothing open |
| `make handoff THREADS=8` | 28 files, READBACK PASS with no fault, scan shift and the whole-chip test (209 checks) passed on the hand-off netlists, whose hashes the results name |

The sign-off command refuses to record figures in its release mode, so the
record was written by `make signoff` in the same checkout and the release
bars compared both levels with it. The new record was committed after the
run, with the run's documents. Run r19 had applied the release bars to the
layouts of release 1.0 before any change, and they passed there too.

Changed since release 1.0:

- `make handoff` runs the scan shift and the whole-chip test on the
  hand-off netlists, each result names its netlists by sha256, and the
  hand-off fails when they are not the netlists handed off
  (`make handoff-manifest-selftest` shows it failing on a result from
  another netlist)
- `make eco-repair-demo` shows the ECO stage's electrical repair acting on
  a copy of the routed lane with planted weak drivers (165 slew violations
  repaired to none)
- the bench guide shows that the HRR in-flight check can never act, so its
  surviving mutant is equivalent, and no survivor of the 1.0 draws or of
  runs r19 and r20 lacks an analysis
- `make release-bars`, and `SIGNOFF_RECORD=1` for `make signoff`
- the chip test's self-test fails its wall-clock case again, which had
  started to pass once the RTL run took under a second
- the README names the counter of every cell count, and a comment of the
  top's power grid gives the M9 straps as built

Signed off: both levels at SS, TT and FF in every mode, and the release
bars. Open, with the reasons given under "What is closed and what is
open": the small VSS margin of the top's IR drop, the FIFO SRAMs' pin
columns as the router's hardest spot, the lane's size against the estimate
and FMA_PIPES = 2, the listed mutant survivors, and the SRAM figures that rest
on typical-only models. After the release, `make handoff` gained a
cell-by-cell comparison of the hand-off netlists with the sign-off
command's netlists, which passed on the build of run r20 (run r21).

## Release 1.0

Release 1.0 is commit bc63dd9 (run r18: `make signoff` and `make handoff`
from one clean checkout, SIGNOFF PASS at both levels, every own check
passing, READBACK PASS). Its `--release` run was not made at the time; run
r19 made it later on the same layouts, and it passed.

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit whose files it
read. Run r33 is release 1.5: release 1.2's lane, rebuilt byte for byte, and
revision 4 of the top, both as in release 1.4 (run r32), whose figures r33
gave again to the last digit. Timing, power and IR figures come from the sign-off command on the
routed layouts with extracted parasitics. The SRAMs have the kit's fakeram
models, which carry typical timing only, so every figure that involves an
SRAM path is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained (dd\|dd) utilization | at least 85% of peak | 93.16% (peak 4 FMAs per cycle, FMA_PIPES 1); every measured quartet within its locked bound | r33, 84b68e2 |
| Clock | 900 MHz (1.111 ns) in func, capture and BIST | lane setup +48.4 ps at SS, hold +11.6 ps at FF; top setup 0.0 ps (lockup latches borrowing, a pass), +64.8 ps into flip-flops and SRAM pins (estimate) in func, capture and bist, hold +16.5 ps at FF (release 1.3: +17.75 ps, a listed miss) | r33, 84b68e2 |
| Every mode at SS and FF | slack not negative | lane and top pass in func, shift, capture and bist at SS, TT and FF | r33, 84b68e2 |
| Flat timing across the hierarchy | slack not negative | 8 of 8 mode and corner pairs pass, ports included: setup 0.0 ps at lockup latches, hold +35.9 ps at SS and +12.8 ps at FF inside, port setup +63.2 ps (`out_ready`, under the +80 ps that revision 4 aimed at) and port hold +26.9 ps | r33, 84b68e2 |
| Lane size | about 26,000 cells, ceiling 52,000 | 26,423 standard cells in the synthesized netlist, the sign-off command's `synth_cells` (1.6% over the estimate; 36,523 in release 1.0.1), and 396 spare cells placed by the layout | r33, 84b68e2 |
| Top size | about 15,000 cells of its own, ceiling 30,000 | 19,419 standard cells of its own in the synthesized netlist, the sign-off command's `synth_cells`, and 788 spare cells placed by the layout (release 1.3: 18,108 and 717) | r33, 84b68e2 |
| Starting utilization per partition | 52% | lane 51.9% at the floorplan, 55.5% routed (55.2% without spares); top's own columns sized at 54.5% to fit the frozen outline, 49.1% of its own regions routed (48.8%) | r33, 84b68e2 |
| Strip outline | 5:1, the area that 52% gives | 659.016 x 135.29 um (4.87:1, 89,158 um2); lane 125.064 x 115.29 um (14,419 um2), unchanged and held by the frozen check and the lane floorplan | r33, 84b68e2 |
| Channels between partitions | at most 10 um | 9.7 um | r33, 84b68e2 |
| SLVT share | at most 25% of cells | lane 3.9%, top 11.8%, chip 5.8% of 173,010 placed standard cells and taps, spares included (fill left out) | r33, 84b68e2 |
| Scan chains | within 2%, at most 400 flops | lane 24 chains of 260 to 261; top 96 chains of 308 to 309 (spread 0.32%); no spare flop in a chain | r33, 84b68e2 |
| Scan shift through every chain | every chain shifts | lane 24 of 24, top 96 of 96 on the routed netlists | r33, 84b68e2 |
| BIST and TAP on the routed netlists | a BIST run and a TAP sequence pass | 211 of 211 checks on revision 4: clean runs over the TAP and AHB, planted faults in a lane bank, a grid SRAM and a FIFO SRAM found at their first failing addresses, IDCODE 0x45E2_1001 and ID 0x5E21_0004, BYPASS and both private instructions | r33, 84b68e2 |
| Power at the (dd\|dd) workload | (for IR analysis) | lane 40.3 mW; top 192.6 mW with its four lanes (estimates: SRAM power from the plan's table) | r33, 84b68e2 |
| Static IR drop | 3% per rail at 1.25 x batch power: lane 0.8%, top 1.6% at batch power | lane 0.72%; top 1.43% on VDD, 1.45% on VSS, fed at the chip's bumps; sum 2.17% at the batch power (2.71% at 1.25 times) | r33, 84b68e2 |
| Line and branch coverage | at least 90% | lane 99.36% and 99.22%; top 99.58% and 99.47% | r33, 84b68e2 |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 (90%), 19 of 20 (95%); top 28 of 30 (93.3%), 17 of 20 (85%) | r33, 84b68e2 |
| DRC and LVS | no violation | lane and top: 0 and pass (the deck on sampled windows) | r33, 84b68e2 |

Cell counts come from four counters, which differ by what they include, so
compare a figure only with one from the same counter. The figures below are
from run r27.

| Counter | What it counts | `eri_lane` | `eri_top` |
|---|---|---|---|
| Sign-off command, `synth_cells` | standard cells in the synthesized netlist | 26,423 | 18,077 |
| Synthesis log, `cells` | every instance of the synthesized netlist, SRAMs and lanes included | 26,431 | 18,085 |
| Synthesis step, summary line | standard cells of each module counted once, however often it is placed | 26,423 | 18,019 |
| Routed database (ECO stage) | placed standard cells with clock tree and repair buffers, spares included; taps; SRAMs and lanes | 30,444; 2,682; 8 | 30,639; 6,453; 8 |
| Spare stage (`spare.txt`, floorplan check) | spare cells, tie cells included, of the routed level | 396 | 594 |

The ECO stage's report gives the first three kinds together (lane 33,134),
and the chip's SLVT share counts standard cells and taps of the top and of
four lanes (169,596).

Worst setup slack at SS by endpoint kind, in ps (`make timing-figures`, run
r32; func, capture and bist read alike at the top; shift runs at 10 ns):

| Level | Flip-flops | Latches | SRAM pins (estimate) | Output ports |
|---|---|---|---|---|
| `eri_lane`, func | +48.4 | none | +213.2 | +272.2 |
| `eri_top`, func, capture, bist | +64.8 (`out_ready` to `u_outfifo.read_pointer[7]`) | 0.0, lockup latches borrowing | +64.8 (FIFO read enable) | +142.3 (`ahb_hresp`) |
| `eri_top`, shift | +3,805.2 | 0.0 | +8,687.2 | +511.9 |

Clock trees in the functional mode, insertion delay from the clock pin and
skew in ps (`make clock-figures`, run r32):

| Sinks | SS min to max | SS skew | FF min to max | FF skew |
|---|---|---|---|---|
| `eri_lane` alone, `clk` | 207.7 to 226.8 | 19.1 | 126.4 to 136.2 | 9.9 |
| `eri_top`, `clk` at its own flip-flops and latches | 379.9 to 417.5 | 37.6 | 232.0 to 257.3 | 25.3 |
| `eri_top`, `clk` at its four SRAMs | 400.8 to 447.5 | 46.7 | 246.5 to 269.9 | 23.5 |
| `eri_top`, `clk` at the four lane pins | 177.6 to 191.8 | 14.2 | 110.8 to 117.7 | 6.9 |
| `eri_top`, `tck` | 71.2 to 74.2 | 2.9 | 40.2 to 42.6 | 2.4 |

The routed layouts of release 1.4, drawn from each level's ECO-stage DEF
(`make images`):

![Routed eri_lane of release 1.4 (release 1.2's layout, so the picture of run r30 is unchanged): the eight scratch-bank SRAMs along the north edge and the logic below them](runs/lane_placed.png)

![Routed eri_top of release 1.4 (revision 4) with the four lanes as their abstracts, the two grid SRAMs and the output FIFO pair in the middle; run r31, the layout of commit 25a3085 (sha256 equal to run r32's)](runs/top_placed.png)

## What is closed and what is open

Closed in release 1.5 (run r33): the lane accumulator keeps room for every
target in flight with one and two FMA pipes, so with two pipes every integral
is exact and the lane's assertions hold in every bench run; the lane
testbench's queue cases and `bench-pipes2-selftest` fail on release 1.4's
accumulator. Release 1.5's layouts are release 1.4's.

Closed in release 1.4 (run r32), and held in run r33: both levels are routed with no router
marker, streamed to GDS and pass every sign-off check, the top's frozen check
of ports, pins, pin order and outline against release 1.2 included, and the
lane's layout is release 1.2's byte for byte, with its views from the open
extractor. The design review's faults M1 to M3 are fixed in revision 3, and N3,
N5 and P1 to P3 in revision 4, each judged by a check that fails on the
revision before. No path among the worst 2,000 of any mode crosses between the
west end and the hub more than once (`make strip-check`, which failed on
release 1.3's layout). The trial of an M3-sized metal fix passes frozen,
equiv, slack and electrical on the release layout at the 50 um reach. Flat timing across the top and its lanes with the ports judged, scan
shift through every chain, the four-state power-up check and the whole-chip
BIST and TAP test on the routed netlists, the bank checker, the floorplan,
chain and spare check, the SLVT share and the IR-drop split pass, and each of
these checks fails on a broken input
(`make flat-timing-selftest`, `scan-shift-selftest`, `x-check-selftest`,
`chip-test-selftest`, `bank-check-selftest`, `check-floorplan-selftest`,
`ir-split-selftest`, `timing-figures-selftest`, `clock-figures-selftest`,
`handoff-selftest`, `handoff-manifest-selftest`, `handoff-compare-selftest`,
`eco-repair-demo-selftest`, `scan-gate-selftest`, `bump-sources-selftest`,
`register-area-selftest`, `check-floorplan-top-selftest`, and for the trial
`trial-eco-selftest` and `trial-compare-selftest`, `ahb-power-up-selftest` and `bench-pipes2-selftest`). The top's ECO stage
stopped with an error when its extraction failed, as it must (record r29).

Open:

- flat port setup +63.2 ps at SS on `out_ready` against the +80 ps aimed
  at, and top hold at FF +16.5 ps against release 1.3's +17.75 ps (section
  Release 1.4, Open)
- two new mutant survivors at the top (section Release 1.4, Open), within the
  bars
- the lane's clock tree grew from 320 to 337 buffers with the spares, for
  the same registers, so the lane draws 0.19 mW more (0.5%) and the chip
  0.80 mW; the top's VSS drop rose with it from 1.533% to 1.541% of its 1.6%
  share, and the SLVT share from 5.5% to 5.7% of the chip's cells; neither
  was brought back
- mutant survivors within the bars, each analysed in the bench guide
  (section Known misses): at the lane the BIST chip enable, which changes
  only idle reads at address 0 and which the bank checker catches outside the
  sign-off bench, a tuple compare bit that is equivalent for every reachable
  input, and a stale slot in the hazard compare and the retire pointer's top
  bit, which are performance-only with no quartet at the ports losing a
  cycle; at the top an HRR read channel (performance-only) and two changes
  that are equivalent by reasoning
- the top's IR drop on VSS is 1.45% against its share of 1.6%, fed at the
  chip's bumps; the chip's package and bump network come on top (see the
  integration notes)
- the lane is 26,423 standard cells, 1.6% over the plan's estimate of 26,000;
  the plan's section "Lane area in release 1.1" lists what holds the rest
- the FIFO SRAMs' pin columns are the router's hardest spot at every
  position tried (run r13)
- with FMA_PIPES of 2, the engine reaches only 60.9% of its doubled peak in
  the bench's `workload` run (`make bench-pipes2`) and a lane 64.8% on the
  lane testbench's (dd|dd) batch (`make lane-unit`); every integral is exact
  and the lane's assertions hold, but the bench's quartet cycle bounds and its
  `lane_cycles` counts hold for FMA_PIPES of 1 only
- the HRR has no read-after-write guard of its own: it rests on every reader
  issuing at least 12 steps behind its producer, which the plan's condition
  d_min >= HQ + 5 + w states and the lane's assertion checks in every run
- the SRAM timing rests on typical-only models, so no SRAM path is signed
  off at SS or FF in earnest, and the SRAMs' GDS cells are empty
- the design rule deck runs on a sample of windows at every level; the M4
  fault fixed in release 1.1 was found by a sampled window of the top, and
  the lane GDS was then checked for that rule alone in six tiles, of which
  five finished with no marker (the sixth holds no bank, and its run was
  stopped)
- the bench's twelve runs take 11.4 s of simulation at the top and 11.6 s at
  the lane on a quiet machine (run r33), and up to 39.0 s under a release
  run's load (run r32)

## Running it

The test command is `make ci` (what `.ci/run` calls). It compares the
committed vectors with their generators and runs the sign-off command's lock,
design, bench and coverage checks at both levels with the top's mutants, the
lane's flow through global placement with its checks and their self-test, the
equivalence proof of the placed lane netlist, the sign-off command's early
checks at both levels, the floorplan check with its self-test, the bank
checker with its self-test, the four-state AHB power-up check with its
self-test, the revision 4 review's cases, the lane testbench with one and two
FMA pipes, and the bench's runs with two pipes with their self-test.

`make signoff` rebuilds both levels from the RTL to GDS through the ECO
stage, the lane on release 1.2's frozen outline and the top as revision 4,
runs the sign-off command on `eri_lane` and `eri_top`, and then the
project's own checks on the routed layouts: the floorplan, chain and spare
check, the scan shift simulation of both levels, the four-state power-up
check, the four-state AHB power-up check and the review cases on the RTL, the
whole-chip BIST and TAP test, the bank checker, flat timing, the endpoint and
clock tree figures, the IR-drop split and the strip check. It took 54 minutes
on 15 cores in run r33, a CI run sharing the machine for 20 of them.
`make handoff` then writes the hand-off views and runs the scan shift and
the whole-chip test again on the hand-off netlists, which are not the
sign-off command's files. Each result names its netlists by sha256, and the
hand-off fails if they are not the netlists handed off. It also compares the hand-off
netlists cell by cell with the sign-off command's, which that command proves
equal to the RTL.

| Command | Result |
|---|---|
| `make lane top` | both levels through detailed placement, with the lane's abstract |
| `make lane-gds top-gds` | both levels routed, through the ECO stage, and streamed to GDS |
| `make lane-eco`, `make top-eco` | the ECO stage: repairs what the sign-off modes miss on the routed database, reroutes the touched nets, and fails if a slew, capacitance, fanout, setup or hold miss is left; `eco.rpt` names the timing scenes that the repair works on |
| `make lane-extract` | the open extractor's SPEF of the lane's `eco.def`, which the lane's views, hand-off and export read |
| `make lane-eco-check` | the lane ECO stage's analysis on a copy timed with that SPEF, and what its repair would change (`build/eco_check/eco.rpt`) |
| `make top-lane-views` | the routed top in every mode at SS and FF with the lane views of `TOP_VIEWS_LIBS`; `scripts/compare_views.py --old DIR --new DIR` compares two sets of views arc by arc |
| `make eco-repair-demo` | the lane's ECO stage on a copy with four weak drivers planted, in `build/eco_demo`, checked to see the slew misses and repair them (`eco-repair-demo-selftest` for its self-test, which also plants drivers that repair cannot clear and sees the stage fail) |
| `make signoff`, with `SIGNOFF_RECORD=1` to record | both levels to GDS, the sign-off command on `eri_lane` and `eri_top`, and the own checks; with the option, the command's figures are written to `runs/signoff.csv` |
| `make release-bars` | the sign-off command's release bars on both levels, in `build/release/` (nothing may be open) |
| `make lane-spare`, `make top-spare` | the spare stage after global placement, with the reach check; `build/LEVEL/spares.txt` lists the clusters |
| `make trial-eco`, `make trial-signoff` | the metal-only trial: the patch of `eco/trial` on a copy, its synthesis, the plan of spare gates, the ECO on the routed top and its compare, and the sign-off command's frozen, equiv and goals checks (`trial-eco-selftest`, `trial-compare-selftest` for their self-tests; see `eco/README.rst`) |
| `make spare-pictures` | the spare clusters of both levels and the trial's patch, in `runs/` |
| `make handoff` (after `make signoff`) | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and one SDC per mode for the lane and revision 4 of the top, with the scan chains and test results of those netlists, listed in `build/handoff/MANIFEST.txt` and read back into the open tools (`READBACK.txt`); the netlists are compared cell by cell with the sign-off command's |
| `make check-floorplan`, `make final-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers and SLVT share of the placed or routed levels |
| `make scan-shift LEVEL=lane` or `LEVEL=top` | shift simulation through every chain |
| `make x-check`, with `NETLIST=` for a netlist | four-state power-up check, BIST status words included |
| `make chip-test`, with `NETLIST=` for a netlist; `make chip-test-final` | BIST runs and TAP sequence on the whole chip |
| `make bank-check` | every bench run with the checker bound into the lanes' bank wrappers |
| `make strip-check` | the routed top's worst 2,000 paths of each mode at SS with each cell's region; fails any path that runs between the west end and the hub more than once (`STRIP_SPEF=` for other parasitics) |
| `make review-cases` | the design review's revision 4 cases (`tests/unit/review`) on the RTL |
| `make lane-unit` | the lane testbench (`tests/unit/lane`) with FMA_PIPES of 1 and 2: cases from the reference model compared bit for bit, stalls and gaps, the accumulator's queue at its limit, and the lane's BIST |
| `make bench-pipes2` | the bench's twelve runs on a copy of the RTL with FMA_PIPES of 2 and the assertions on (`boys_edge` without its one-pipe `lane_cycles` phase); `bench-pipes2-selftest` plants the accumulator's old room bound and sees three runs fail on the lane's assertion |
| `make ahb-power-up` | AHB transfers from time 0 with `rst_n` low, four-state, judged by revision (`ahb-power-up-selftest` for its self-test) |
| `make flat-timing` | the top and its lanes in one timing run, every mode and corner, ports judged (reads the sign-off's netlists and parasitics) |
| `make timing-figures`, `make clock-figures` | setup by endpoint kind with latch borrowing, and clock tree insertion and skew (`build/figures/`) |
| `make ir-split` | the lane's and the top's drops against the shared limit |
| `make scan-gate-selftest` | the lane's scan stage on a copy of its floorplan with one clock gate's test enable moved to a working net, which must stop the stage (`SCAN_GATE_SOURCE=` for another floorplan) |
| `make register-area` | cells, flops and area by unit and by register array from the synthesized netlists, with the enable multiplexers and QN inverters of each array, in `build/area/` (`register-area-selftest` for its self-test) |
| `make bump-sources` | the top's IR feed points at the bumps, written into `signoff/eri_top.bumps.toml` from the floorplan and power grid (`bump-sources-check` compares the committed file, `bump-sources-selftest` for its self-test) |
| `make picture` | the layout picture above, from the merged GDS |
| `make images` | pictures of each level's routed ECO-stage DEF, in `runs/lane_placed.png` and `runs/top_placed.png` |
| `make vectors-check` | the committed vectors, quartet cycle bounds and measured `lane_cycles` counts equal what their generators write (`model/gen_cases.py`, `model/quartet_cycles.py`, `model/lane_cycles.py`, each with `--check`) |
| `python3 model/check_double.py` | the model against double precision |
| `bash tests/unit/run_fp.sh` and the scripts in `tests/unit/*/` | unit benches of the FP units, lane, hub and control logic |

Build outputs go to `build/`, which you can make a link to a large disk.

## Tools

The sign-off command `signoff` (1.6d) judges the design; the project never
copies or wraps its checks. Synthesis, placement and routing, simulation and
equivalence checking run on the tools that `tools/README.rst` lists with
their versions. The rest is open: OpenROAD (26Q2) as the command language of
the layout scripts and, with its timer sta, for the hand-off read-back,
KLayout's Python module (0.30, the one that `PYTHON_EXE` names) for the GDS
merge, the layout picture and the GDS read-back, Verilator 5.046 for the
benches, Yosys, Python 3.11 with the standard library (the double-precision
check also needs numpy and mpmath) and GNU make. The PDK is ASAP7 with its fakeram
macros, as installed with OpenROAD-flow-scripts; nothing of it is copied here.
