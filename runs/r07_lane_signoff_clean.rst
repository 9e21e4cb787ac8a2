r07: lane sign-off with the landed testbench, and its last two misses
=====================================================================

The routed lane of commit f6f7348 was given to the sign-off command in full
with ``--record`` (``signoff run signoff/eri_lane.toml -j 6 --record``,
23 minutes). The testbench now holds the fill run and the infinite and
overflowing prefactors (commit 34b9f6c), so coverage is measured on landed
files for the first time.

.. code-block:: text

   figures: synth_cells=36523 die_area_um2=16611 core_area_um2=16059 cell_area_um2=5770.2
            wire_length_um=2.3976e+05 power_mw=46.149 period_ns=1.111
            setup_slack_ns=0.049281 hold_slack_ns=0.010921 timed_endpoints=55848
   PASS  coverage  lines 98.98 % (2133 of 2155), branches 98.73 % (1241 of 1257)
   PASS  ir        VDD 0.446 %, VSS 0.436 % (at most 0.8)
   PASS  clocks    port skew 4.7 ps (at most 55.6), clock slew 32.3 ps (at most 60)
   OPEN  mutants   83.333 % (at least 85), 25 of 30 caught; control 95 %
   OPEN  rtl       521 of 5450 registers' next states differ from the RTL;
                   1511 registers of the RTL have no partner (slot_valid[0][3], ...)
   FAIL  record    only because its pending row had nothing left to cover

Causes and fixes:

- rtl: synthesis names every index of a register array of two or more
  dimensions (``boys[0][5]``), while the check's reading of the RTL flattens
  the inner ones (``boys[5]``), so 1,387 netlist registers and 1,511 RTL
  registers found no partner and the registers they feed could not be
  proved. The arrays are now listed under ``[[retimed]]`` in the lane's
  configuration, with that reason. A run of the rtl check alone then passed,
  with 75 of 20,922 compare points resting on random simulation (the FMA
  addend registers). The equivalence check of the final netlist against the
  synthesized one passed in both runs.
- mutants: two new directed quartets in the boys_edge run (commit 3262e72)
  catch the FMA's infinite-c test and its stage-2 zero sign. The mutants
  check alone then caught 27 of 30 over all modules and 19 of 20 in control
  logic. Three survivors remain: the bank's observe XOR and BIST chip enable,
  which act only in test mode or on idle RAM pins, and one bit of the tuple
  counter's compare, whose false match is never decoded.
- record: ``runs/signoff.csv`` now holds this run's figures.

The layout was not changed, so these figures stand for the lane of run r09.
