r25: release 1.1.1 from a clean checkout
========================================

Release 1.1.1 is commit 6a7acb1. A clean clone of it, with the locked limits
beside it, ran ``make signoff THREADS=8 SIGNOFF_RECORD=1`` (72 minutes, with
the CI run and other simulations sharing the 15 cores for most of it),
``make release-bars`` (56 minutes) and ``make handoff THREADS=8`` (6 minutes) one
after the other. The RTL, constraints and layout scripts are those of release
1.1; only the bench, its vectors and the documents changed.

::

   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir split: lane 0.727% + top 1.533% = 2.261% at the batch power (at most 2.4%), 2.826% at 1.25 times (at most 3.0%)
   flat timing: 8 of 8 mode and corner pairs pass
   chip test PASS: 209 checks in 2 parts, 0 failed
   make signoff: every level signed off and every own check passed
   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS eri_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)
   READBACK PASS: 0 faults (build/handoff/READBACK.txt)
   chip test PASS: 209 checks in 2 parts, 0 failed (on the hand-off netlists)
   PASS every connected instance has the same master and connections in both netlists   (lane and top)

The lane's mutant check, open in release 1.1, passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - r24 (06f390f)
     - r25 (6a7acb1)
   * - Lane, all modules
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - Lane, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - Top, all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Top, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The draws are those of release 1.1, since the RTL is the same. Three bench
phases catch the three mutants that changed verdict: ``capture_drain`` the
bank wrapper's observe XOR, ``acc_drain`` the accumulator's empty test and
``lane_cycles`` the HRR operand-state condition. The sign-off command takes at
most twelve runs, so the phases run after existing runs, each from a reset.
The bench guide gives every survivor's analysis. The twelve runs took 33.9 s
of simulation at the lane and 35.0 s at the top on the shared machine (18.2 s
at the lane in run r23).

The layouts are those of release 1.1. The routed DEFs of both levels have the
sha256 of a rebuild of commit 06f390f with the same thread count
(eee10f8a638d74f6 for the lane, 37bc8fb3a810f8d6 for the top). Run r24's own
files were not kept, so they were not compared byte for byte, but all 37
figures of its record in ``runs/signoff.csv`` equal this run's, and
``SIGNOFF_RECORD=1`` wrote the record again without a change.

The top's IR figure. The ir check takes the power of the run's power check:
191 mW in ``ir/VDD.log``, of which each lane instance carries 40.08 mW, the
power of the lane's own run, and the top's own cells and SRAMs the rest. It
feeds VDD at 260 points and VSS at 232. An ir check run alone
(``--only ir``) on the same build, with no lane run in the build folder, gave
every lane instance 0.0 W and a total of 30.2 mW, at the same points, and
read 1.20% on VDD and 0.81% on VSS. That explains the two figures of release
1.1's notes; only the whole run's figure counts.

Release 1.0.1 was built again from commit 89ebc7f to GDS at both levels
(``make lane-gds top-gds THREADS=8``), with its outlines of 135.216 x 122.85
um and 698.976 x 142.85 um. It was not signed off again: the die area goals
now follow the release 1.1 outlines.

Not run: the design rule deck over every window (it samples 36 of 156 at the
lane and 185 of 924 at the top), and a quiet-machine timing of the bench.
