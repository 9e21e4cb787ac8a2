r33: release 1.5 from a clean checkout
======================================

Release 1.5 is commit 84b68e2: release 1.4 with the lane accumulator's room
bound corrected for two FMA pipes, and the lane testbench's cases for it. A
clean clone of it, with the locked limits beside it, ran
``make signoff THREADS=8 SIGNOFF_RECORD=1`` (54 minutes, the machine shared
with a clean CI run for 20 of them), then ``make release-bars`` and
``make handoff THREADS=8``.

The fault
---------

The accumulator's room flag allowed a target chain's last step while
``count + 2 x FMA_PIPES < 8``. The flag is a register, one cycle old at the
pick, and a picked step pushes its target one cycle after the pick, so the
pushes of three pick cycles are not yet in the count: up to three targets
with one pipe, which the bound left room for, and up to six with two, where
it let nine entries into the queue of eight. The ninth push overwrote the
oldest unwritten entry; that chain's target was never added to its sum, and
the next entry's target was read before its write-back. The bound is now
``count + 3 x FMA_PIPES - 1 < 8``, the same constant, 2, with one pipe.

Tests before and after, FMA_PIPES = 2
-------------------------------------

Lane testbench (``make lane-unit``), cases from the reference model fed at
credit speed with ``res_ready`` high:

.. list-table::
   :header-rows: 1

   * - Case
     - Accumulator of release 1.4
     - Release 1.5
   * - ``queue_ddps``: four (ps|ss) K = 1, then (dd|ps) K = 2
     - 7 wrong beats
     - pass
   * - ``queue_dddd``: four (ps|ss) K = 1, then (dd|dd) K = 2
     - assertion "bank 2 word 252 read before its write-back"
     - pass
   * - ``dddd_batch``: four (dd|dd), K = 1, 3, 1, 2
     - assertion "bank 2 word 255 read before its write-back"
     - pass

The other 14 runs (one pipe, stalls and gaps, the lane's BIST) passed before
and after. ``dddd_batch`` had been failing with two pipes in the script
before this release; the script was not part of any make target then.

The bench's twelve runs on a copy with FMA_PIPES = 2 (``make bench-pipes2``,
``boys_edge`` without its one-pipe ``lane_cycles`` phase): with release 1.4's
accumulator ``workload``, ``classes`` and ``streams`` stopped on the lane's
assertion (bank 2 word 255); with release 1.5's all twelve pass, ``workload``
at 60.9% of the doubled peak and ``streams`` at 64.6%. The lane testbench's
(dd|dd) batch runs at 64.8%. ``make bench-pipes2-selftest`` plants the old
bound and fails on the assertion as it must.

The lane with one pipe
----------------------

::

   synthesized lane netlist, sha256:  a377a05e7b599ad0...  release 1.4 (25a3085) and release 1.5 (84b68e2), byte for byte
   routed lane DEF, sha256:           7cb208e7870491ec...  equal to release 1.2's
   routed top DEF, sha256:            d1f4bbd8477d0477...  equal to release 1.4's
   equivalence: eri_lane netlist equals the RTL   (the exported netlist of the routed lane against the RTL of 84b68e2)

The equivalence proof is ``make lane-equiv EQ_NETLIST=build/lane/export/lane.v``
in the release checkout after ``make signoff``; the synthesis of 25a3085 ran
in a clean checkout of its own (``make lane-synth``).

Sign-off
--------

::

   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS SLVT cells 5.8% of the chip's 173010 cells, 4 lanes counted (at most 25%)
   PASS spares for a fix at u_ahb.read_data within 50 um of its nets: 33 of 33 gates and 1 of 1 flop assigned, 0 nets without a spare ()
   PASS chains of 308 to 309 flops, spread 0.32% (at most 2%)
   scan shift: 24 passed, 0 failed   (lane);   96 passed, 0 failed   (top)
   X CHECK PASS
   AHB POWER-UP PASS
   review cases passed
   chip test PASS: 211 checks in 2 parts, 0 failed
   bank-check passed in 29 s
   PASS func SS: inside the chip setup +0.0 ps, hold +35.9 ps; ports setup +63.2 ps, hold +68.4 ps
   PASS func FF: inside the chip setup +0.0 ps, hold +12.8 ps; ports setup +294.8 ps, hold +26.9 ps
   ir split: lane 0.718% + top 1.453% = 2.171% at the batch power (at most 2.4%), 2.713% at 1.25 times (at most 3.0%)
   strip check passed: no path crosses between the west end and the hub more than once
   make signoff: every level signed off and every own check passed

The record (``runs/signoff.csv``), which ``--record`` wrote again, is unchanged
to the last digit. Every figure of run r32 holds: setup +48.4 ps at the lane
and 0.0 ps at the top (lockup latches borrowing), hold at FF +11.6 ps at the
lane and +16.5 ps at the top, power 40.27 mW per lane and 192.62 mW for the
top with its lanes, mutants 27 of 30 and 19 of 20 at the lane, 28 of 30 and
17 of 20 at the top. The bench's twelve runs took 17.7 s of simulation at the
top and 24.8 s at the lane (the sum of the simulator's wall times).

Release bars and hand-off
-------------------------

::

   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eri_top: 31 passed; not applicable: antenna, rebuilt, faults
   make release-bars: every level passes the release bars   (38 minutes)
   Top level: revision 4, on the lanes of release 1.2   (MANIFEST.txt, 28 files, views from the eco stage of commit 84b68e2)
   READBACK PASS: 0 faults (build/handoff/READBACK.txt)
   chip test PASS: 211 checks in 2 parts, 0 failed   (on the hand-off netlists)
   lane scan shift passed, top scan shift passed   (on the hand-off netlists)
   PASS every connected instance has the same master and connections in both netlists   (lane and top)

These are the top's release bars that release 1.4 left unfinished, on the
same layouts.

Bench time
----------

After the hand-off, with nothing else running, the sign-off command's
``design`` and ``bench`` checks alone (``--only design,bench -j 4``, each
with its own ``--out``) took 65 s at the top and 58 s at the lane. The
twelve runs' wall times sum to 11.4 s at the top and 11.6 s at the lane,
against the 40 s that the sign-off command asks of all runs together.

Not run
-------

The trial of a metal-only fix was not run again; its layout is unchanged.
