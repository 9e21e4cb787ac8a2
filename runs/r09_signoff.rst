r09 and r10: both levels after the fixes, and the project's own checks
======================================================================

Run r09 gave both levels to the sign-off command in full at commit b1977ec,
the lane first (``signoff run signoff/eri_lane.toml -j 8 --record``,
21 minutes) and then the top (``-j 6 --record``, 31 minutes).

.. code-block:: text

   SIGNOFF PASS eri_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants   90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20
   PASS  rtl       not a full proof: 75 of 20922 compare points rest on 20000 random cycles

   SIGNOFF FAIL eri_top: 28 passed; failed: ir
   FAIL  ir        drop/VSS: 1.733 % (at most 1.6), 12.1 mV at u_lane0
                   drop/VDD: 1.55 %
   figures: synth_cells=18136 die_area_um2=99849 cell_area_um2=4035 power_mw=214.86
            setup_slack_ns=0 hold_slack_ns=0.01296

The top's slack of 0 is at the lockup latch behind the tck segment, which
borrows time as it should. The worst hold is 13 ps at FF, on a scan path in
the Boys unit.

The quick IR checks of run r08's grid changes had been run in a folder
without the lane's report, so the lanes drew no power in them and the
drops came out too low. With the lanes' 46.1 mW each, the worst points were
the lane instances furthest along M8 from an M9 band of their net: lane 0 on
VSS, 17 um from the band's edge, and lane 1 on VDD. Widening the M9 bands
from 40 to 48 um of the 50 um pitch (commit a540f2e) brings every point to
within 26 um of M8 of either net. The ir check alone then read 1.30% on VDD
and 1.53% on VSS. Run r10 repeats the top's full sign-off on that grid
(commit ff36543).

Run r10 gave the top of commit ff36543 to the sign-off command in full
(``-j 6 --record``, 30 minutes), with the lane's report of r09 beside it:

.. code-block:: text

   SIGNOFF PASS eri_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir        drop/VDD 1.2989 % (at most 1.6), 9.09 mV at u_lane1
                   drop/VSS 1.5279 % (at most 1.6), 10.7 mV at u_outfifo._0784_
   PASS  mutants   96.7 %, 29 of 30 caught; control 95 %, 19 of 20
   PASS  coverage  lines 99.33 %, branches 99.02 %
   figures: cell_area_um2=4056.8 power_mw=215.17 setup_slack_ns=0 hold_slack_ns=0.012487

The project's own checks on the routed layouts of r10 (the lane of r09):

.. code-block:: text

   flat timing: 8 of 8 mode-corner pairs pass (inside the chip: setup 0.0 ps at
     lockup latches, hold +33.7 ps at SS and +12.8 ps at FF)
   scan shift: lane 24 passed, 0 failed; top 96 passed, 0 failed
   x check: X CHECK PASS (beat fields unknown while out_valid is low, allowed)
   floorplan, routed: lane 0 failed, top 0 failed; SLVT 5.2 % of the chip's 201,438 cells
   ir split: lane 0.446 % + top 1.528 % = 1.974 % at the batch power (at most 2.4 %)

Flat timing reads the top's netlist over the lane's with each level's
extracted parasitics, lanes by ``read_spef -path``. It judges paths inside
the chip. Ports are judged by the top's own sign-off, because their budgets
are referenced to the mean clock arrival of the registers, which the lanes'
registers move in a flat run. Against that flat mean the output ports read
up to -21.8 ps of hold at FF; against the top's own mean they pass (output
hold +42.6 ps at FF in r10).

Not run: the BIST and TAP sequences on the final netlist run only as the
gate simulation of the sign-off command (both passed at both levels, with
the lanes as RTL inside the top's run and the top as RTL inside the lane's).
No run simulates the whole chip at gate level.
