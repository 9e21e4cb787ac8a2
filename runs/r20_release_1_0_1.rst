r20: release 1.0.1 from a clean checkout
=========================================

Run r20 is release 1.0.1. In a fresh clone of commit 89ebc7f, with an empty
build folder and the locked limits beside the checkout, three targets ran
one after the other on 15 cores:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_RECORD=1
   make release-bars THREADS=8
   make handoff THREADS=8

``make signoff`` took 33 minutes, ``make release-bars`` 32 and ``make
handoff`` 3.5, 69 minutes in all. Each level's sign-off run took 15 to 18
minutes.

.. code-block:: text

   SIGNOFF PASS eri_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eri_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every level signed off and every own check passed
   SIGNOFF PASS eri_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eri_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release-bars: both levels pass the release bars
   READBACK PASS: 0 faults (build/handoff/READBACK.txt)
   chip test PASS: 209 checks in 2 parts, 0 failed (build/handoff_work/chip_test/chip_test.txt)
   wrote build/handoff/MANIFEST.txt: 28 files
   hand-off complete

The sign-off command refuses ``--record`` together with ``--release``, so
``make signoff`` wrote the figures to ``runs/signoff.csv`` (its record check
is then not applicable) and the release bars compared the two levels with
that new record. The lane's figures were unchanged. At the top the old
record held run r10's synthesis count and older routed figures, all within
the record's 2%:

.. list-table::
   :header-rows: 1

   * - Top figure
     - Record before
     - r20
   * - synth_cells
     - 18,136
     - 18,077
   * - cell_area_um2
     - 4,056.75
     - 4,081.45
   * - hold_slack_ns
     - 0.012487
     - 0.013251
   * - power_mw
     - 215.174
     - 214.978
   * - wire_length_um
     - 443,056
     - 441,290

What changed since release 1.0
-------------------------------

The layouts did not change. The routed DEFs of both levels are byte for byte
those of runs r18 and r19 (lane ``e0f0b179...``, top ``6883a799...``), and
every sign-off figure, flat timing figure, clock tree figure and IR figure
is that of run r18. The top's power grid script changed in a comment only
and gave the same DEF. The changes are in checks, records and documents:

- ``make handoff`` runs the scan shift and the whole-chip BIST and TAP test
  on the hand-off netlists. Each result names the netlists it read by
  sha256, and the manifest step fails when they are not the netlists in
  ``build/handoff``. The hand-off netlists keep the fill and tap cells that
  the sign-off command's netlists leave out, so the two sets differ.
- ``make eco-repair-demo`` plants weak drivers in a copy of the routed lane
  and shows the ECO stage's electrical repair acting (run r14's record).
- The bench guide shows the HRR in-flight check to be unreachable: every
  reader issues at least 12 steps behind its producer, and the check could
  act only at 9 or fewer.
- ``make release-bars`` and ``SIGNOFF_RECORD`` in ``make signoff``.
- The chip test's self-test stops its wall-clock case after 1 ms, since the
  RTL run finished inside the former limit of 1 s and the case passed.
- The README names the counter of every cell count.

Own checks
----------

Every own check of ``make signoff`` passed with the figures of run r18:
scan shift through 24 lane and 96 top chains, the four-state power-up check,
the whole-chip test on the sign-off netlists, the bank checker (12 runs,
478,432 captured words compared), flat timing in all 8 mode and corner
pairs (hold +12.9 ps at FF inside, port hold +7.6 ps at FF, port setup
+103.5 ps at SS), the endpoint and clock tree figures and the IR-drop split
(lane 0.446% and top 1.511%, 1.957% in all against 2.4%).

The mutant draws of both runs at each level held the survivors of run r19
(lane 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20), each analysed in
the bench guide's known misses.

Hand-off
--------

``make handoff`` wrote the 28 files of release 1.0 and read them back with
no fault. It then ran the scan shift (24 and 96 chains) and the whole-chip
test (209 checks) on the hand-off netlists, and the manifest step matched
the hashes that the three results name with the netlists handed off:

.. code-block:: text

   # netlist top sha256 1c3b3a6ddc35bba38f9d48e844db243d372e76bf8e6a72474282da064218c3d5 build/handoff/eri_top.v
   # netlist lane sha256 61d26d719e4360d57702cfc3cecd6d2b05ba8a4cbbfb771e14434202e9daf776 build/handoff/eri_lane.v

In the same checkout, ``make handoff-manifest-selftest`` failed each broken
result as it should, the first one a result from another netlist, and
``make eco-repair-demo-selftest`` showed the ECO stage's electrical repair
acting and its check failing on each bad outcome:

.. code-block:: text

   selftest: a result from another lane netlist caught: FAIL eri_lane_scan_chains.txt: ran on a lane netlist with sha256 ade05616e99dc587, but eri_lane.v has 61d26d719e4360d5
   selftest: a result without its netlist lines caught: FAIL chip_test.txt: names no top netlist by sha256
   selftest: a cut hash caught: FAIL chip_test.txt: unparsed netlist line 2: # netlist top sha256 1c3b3a6ddc35bba3 build/handoff/eri_top.v
   selftest: a failed chip test caught: FAIL chip_test.txt: the last line is no chip test PASS
   selftest: a missing hand-off netlist caught: FAIL chip_test.txt: cannot compare, the hand-off has no eri_top.v
   eco demo: before: slew 165, capacitance 0, fanout 0 violations, setup miss no, hold miss no, 41173 cells
   eco demo: repair: 4 added, 0 removed, 2 resized, 0 moved
   eco demo: after: slew 0, capacitance 0, fanout 0 violations, setup miss no, hold miss no, 41177 cells, 0 markers


What was not run or stays open
------------------------------

- The design rule deck runs on a sample of windows at each level, as in
  every sign-off run.
- The release's hand-off did not compare its netlists with the sign-off
  command's netlists, which that command proves equal to the RTL. The
  comparison was added to ``make handoff`` after the release and run on
  this build (run r21): every connected instance has the same master and
  connections (lane 38,216 instances, top 30,527), and only the hand-off
  holds the cells without pins (lane 226,777, top 648,052).
- The open items of release 1.0 stand, except the in-flight check and the
  ECO stage's electrical repair, which are now answered.
