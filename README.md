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

![Routed top level with its four lanes, commit ff36543](runs/top_placed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`)
and the reference model's guide (`doc/model.rst`).

## Status

The RTL is frozen at commit 25a5517. The last RTL changes were the kept
reset bypass cells (the top's crossings check, run r08) and the arming of
the lane's bank assertions at the first reset (the top's gate simulation,
run r08); the second changes no netlist.

The die outline that 52% starting utilization per partition and the 5:1
strip give is 698.98 x 142.85 um for `eri_top` (die_area_um2 99,849, aspect
4.89) and 135.22 x 122.85 um for each `eri_lane` (die_area_um2 16,611). The
derivation is in the plan, section "Outline at RTL freeze".

`eri_lane` is signed off: the sign-off command gave SIGNOFF PASS on the
routed lane (run r09, commit b1977ec, whose lane files later commits leave
unchanged). `eri_top` is signed off as well: SIGNOFF PASS on the routed top
with its four lanes (run r10, commit ff36543), and the project's own checks
pass on both routed levels (run r10). Runs r09 and r10 were started level by
level. `make signoff` was then run from a clean checkout of commit a02142b
(run r11, 43 minutes): it rebuilt both levels to GDS, both gave SIGNOFF PASS
(the lane with 28 checks passed, the top with 30, the record figures within
2% of run r10), and every own check passed. Its final tally still reported
the lane as failed, because the folder for the lane's report copy did not
exist when the run started. With that fault of the make target fixed, `make
signoff` from a clean checkout of commit 887d2fe (run r12, 32 minutes) gave
SIGNOFF PASS at both levels with the same figures and reported every level
signed off and every own check passed.

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit whose files it
read. Timing, power and IR figures come from the sign-off command on the
routed layouts with extracted parasitics. The SRAMs have the kit's fakeram
models, which carry typical timing only, so every figure that involves an
SRAM path is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained (dd\|dd) utilization | at least 85% of peak | 92.86% (peak 4 FMAs per cycle, FMA_PIPES 1) | r09 bench, b1977ec |
| Clock | 900 MHz (1.111 ns) in func, capture and BIST | lane setup +49.3 ps at SS, hold +10.9 ps at FF; top setup 0.0 ps at a lockup latch that borrows time (a pass), hold +12.5 ps at FF | lane r09, b1977ec; top r10, ff36543 |
| Every mode at SS and FF | slack not negative | lane and top pass in func, shift, capture and bist at SS, TT and FF | lane r09, b1977ec; top r10, ff36543 |
| Flat timing across the hierarchy | slack not negative | 8 of 8 mode and corner pairs pass inside the chip: setup 0.0 ps at lockup latches, hold +33.7 ps at SS and +12.8 ps at FF | r10 flat timing, ff36543 |
| Lane size | about 26,000 cells, ceiling 52,000 | 36,523 cells synthesized (40% over the estimate) | r09, b1977ec |
| Top size | about 15,000 cells of its own, ceiling 30,000 | 18,136 cells synthesized | r10, ff36543 |
| Starting utilization per partition | 52% | lane 53.4% placed, 54.0% routed; top 46.1% of its own regions routed | r03 and r10 |
| Strip outline | 5:1 | 698.98 x 142.85 um (4.89:1) | r10, ff36543 |
| Channels between partitions | at most 10 um | 9.9 um | r10, ff36543 |
| SLVT share | at most 25% of cells | lane 3.7%, top 12.0%, chip 5.2% of 201,438 cells | lane r09, b1977ec; top r10, ff36543 |
| Scan chains | within 2%, at most 400 flops | lane 24 chains of 284 to 285; top 96 chains of 328 to 329 | lane r09, b1977ec; top r10, ff36543 |
| Scan shift through every chain | every chain shifts | lane 24 of 24, top 96 of 96 on the routed netlists | lane r09, b1977ec; top r10, ff36543 |
| Power at the (dd\|dd) workload | (for IR analysis) | lane 46.1 mW; top 215.2 mW with its four lanes | r10, ff36543 |
| Static IR drop | 3% per rail at 1.25 x batch power: lane 0.8%, top 1.6% at batch power | lane 0.45%; top 1.30% on VDD, 1.53% on VSS; sum 1.97% at the batch power (2.47% at 1.25 times) | lane r09, b1977ec; top r10, ff36543 |
| Line and branch coverage | at least 90% | lane 98.98% and 98.73%; top 99.33% and 99.02% | lane r09, b1977ec; top r10, ff36543 |
| Mutants | 85% of 30, 70% of 20 in control | lane 27 of 30 (90%), 19 of 20; top 29 of 30 (96.7%), 19 of 20 | lane r09, b1977ec; top r10, ff36543 |
| DRC and LVS | no violation | lane 0 and pass; top 0 and pass | lane r09, b1977ec; top r10, ff36543 |

## What is closed and what is open

Closed: both levels are routed with no router marker and streamed to GDS;
the lane passes every sign-off check; the top passes every sign-off check with its four lanes. Flat timing across the
top and its lanes, the scan shift simulation through every chain on the
routed netlists, the four-state power-up check on the routed netlists, the
floorplan and chain check, the SLVT share and the IR-drop split pass, and
each of these scripts fails on a broken input (`make flat-timing-selftest`,
`scan-shift-selftest`, `x-check-selftest`, `check-floorplan-selftest`,
`ir-split-selftest`).

Open:

- the top's IR drop on VSS is 1.53% against its share of 1.6%, a small
  margin, and the worst points are the lane instances, whose current the
  analysis draws at the block
- the FIFO SRAM pair stands one grid step west of its column's centre
  because that position routed with no marker and the centre did not; the
  cause at the pins was not found
- at the top, one mutant in the main draw (an HRR operand's read request
  stuck at 1, which in the netlist delays the read and costs lane 0 cycles
  only) and one in the control draw (a bit of the HRR's ket base stuck at 1,
  which moves the (dp|dd) ket intermediates into unused words and is
  equivalent) survive; `tb/README.rst`, section "Known misses", gives what
  was tried
- the lane is 36,523 cells, 40% over the plan's estimate of 26,000 and
  under the ceiling of 52,000; its control logic holds the excess
- with FMA_PIPES of 2, the lane reaches only 62.5% of its doubled peak
- three mutants in the lane's draw and one in its control draw survive:
  the bank's observe XOR and BIST chip enable act only in test mode or on
  idle RAM pins, one bit of the tuple counter's compare gives a match that
  is never decoded, and an HRR held-operand condition costs only time
- BIST status words hold random values from power-up until the first run
- the SRAM timing rests on typical-only models, so no SRAM path is signed
  off at SS or FF in earnest

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and coverage checks at both levels with the
top's mutants, the lane's flow through global placement with its checks and
their self-test, the equivalence proof of the placed lane netlist, the
sign-off command's early checks at both levels, and the floorplan check with
its self-test.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off
command on the lane and then on the top, and then the project's own checks
on the routed layouts: the floorplan check, the scan shift simulation (which
writes the chain definitions to `build/handoff/` for pattern generation),
the four-state power-up check, flat timing and the IR-drop split. It takes
30 to 45 minutes on 15 cores (runs r11 and r12).

| Command | Result |
|---|---|
| `make lane top` | both levels through detailed placement, with the lane's abstract |
| `make lane-gds top-gds` | both levels routed and streamed to GDS |
| `make check-floorplan`, `make final-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers and SLVT share of the placed or routed levels |
| `make scan-shift LEVEL=lane` or `LEVEL=top` | shift simulation through every chain |
| `make x-check`, with `NETLIST=` for a netlist | four-state power-up check |
| `make flat-timing` | the top and its lanes in one timing run, every mode and corner |
| `make ir-split` | the lane's and the top's drops against the shared limit |
| `python3 model/gen_cases.py --check` | the committed vectors equal the model's |
| `python3 model/check_double.py` | the model against double precision |
| `bash tests/unit/run_fp.sh` and the scripts in `tests/unit/*/` | unit benches of the FP units, lane, hub and control logic |

Build outputs go to `build/`, which you can make a link to a large disk.

## Tools

The sign-off command `signoff` (1.6d) judges the design; the project never
copies or wraps its checks. Synthesis, placement and routing, simulation and
equivalence checking run on the tools that `tools/README.rst` lists with
their versions. The rest is open: OpenROAD (26Q2) for pictures and as the
command language of the layout scripts, Verilator 5.046 for the benches,
Yosys, Python 3.11 with the standard library (the double-precision check also
needs numpy and mpmath) and GNU make. The PDK is ASAP7 with its fakeram
macros, as installed with OpenROAD-flow-scripts; nothing of it is copied here.
