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

![Routed eri_top of release 1.1 with the four lanes' layouts inside, the SRAMs in grey, the lanes framed in red and the M9 grid of both nets hatched over the whole core; release 1.1.1, run r25, commit 6a7acb1](runs/top_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`),
the reference model's guide (`doc/model.rst`) and the integration notes for
the chip team (`doc/integration.rst`).

## Status

Release 1.1.1 (commit 6a7acb1) is signed off. From one clean checkout of it
(run r25), `make signoff` gave SIGNOFF PASS for `eri_lane` (28 checks passed)
and for `eri_top` (29 checks passed), and every own check passed: the
floorplan check, scan shift through all 24 and 96 chains, the four-state
power-up check, the whole-chip BIST and TAP test (209 checks), the bank
checker, flat timing with the ports judged (8 of 8), the endpoint and clock
tree figures and the IR-drop split (2.26% of 2.4%). `make release-bars` gave
SIGNOFF PASS in the release mode, with nothing open (`eri_lane` 29 checks
passed, `eri_top` 30), and `make handoff` wrote 28 files, READBACK PASS, with
scan shift and the whole-chip test passing on the hand-off netlists and those
netlists equal cell by cell to the sign-off command's.

Release 1.1.1 keeps the RTL, flow and layouts of release 1.1. It adds bench
scenarios for the lane's surviving mutants, and the lane's mutant check over
all modules now catches 27 of 30 (90%, bar 85%), against 25 of 30 in
release 1.1. The routed DEFs of both levels are byte for byte those of a
rebuild of the release 1.1 commit, and every figure of run r24's record
equals run r25's (see Release 1.1.1).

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
read. Run r25 read the same RTL and built the same layouts as run r24, and
every figure below equals r24's. Timing, power and IR figures come from the sign-off command on the
routed layouts with extracted parasitics. The SRAMs have the kit's fakeram
models, which carry typical timing only, so every figure that involves an
SRAM path is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained (dd\|dd) utilization | at least 85% of peak | 93.16% (peak 4 FMAs per cycle, FMA_PIPES 1); every measured quartet within its locked bound | r25, 6a7acb1 |
| Clock | 900 MHz (1.111 ns) in func, capture and BIST | lane setup +40.9 ps at SS, hold +6.4 ps at FF; top setup 0.0 ps (lockup latches borrowing, a pass), +33.0 ps into flip-flops, hold +12.5 ps at FF | r25, 6a7acb1 |
| Every mode at SS and FF | slack not negative | lane and top pass in func, shift, capture and bist at SS, TT and FF | r25, 6a7acb1 |
| Flat timing across the hierarchy | slack not negative | 8 of 8 mode and corner pairs pass, ports included: setup 0.0 ps at lockup latches, hold +34.4 ps at SS and +12.1 ps at FF inside, port setup +72.2 ps and port hold +15.8 ps at FF | r25, 6a7acb1 |
| Lane size | about 26,000 cells, ceiling 52,000 | 26,423 standard cells in the synthesized netlist, the sign-off command's `synth_cells` (1.6% over the estimate; 36,523 in release 1.0.1) | r25, 6a7acb1 |
| Top size | about 15,000 cells of its own, ceiling 30,000 | 18,077 standard cells of its own in the synthesized netlist, the sign-off command's `synth_cells` | r25, 6a7acb1 |
| Starting utilization per partition | 52% | lane 51.9% at the floorplan, 55.1% routed; top 48.8% of its own regions routed | r25, 6a7acb1 |
| Strip outline | 5:1, the area that 52% gives | 659.016 x 135.29 um (4.87:1, 89,158 um2); lane 125.064 x 115.29 um (14,419 um2) | r25, 6a7acb1 |
| Channels between partitions | at most 10 um | 9.7 um | r25, 6a7acb1 |
| SLVT share | at most 25% of cells | lane 3.8%, top 11.5%, chip 5.5% of 167,180 placed standard cells and taps (fill left out) | r25, 6a7acb1 |
| Scan chains | within 2%, at most 400 flops | lane 24 chains of 260 to 261; top 96 chains of 303 to 304 | r25, 6a7acb1 |
| Scan shift through every chain | every chain shifts | lane 24 of 24, top 96 of 96 on the routed netlists | r25, 6a7acb1 |
| BIST and TAP on the routed netlists | a BIST run and a TAP sequence pass | 209 of 209 checks: clean runs over the TAP and AHB, planted faults in a lane bank, a grid SRAM and a FIFO SRAM found at their first failing addresses, IDCODE, BYPASS and both private instructions | r25, 6a7acb1 |
| Power at the (dd\|dd) workload | (for IR analysis) | lane 40.1 mW; top 190.6 mW with its four lanes (estimates: SRAM power from the plan's table) | r25, 6a7acb1 |
| Static IR drop | 3% per rail at 1.25 x batch power: lane 0.8%, top 1.6% at batch power | lane 0.73%; top 1.38% on VDD, 1.53% on VSS, fed at the chip's bumps; sum 2.26% at the batch power (2.83% at 1.25 times) | r25, 6a7acb1 |
| Line and branch coverage | at least 90% | lane 99.36% and 99.22%; top 99.58% and 99.46% | r25, 6a7acb1 |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 (90%), 19 of 20 (95%); top 29 of 30 (96.7%), 18 of 20 (90%); release 1.1 had lane 25 of 30 (83.3%) and 18 of 20 | r25, 6a7acb1 |
| DRC and LVS | no violation | lane 0 and pass; top 0 and pass (the deck on sampled windows) | r25, 6a7acb1 |

Cell counts come from four counters, which differ by what they include, so
compare a figure only with one from the same counter. The figures below are
from run r25 (equal to run r24's).

| Counter | What it counts | `eri_lane` | `eri_top` |
|---|---|---|---|
| Sign-off command, `synth_cells` | standard cells in the synthesized netlist | 26,423 | 18,077 |
| Synthesis log, `cells` | every instance of the synthesized netlist, SRAMs and lanes included | 26,431 | 18,085 |
| Synthesis step, summary line | standard cells of each module counted once, however often it is placed | 26,423 | 18,019 |
| Routed database (ECO stage) | placed standard cells with clock tree and repair buffers; taps; SRAMs and lanes; fill and decap cells | 29,831; 2,682; 8; 186,440 | 30,675; 6,453; 8; 587,531 |

The ECO stage's report gives the first three kinds together (lane 32,521),
and the chip's SLVT share counts standard cells and taps of the top and of
four lanes (167,180).

Worst setup slack at SS by endpoint kind, in ps (`make timing-figures`, run
r25; func, capture and bist read alike; shift runs at 10 ns):

| Level | Flip-flops | Latches | SRAM pins (estimate) | Lane pins | Clock gate enables | Output ports |
|---|---|---|---|---|---|---|
| `eri_lane`, func | +40.9 | none | +124.9 | | +170.2 | +274.6 |
| `eri_lane`, shift | +8,663.3 | none | +8,747.2 | | +8,792.5 | +8,897.0 |
| `eri_top`, func | +33.0 | 0.0, 27 of 192 `clk` latches borrowing up to 96.5 ps of 536.7 ps | +115.0 | +181.7 | +234.8 | +204.0 |
| `eri_top`, shift | +3,911.1 | 0.0, one `tck` latch borrowing 424.6 ps of 4,967.2 ps | +8,737.3 | +4,364.1 | +8,857.1 | +504.3 |

Clock trees in the functional mode, insertion delay from the clock pin and
skew in ps (`make clock-figures`, run r25):

| Sinks | SS min to max | SS skew | FF min to max | FF skew |
|---|---|---|---|---|
| `eri_lane` alone, `clk` | 192.6 to 207.7 | 15.1 | 116.5 to 127.4 | 10.9 |
| `eri_top`, `clk` at its own registers | 376.1 to 436.2 | 60.0 | 231.1 to 270.7 | 39.6 |
| `eri_top`, `clk` at the four lane pins | 199.0 to 213.6 | 14.7 | 121.6 to 135.2 | 13.6 |
| `eri_top`, `tck` | 80.0 to 82.1 | 2.1 | 44.5 to 47.7 | 3.3 |
| flat, every register of the top and its lanes | 376.1 to 436.2 | 60.0 | 231.1 to 270.7 | 39.6 |

The routed layouts of release 1.1.1, drawn from each level's ECO-stage DEF
(`make images`):

![Routed eri_lane of release 1.1.1: the eight scratch-bank SRAMs along the north edge and the logic below them; run r25, commit 6a7acb1](runs/lane_placed.png)

![Routed eri_top of release 1.1.1 with the four lanes as their abstracts, the two grid SRAMs and the output FIFO pair in the middle; run r25, commit 6a7acb1](runs/top_placed.png)

## What is closed and what is open

Closed in release 1.1.1 (run r25): both levels are routed with no router
marker, pass the ECO stage unchanged, are streamed to GDS and pass every
sign-off check and the release bars. Flat timing across
the top and its lanes with the ports judged, scan shift through every chain,
the four-state power-up check and the whole-chip BIST and TAP test on the
routed netlists, the bank checker, the floorplan and chain check, the SLVT
share and the IR-drop split pass, and each of these checks fails on a broken
input (`make flat-timing-selftest`, `scan-shift-selftest`,
`x-check-selftest`, `chip-test-selftest`, `bank-check-selftest`,
`check-floorplan-selftest`, `ir-split-selftest`, `timing-figures-selftest`,
`clock-figures-selftest`, `handoff-selftest`, `handoff-manifest-selftest`,
`handoff-compare-selftest`, `eco-repair-demo-selftest`,
`scan-gate-selftest`, `bump-sources-selftest`, `register-area-selftest`).

Open:

- mutant survivors within the bars, each analysed in the bench guide
  (section Known misses): at the lane the BIST chip enable, which changes
  only idle reads at address 0 and which the bank checker catches outside the
  sign-off bench, a tuple compare bit that is equivalent for every reachable
  input, and a stale slot in the hazard compare and the retire pointer's top
  bit, which are performance-only with no quartet at the ports losing a
  cycle; at the top an HRR read channel (performance-only) and two changes
  that are equivalent by reasoning
- the top's IR drop on VSS is 1.53% against its share of 1.6%, fed at the
  chip's bumps; the chip's package and bump network come on top (see the
  integration notes)
- the lane is 26,423 standard cells, 1.6% over the plan's estimate of 26,000;
  the plan's section "Lane area in release 1.1" lists what holds the rest
- the FIFO SRAMs' pin columns are the router's hardest spot at every
  position tried (run r13)
- with FMA_PIPES of 2, the lane reaches only 62.5% of its doubled peak, and
  the bench's quartet cycle bounds hold for FMA_PIPES of 1 only
- the HRR has no read-after-write guard of its own: it rests on every reader
  issuing at least 12 steps behind its producer, which the plan's condition
  d_min >= HQ + 5 + w states and the lane's assertion checks in every run
- the SRAM timing rests on typical-only models, so no SRAM path is signed
  off at SS or FF in earnest, and the SRAMs' GDS cells are empty
- the design rule deck runs on a sample of windows (lane 36 of 156, top 185
  of 924 in runs r24 and r25); the M4 fault fixed in release 1.1 was found by a
  sampled window of the top, and the lane GDS was then checked for that rule
  alone in six tiles, of which five finished with no marker (the sixth holds
  no bank, and its run was stopped)

## Running it

The test command is `make ci` (what `.ci/run` calls). It compares the
committed vectors with their generators and runs the sign-off command's lock, design, bench and coverage checks at both levels with the
top's mutants, the lane's flow through global placement with its checks and
their self-test, the equivalence proof of the placed lane netlist, the
sign-off command's early checks at both levels, the floorplan check with its
self-test, and the bank checker with its self-test.

`make signoff` rebuilds both levels from the RTL to GDS through the ECO
stage, runs the sign-off command on the lane and then on the top, and then
the project's own checks on the routed layouts: the floorplan check, the
scan shift simulation, the four-state power-up check, the whole-chip BIST
and TAP test, the bank checker, flat timing, the endpoint and clock tree
figures and the IR-drop split. It took 41 minutes on 15 cores in run r24, and 72 minutes in run r25 with other simulations sharing the machine.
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
| `make eco-repair-demo` | the lane's ECO stage on a copy with four weak drivers planted, in `build/eco_demo`, checked to see the slew misses and repair them (`eco-repair-demo-selftest` for its self-test, which also plants drivers that repair cannot clear and sees the stage fail) |
| `make signoff`, with `SIGNOFF_RECORD=1` to record | both levels to GDS, the sign-off command on each and the own checks; with the option, the command's figures are written to `runs/signoff.csv` |
| `make release-bars` | the sign-off command's release bars on both levels' layouts, in `build/release/` (nothing may be open) |
| `make handoff` (after `make signoff`) | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and one SDC per mode for both levels, with the scan chains and test results of those netlists, listed in `build/handoff/MANIFEST.txt` and read back into the open tools (`READBACK.txt`); the netlists are compared cell by cell with the sign-off command's |
| `make check-floorplan`, `make final-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers and SLVT share of the placed or routed levels |
| `make scan-shift LEVEL=lane` or `LEVEL=top` | shift simulation through every chain |
| `make x-check`, with `NETLIST=` for a netlist | four-state power-up check, BIST status words included |
| `make chip-test`, with `NETLIST=` for a netlist; `make chip-test-final` | BIST runs and TAP sequence on the whole chip |
| `make bank-check` | every bench run with the checker bound into the lanes' bank wrappers |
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
