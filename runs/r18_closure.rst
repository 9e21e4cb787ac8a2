r18: closure from a clean checkout
==================================

Run r18 is ``make signoff THREADS=8`` in a fresh clone of commit bc63dd9,
with an empty build folder. It synthesized both levels, laid them out
through the ECO stage, streamed them to GDS, ran the sign-off command on
the lane and then on the top, and ran the project's own checks on the
routed layouts. It took 99 minutes on 15 cores, with the CI run of the same
commit beside it for its first half hour. ``make handoff`` then ran in the
same checkout (see Hand-off).

.. code-block:: text

   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eri_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-shift lane passed in 5 s
   scan-shift top passed in 15 s
   x-check passed in 4 s
   chip-test passed in 19 s
   bank-check passed in 76 s
   ir split: lane 0.446% + top 1.511% = 1.957% at the batch power (at most 2.4%), 2.447% at 1.25 times (at most 3.0%)
   make signoff: every level signed off and every own check passed

Run r17 was the same target in the working tree at commit d7228d9, before
the last merges of documents and of the bank checker's make target, and its
figures are the ones below to the last digit. The routed DEFs, the top's
netlist and the lane's SS view of r18 are byte for byte those of r17.

What changed since r12
----------------------

The lane's timing views had been written without wires. The abstract step
extracted the routed metal, but the extraction reached the timer only
through a SPEF that was never read back, so every arc of the views was
timed on estimated wires. At SS the clock-to-output arcs read about 95 ps
short (res_valid 244 ps against 338 ps) and the clock tree 56 ps short
(107 ps against 163 ps at the first register). The top was balanced to
that latency, so its tree reached its own registers up to 97 ps ahead of the
lanes' registers in flat timing, which still passed. The abstract step now
extracts with ``-for_timing``, the top was rebuilt against the new views,
and the lanes' registers now lie inside the spread of the top's own
(flat, SS: top 332.8 to 376.8 ps, lanes 344.6 to 369.0 ps).

The RTL change of finding L1 shrank the top's west end by two placement
steps, which moved the hub and the lanes 0.432 um west against the bump
grid. In that build the top's VSS drop rose to 2.078% at a clock buffer on
the rail just above the FIFO pair (14.5 mV at ``clkbuf_leaf_84_clk``), and
the power grid warned that this rail had no via up over its 26 um (PDN-0257).
The core's M5 straps ended at the edge of the SRAMs' 2 um grid halo, where
the rail stands. The outline is now held at the RTL-freeze width, with the
spare width given to the west end, so that the lanes, hub and pins stand
where the freeze layout had them, and the SRAMs' grid halo is 1.5 um above
and below, so that the straps reach the rail. The warning is gone and the
drop is 1.51% on VSS.

The ECO stage (run r14) found nothing to repair at either level and passed
the routed databases on unchanged. The FIFO pair stands at its column's
centre by rule (run r13).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (887d2fe)
     - r18 (bc63dd9)
   * - Top setup, worst and into flip-flops, SS
     - 0.0 ps at lockup latches, +32.0 ps (r16)
     - 0.0 ps at lockup latches, +61.6 ps
   * - Top hold, FF
     - +12.5 ps
     - +13.3 ps
   * - Lane setup SS, hold FF
     - +49.3 ps, +10.9 ps
     - +49.3 ps, +10.9 ps
   * - Flat timing, hold inside at FF; ports
     - +12.8 ps; ports not judged
     - +12.9 ps; port setup +103.5 ps at SS, port hold +7.6 ps at FF
   * - Top IR drop, VDD and VSS
     - 1.30%, 1.53%
     - 1.20%, 1.51%
   * - Top cells synthesized, routed
     - 18,136 (r10 count)
     - 18,077 standard cells in the synthesized netlist; 30,519 placed standard cells with clock tree and buffers, taps and fill not counted (corrected for release 1.0.1: this line first said taps and fill were counted)
   * - Top die
     - 698.98 x 142.85 um
     - 698.976 x 142.85 um (99,849 um2)
   * - Coverage, lines and branches
     - lane 98.98% and 98.73%, top 99.33% and 99.02%
     - lane 99.12% and 99.05%, top 99.42% and 99.35%
   * - Mutants, all and control
     - lane 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20
     - lane 27 of 30 and 18 of 20, top 29 of 30 and 19 of 20
   * - Whole-chip BIST and TAP test
     - not run
     - 209 of 209 checks pass
   * - Bank checker
     - not run
     - 12 of 12 runs pass, 478,432 captured words compared

The lane's control draw held one mutant that earlier draws had not, the
HRR's in-flight check stuck at 0, and it survived. It is listed with the
other known misses in the bench guide; its cause was not analysed.

Hand-off
--------

``make handoff THREADS=8`` in the same checkout took 6 minutes 16 seconds.
It wrote 28 files from the ECO stage's databases and read them back:

.. code-block:: text

   wrote build/handoff/MANIFEST.txt: 28 files
   READBACK PASS: 0 faults
   eri_top.lef: 15 M9 supply bands, one on each bump column 0 to 14 at 50 um from the core's edge at x = 1.08 um, VDD on even columns
   eri_lane_SS.lib: 0.63 V, 100 C, pins as the netlist; clock tree 194.8 ps, mean clock to output 345.5 ps
   eri_top_SS.lib: 0.63 V, 100 C, pins as the netlist; clock tree 364.4 ps, mean clock to output 484.7 ps
   hand-off complete

This run and its hand-off are the release run of version 1.0 as well as the
closure run. A second full run from a clean checkout was not made.

Not checked
-----------

The SRAM paths rest on typical-only models at every corner. The sign-off
command's DRC ran on a sample of the die's windows, as it does for every
run. The whole-chip test has no timing.
