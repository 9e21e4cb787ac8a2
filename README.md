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

![Routed top level with its four lanes, commit 5fc46b1](runs/top_placed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), the design review (`doc/design_review.rst`)
and the reference model's guide (`doc/model.rst`).

## Targets and results

Figures name the run (see `runs/README.rst`) and the commit whose files it
read. Timing before the clock tree uses ideal clocks; no figure yet rests on
extracted parasitics, and the SRAM figures rest on the kit's fakeram models,
which have typical timing only, so every timing figure here is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained (dd\|dd) utilization | at least 85% of peak | 92.86% (peak 4 FMAs per cycle, FMA_PIPES 1) | bench workload, 96fcefc |
| Lane size | about 26,000 cells, ceiling 52,000 | 36,523 cells (40% over the estimate) | r03, 72152b5 |
| Top size | about 15,000 cells of its own, ceiling 30,000 | 17,995 cells | r03, 72152b5 |
| Placed setup slack at SS | no worse than -55 ps (target before the clock tree) | lane +60.6 ps; top +101.9 ps into flip-flops, 0.0 at lockup latches that borrow | r03, 72152b5 (timing script of 96fcefc) |
| Starting utilization per partition | 52% | lane 53.4% placed, top 43.8% placed | r03, 72152b5 |
| Strip outline | 5:1 | 699.19 x 142.85 um (4.89:1) | r03, 72152b5 |
| Channels between partitions | at most 10 um | 10 um | r03, 72152b5 |
| SLVT share | at most 25% of cells | lane 3.3%, top 5.3% | r03, 72152b5 |
| Scan chains | within 2%, at most 400 flops | lane 24 chains of 284 to 285; top 96 chains of 328 to 329 | r03, 72152b5 |
| Setup and hold at SS and FF, every mode | slack not negative | not measured: no routed layout | |
| Static IR drop | 3% per rail at 1.25 x batch power | not measured | |

## What is closed and what is open

Closed on RTL: every testbench run passes (twelve runs, under the sign-off
command's bench check at both levels), the reference model agrees with an
independent double-precision check within its stated tolerance, and the
lane's flow through global placement passes its constraint, macro and supply
checks and its equivalence proof against the RTL.

Placed timing at SS is within the -55 ps target at both levels (run r03),
and every item of the floorplan check passes at both levels.

Open, each with its figure in `signoff/pending`:

- the lane is 36,523 cells, 40% over the plan's estimate of 26,000 (under
  the ceiling of 52,000); its control logic holds the excess
- hold is not yet repaired (about -8 ps before repair at both levels)
- clock trees, routing, GDS, extraction and the full sign-off run have not
  been done, so no level is signed off
- with FMA_PIPES of 2, the lane reaches only 62.5% of its doubled peak
- four mutants survive the testbench and need better tests: a stuck HRR
  channel bit, a stuck header-push count compare in the result FIFO, a
  stuck single-operation step in the BIST engine, and a stuck bit of the
  HRR's ket base address

## Running it

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design and bench checks at both levels with the top's
mutants, the lane's flow through global placement with its checks and their
self-test, the equivalence proof of the placed lane netlist, the sign-off
command's early checks at both levels, and the floorplan check.

| Command | Result |
|---|---|
| `make lane top` | both levels through detailed placement, with the lane's abstract |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and layers of the placed levels |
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
