r05: first full sign-off of the routed lane
===========================================

The lane was routed (commit cab9aed: bank row on the M4 track grid, fillers of
all three threshold flavours) with no router violation, streamed to GDS and
given to the sign-off command in full (``signoff run signoff/eri_lane.toml
-j 8``, 18 minutes). The verdict was FAIL, but apart from the items below every
failing check failed only because its pending row had nothing left to cover.
Placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS,
corners, parasitics, slack, clocks, structure, crossings and equivalence all
passed.

.. code-block:: text

   figures: synth_cells=36523 die_area_um2=16611 core_area_um2=16059 cell_area_um2=5762.3
            wire_length_um=2.3895e+05 power_mw=46.096 period_ns=1.111
            setup_slack_ns=0.057019 hold_slack_ns=0.004795 timed_endpoints=55848
   slack  setup/func/SS   0.057019 ns  g_pipe[0].u_pipe.operand_b[7] to g_pipe[0].u_pipe.u_fma.stage1_product[41]
   slack  hold/func/FF    0.004795 ns  scan_in[20] to u_bist.fail[2]/SI
   FAIL  mutants   83.333 % (at least 85), 25 of 30 caught
   open  gatesim   bist_tap with planted faults: "TAP BIST_STATUS fail bits 100000000, expected 100200000"
   open  rtl       504 of 5576 registers' next states differ from the RTL (names), 72 of 344 macro inputs
   open  electrical port_buffers: 4 ports meet logic with no buffer: bist_busy, bist_start, feed_valid, rst_n

Setup and hold pass in all four modes at SS, TT and FF, with extracted
parasitics. The bank models carry typical timing only, so the figures that
involve the banks are estimates.

Causes and fixes:

- gatesim: the netlist simulation flattens the lane and names the banks
  ``\u_g_bank[5].u_bank.u_macro``, so the planted fault's path no longer
  ended the macro model's path and no fault was planted. The models now drop
  a ``u_`` that opens a name on both sides before comparing (commit
  ce6b24f). Not yet rerun.
- electrical: four ports reached logic directly. The flow now buffers every
  signal port at global placement (commit after c14c48b). Not yet rerun.
- rtl: synthesis merges and renames registers that the check can't follow
  by name. The equivalence check passed on the final netlist. Left open.
- mutants: five survivors in the lane's own draw (FMA zero sign, a bank's
  observe XOR, the FMA infinity test, the tuple counter, the bank BIST
  enable). They need better tests, which have not been written yet.
- coverage passed in this run, but with testbench changes that had not
  landed, so it is not claimed.

Run r06 repeated the full sign-off on the lane with every port buffered
(commit 5fc46b1). Gate-level simulation now passes every run on both
netlists from all four starts, and the electrical check passes. What still
fails:

.. code-block:: text

   figures: cell_area_um2=5770.2 wire_length_um=2.3976e+05 power_mw=46.149
            setup_slack_ns=0.049281 hold_slack_ns=0.010921
   FAIL  mutants  83.333 % (at least 85), 25 of 30 caught
   open  rtl      521 of 5450 registers' next states differ from the RTL; 72 of 344 macro inputs
   open  record   runs/signoff.csv has no row for eri_lane

Coverage passed in both runs, but with testbench changes in the work tree
that had not landed, so no coverage figure is claimed here.
