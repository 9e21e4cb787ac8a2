r19: the release bars on the layouts of release 1.0
====================================================

Run r19 applies the sign-off command's release bars to the layouts of
release 1.0. The layouts were rebuilt in a fresh checkout of commit c6e1c59,
whose RTL, constraints and flow are those of bc63dd9, with
``make lane-gds top-gds`` and the two export targets. The routed DEFs are
byte for byte those of run r18's rebuild (lane ``e0f0b179...``, top
``6883a799...``). Each level then ran on its own, one after the other:

.. code-block:: sh

   signoff run signoff/eri_lane.toml --release -j 12 --out build/release/eri_lane
   signoff run signoff/eri_top.toml --release -j 12 --out build/release/eri_top

The release mode holds every check to its bar and lets nothing stand open,
and it compares the figures with ``runs/signoff.csv``. Nothing was open:
``signoff/pending`` is empty. Both levels passed.

.. code-block:: text

   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eri_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane took 18 minutes and the top 16, on 15 cores. A first lane run in a
folder without the locked limits beside the checkout passed too, with the
lock check not applicable; it was repeated with them in place, and the line
above is that repeat.

What the bars add
-----------------

The release run's checks and figures are those of a full run. The goals
(die area of each level, the top's sustained FMA utilization) and the
record became bars, and both held:

.. list-table::
   :header-rows: 1

   * - Level
     - Goals
     - Record
     - Faults
   * - ``eri_lane``
     - die_area_um2 16,611 against at most 16,612
     - 20 of 20 figures within 2% of the record
     - none listed, not applicable
   * - ``eri_top``
     - die_area_um2 99,849 against at most 99,850; bench FMA utilization 92.86% against at least 85%
     - 21 of 21 figures within 2% of the record
     - none listed, not applicable

The record compared was the one committed before this run, partly from run
r10. The release 1.0.1 run records the figures again (run r20).

Mutant draws
------------

The draws of this run hold no survivor without an analysis in the bench
guide (section "Known misses"). Lane: the observe XOR, the tuple compare
bit and the BIST chip enable (all mutants, 27 of 30), and the HRR
operand-state reset condition (control, 19 of 20). Top: the HRR
read-channel net (all, 29 of 30) and the ket base bit (control, 19 of 20).
The HRR in-flight check of run r17's draw was not drawn here.

What the run does not show
--------------------------

- The design rule deck ran on a sample of windows: 37 of the lane's 182
  and 210 of the top's 1,050. Markers in rules that stock blocks break
  too are counted and not judged (15,390 at the lane, 146,821 at the top).
- The IR analysis feeds each rail over all of its top-metal pin shapes.
- Every SRAM path and the SRAMs' power rest on typical-only models, so
  those figures are estimates.
