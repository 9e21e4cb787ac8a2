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

![Routed eri_top with the four lanes' layouts inside, the SRAMs in grey, the lanes framed in red and the M9 power bands hatched; run r18, commit bc63dd9](runs/top_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`),
the reference model's guide (`doc/model.rst`) and the integration notes for
the chip team (`doc/integration.rst`).

## Status

Both levels are signed off, and release 1.0.1 (commit 89ebc7f) passes the
sign-off command's release bars. From one clean checkout of it (run r20),
`make signoff` rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS for
`eri_lane` (28 checks passed, the record not applicable while it was being
written) and for `eri_top` (29), and every own check passed: the floorplan
check, scan shift through every chain, the four-state power-up check, the
whole-chip BIST and TAP test, the bank checker, flat timing with the ports
judged, the endpoint and clock tree figures and the IR-drop split. `make
release-bars` then gave SIGNOFF PASS in the release mode at both levels (29
and 30 checks passed), and `make handoff` wrote and read back every view.

The RTL was frozen at commit 25a5517. One change followed: the BIST
controller's status words now clear on a `clk` reset, so that no run reads
as done before the first start (design review, finding L1). The die outline
is held at the RTL-freeze figures, 698.976 x 142.85 um for `eri_top`
(die_area_um2 99,849) and 135.22 x 122.85 um for `eri_lane` (16,611). The
derivation is in the plan, section "Outline at RTL freeze".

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
read. Timing, power and IR figures come from the sign-off command on the
routed layouts with extracted parasitics. The SRAMs have the kit's fakeram
models, which carry typical timing only, so every figure that involves an
SRAM path is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained (dd\|dd) utilization | at least 85% of peak | 92.86% (peak 4 FMAs per cycle, FMA_PIPES 1) | r18 bench, bc63dd9; r20, 89ebc7f |
| Clock | 900 MHz (1.111 ns) in func, capture and BIST | lane setup +49.3 ps at SS, hold +10.9 ps at FF; top setup 0.0 ps (lockup latches borrowing, a pass), +61.6 ps into flip-flops, hold +13.3 ps at FF | r18, bc63dd9; r20, 89ebc7f |
| Every mode at SS and FF | slack not negative | lane and top pass in func, shift, capture and bist at SS, TT and FF | r18, bc63dd9; r20, 89ebc7f |
| Flat timing across the hierarchy | slack not negative | 8 of 8 mode and corner pairs pass, ports included: setup 0.0 ps at lockup latches, hold +34.1 ps at SS and +12.9 ps at FF inside, port setup +103.5 ps and port hold +7.6 ps at FF | r18, bc63dd9; r20, 89ebc7f |
| Lane size | about 26,000 cells, ceiling 52,000 | 36,523 standard cells in the synthesized netlist, the sign-off command's `synth_cells` (40% over the estimate) | r18, bc63dd9; r20, 89ebc7f |
| Top size | about 15,000 cells of its own, ceiling 30,000 | 18,077 standard cells of its own in the synthesized netlist, the sign-off command's `synth_cells` | r18, bc63dd9; r20, 89ebc7f |
| Starting utilization per partition | 52% | lane 53.4% placed, 54.0% routed; top 46.5% of its own regions routed | r03; r18, bc63dd9; r20, 89ebc7f |
| Strip outline | 5:1, at most 99,850 um2 (lane 16,612) | 698.976 x 142.85 um (4.89:1, 99,849 um2); lane 135.22 x 122.85 um (16,611 um2) | r18, bc63dd9; r20, 89ebc7f |
| Channels between partitions | at most 10 um | 9.9 um | r18, bc63dd9; r20, 89ebc7f |
| SLVT share | at most 25% of cells | lane 3.7%, top 10.9%, chip 5.0% of 202,019 placed standard cells and taps (fill left out) | r18, bc63dd9; r20, 89ebc7f |
| Scan chains | within 2%, at most 400 flops | lane 24 chains of 284 to 285; top 96 chains of 328 to 329 | r18, bc63dd9; r20, 89ebc7f |
| Scan shift through every chain | every chain shifts | lane 24 of 24, top 96 of 96 on the routed netlists | r18, bc63dd9; r20, 89ebc7f |
| BIST and TAP on the routed netlists | a BIST run and a TAP sequence pass | 209 of 209 checks: clean runs over the TAP and AHB, planted faults in a lane bank, a grid SRAM and a FIFO SRAM found at their first failing addresses, IDCODE, BYPASS and both private instructions | r18, bc63dd9; r20, 89ebc7f |
| Power at the (dd\|dd) workload | (for IR analysis) | lane 46.1 mW; top 215.0 mW with its four lanes (estimates: SRAM power from the plan's table) | r18, bc63dd9; r20, 89ebc7f |
| Static IR drop | 3% per rail at 1.25 x batch power: lane 0.8%, top 1.6% at batch power | lane 0.45%; top 1.20% on VDD, 1.51% on VSS; sum 1.96% at the batch power (2.45% at 1.25 times) | r18, bc63dd9; r20, 89ebc7f |
| Line and branch coverage | at least 90% | lane 99.12% and 99.05%; top 99.42% and 99.35% | r18, bc63dd9; r20, 89ebc7f |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 (90%), 19 of 20 (18 of 20 in r18's draw); top 29 of 30 (96.7%), 19 of 20 | r18, bc63dd9; r20, 89ebc7f |
| DRC and LVS | no violation | lane 0 and pass; top 0 and pass | r18, bc63dd9; r20, 89ebc7f |

Cell counts come from four counters, which differ by what they include, so
compare a figure only with one from the same counter. The figures below are
from run r18 and agree with runs r19 and r20.

| Counter | What it counts | `eri_lane` | `eri_top` |
|---|---|---|---|
| Sign-off command, `synth_cells` | standard cells in the synthesized netlist | 36,523 | 18,077 |
| Synthesis log, `cells` | every instance of the synthesized netlist, SRAMs and lanes included | 36,531 | 18,085 |
| Synthesis step, summary line | standard cells of each module counted once, however often it is placed | 36,523 | 18,019 |
| Routed database (ECO stage) | placed standard cells with clock tree and repair buffers; taps; SRAMs and lanes; fill and decap cells | 38,208; 2,957; 8; 223,820 | 30,519; 6,840; 8; 641,212 |

The ECO stage's report gives the first three kinds together (lane 41,173),
and the chip's SLVT share counts standard cells and taps of the top and of
four lanes (202,019).

Worst setup slack at SS by endpoint kind, in ps (`make timing-figures`;
func, capture and bist read alike; shift runs at 10 ns):

| Level | Flip-flops | Latches | SRAM pins (estimate) | Lane pins | Output ports |
|---|---|---|---|---|---|
| `eri_lane`, func | +49.3 | none | +133.7 | | +250.6 |
| `eri_lane`, shift | +8,671.6 | none | +8,756.0 | | +8,873.0 |
| `eri_top`, func | +61.6 | 0.0, 37 of 192 `clk` latches borrowing up to 191.0 ps of 536.1 ps | +160.8 | +188.4 | +215.0 |
| `eri_top`, shift | +3,926.1 | 0.0, one `tck` latch borrowing 394.1 ps of 4,975.7 ps | +8,783.2 | +4,372.1 | +514.0 |

Clock trees in the functional mode, insertion delay from the clock pin and
skew in ps (`make clock-figures`):

| Sinks | SS min to max | SS skew | FF min to max | FF skew |
|---|---|---|---|---|
| `eri_lane` alone, `clk` | 186.9 to 196.2 | 9.3 | 112.3 to 122.4 | 10.0 |
| `eri_top`, `clk` at its own registers | 332.8 to 376.8 | 44.1 | 195.2 to 237.3 | 42.1 |
| `eri_top`, `clk` at the four lane pins | 162.5 to 178.3 | 15.7 | 96.9 to 118.1 | 21.2 |
| `eri_top`, `tck` | 75.9 to 79.7 | 3.8 | 42.9 to 45.0 | 2.1 |
| flat, every register of the top and its lanes | 332.8 to 376.8 | 44.1 | 195.2 to 237.9 | 42.7 |

## What is closed and what is open

Closed: both levels are routed with no router marker, pass the ECO stage
unchanged and are streamed to GDS; both pass every sign-off check. Flat
timing across the top and its lanes with the ports judged, scan shift
through every chain, the four-state power-up check and the whole-chip BIST
and TAP test on the routed netlists, the bank checker, the floorplan and
chain check, the SLVT share and the IR-drop split pass, and each of these
checks fails on a broken input (`make flat-timing-selftest`,
`scan-shift-selftest`, `x-check-selftest`, `chip-test-selftest`,
`bank-check-selftest`, `check-floorplan-selftest`, `ir-split-selftest`,
`timing-figures-selftest`, `clock-figures-selftest`, `handoff-selftest`,
`handoff-manifest-selftest`, `handoff-compare-selftest`,
`eco-repair-demo-selftest`, `scan-gate-selftest`).
`make handoff` writes every hand-off view and reads it back.

Open:

- the top's IR drop on VSS is 1.53% against its share of 1.6%, a small
  margin, now that the IR analysis feeds each rail at the chip's bumps
  (VDD 0.95%, sign-off ir check on the release 1.0.1 layout); the chip's
  package and bump network come on top (see the integration notes)
- the FIFO SRAMs' pin columns are the router's hardest spot at every
  position tried; the router clears them, but no placement or pin access
  setting keeps it from trying vias on pins that only M4 can reach (run r13)
- the lane is 36,523 standard cells synthesized, 40% over the plan's estimate of 26,000 and
  under the ceiling of 52,000; its control logic holds the excess
- with FMA_PIPES of 2, the lane reaches only 62.5% of its doubled peak, and
  the bench's quartet cycle bounds hold for FMA_PIPES of 1 only
- surviving mutants: at the top, an HRR read-channel net that costs no
  cycle in any quartet and a ket base bit that is equivalent; at the lane,
  the bank wrapper's observe XOR and BIST chip enable, which only the bank
  checker catches because the sign-off command's bench refuses its bind, a
  tuple compare bit and an HRR operand-state condition that are equivalent
  by reasoning, and the HRR in-flight check, which can never act because
  every reader issues at least 12 steps behind its producer (`tb/README.rst`,
  section "Known misses")
- the SRAM timing rests on typical-only models, so no SRAM path is signed
  off at SS or FF in earnest, and the SRAMs' GDS cells are empty

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and coverage checks at both levels with the
top's mutants, the lane's flow through global placement with its checks and
their self-test, the equivalence proof of the placed lane netlist, the
sign-off command's early checks at both levels, the floorplan check with its
self-test, and the bank checker with its self-test.

`make signoff` rebuilds both levels from the RTL to GDS through the ECO
stage, runs the sign-off command on the lane and then on the top, and then
the project's own checks on the routed layouts: the floorplan check, the
scan shift simulation, the four-state power-up check, the whole-chip BIST
and TAP test, the bank checker, flat timing, the endpoint and clock tree
figures and the IR-drop split. It took 99 minutes on 15 cores in run r18.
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
| `python3 model/gen_cases.py --check`, `python3 model/quartet_cycles.py --check` | the committed vectors and quartet cycle bounds equal the model's |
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
