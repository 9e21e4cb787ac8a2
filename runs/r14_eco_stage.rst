r14: the ECO stage after routing
================================

Both levels now pass through an ECO stage between routing and everything
that reads the routed layout. ``make lane-eco`` and ``make top-eco`` load
``route.odb`` and time it in one session in the four sign-off modes (func,
shift, capture and bist) at SS and FF, with propagated clocks and with the
parasitics that the kit's rules extract from the routed metal, read into
each of the eight mode and corner scenes by name. The constraints are read
after the parasitics, as the sign-off command reads them. The stage then
counts the slew, capacitance and fanout violations and the router's
markers, and repairs only what misses:

.. list-table::
   :header-rows: 1

   * - Miss
     - Lane
     - Top
     - Repair
   * - Slew, capacitance or fanout over a limit
     - any
     - any
     - ``repair_design``
   * - Worst setup slack
     - under 0 ps
     - under 0 ps
     - ``repair_timing -setup`` to the flow's setup margin of 5 ps
   * - Worst hold slack
     - under 6 ps
     - under 0 ps
     - ``repair_timing -hold`` to the flow's hold margin of 15 ps

The lane's hold guard band of 6 ps is there because flat timing of a block
inside its top reads hold 4 to 6 ps worse than the block alone. A run can
widen either guard band with ``FLOW_ECO_SETUP_GUARD`` or
``FLOW_ECO_HOLD_GUARD`` (ps), and the stage's hash takes both.

When it repairs, the stage removes the fillers, opens an incremental global
route, repairs without moving any cell, locks every cell that the repair
left alone while the legalizer places the new and resized ones, destroys
the wires of every net whose pins changed or whose cells changed, closes the
incremental route and routes those nets in detail. It then fills the rows
again, reconnects the supplies, counts the router's markers on the filled
layout and saves ``eco.odb`` and ``eco.def``, and times the result as
before. It stops with an error on any marker. When no cell changes, it
copies ``route.odb`` and ``route.def`` to ``eco.odb`` and ``eco.def`` byte
for byte and routes nothing. GDS, the hand-off exports, the lane's abstract
and timing views, the pictures and the final floorplan check read the ECO
stage's files, and so do both sign-off configurations. The stage runs on
4 threads whatever ``THREADS`` is, so that its result repeats.

Hand-off layouts
----------------

Both levels were rebuilt from the floorplan on 4 threads with the flow of
commit c721083 (every stage's inputs changed with the export script). The
routed DEFs came out identical to those of the previous build (SHA-256
``e0f0b179...`` for the lane and ``888a1b0c...`` for the top). Later commits
change only comments in the stage's scripts. The ECO stage found nothing to
repair at either level, the lane first and then the top:

.. code-block:: text

   eco before setup_SS_ps 40.3 setup_FF_ps 224.2 hold_SS_ps 31.5 hold_FF_ps 11.7 slew 0 capacitance 0 fanout 0 cells 41173 drc 0
   eco before misses: limits 0, setup no under 0.0 ps, hold no under 6.0 ps
   eco cells: 0 added, 0 removed, 0 resized, 0 moved
   eco: no cell changed, eco.odb and eco.def are copies of the routed database
   eco run time 54 s

   eco before setup_SS_ps 0.0 setup_FF_ps 0.0 hold_SS_ps 39.1 hold_FF_ps 10.4 slew 0 capacitance 0 fanout 0 cells 36725 drc 0
   eco before misses: limits 0, setup no under 0.0 ps, hold no under 0.0 ps
   eco cells: 0 added, 0 removed, 0 resized, 0 moved
   eco: no cell changed, eco.odb and eco.def are copies of the routed database
   eco run time 67 s

The top's setup slack of 0 ps is the lockup latch that borrows time. Most
of the minute goes to
reading the libraries and the eight scenes. ``eco.def`` equals
``route.def``, so the GDS and the abstract's inputs did not change. The
sign-off command's slack and electrical groups on these layouts
(``signoff run signoff/eri_lane.toml --only slack,electrical -j 4``, and the
same for the top) gave:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 672 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 675 s
   figures: period_ns=1.111 setup_slack_ns=0.049281 hold_slack_ns=0.010921

   PASS  electrical   25 of 25 items passed, 518 s
   PASS  slack        78 of 78 items passed, 519 s
   figures: period_ns=1.111 setup_slack_ns=0 hold_slack_ns=0.0103

.. list-table:: ECO stage against the sign-off command, same layouts
   :header-rows: 1

   * - Figure
     - Lane, ECO stage
     - Lane, sign-off
     - Top, ECO stage
     - Top, sign-off
   * - Setup at SS (ps)
     - +40.3
     - +49.3
     - 0.0
     - 0.0
   * - Hold at SS (ps)
     - +31.5
     - +29.6
     - +39.1
     - +38.4
   * - Hold at FF (ps)
     - +11.7
     - +10.9
     - +10.4
     - +10.3

The stage reads hold within 2 ps of the sign-off command and the lane's
setup 9 ps low, so its decisions err on the side of a repair.

Demonstrations
--------------

To see the stage act, it was run on a copy of the routed lane with the hold
guard band widened to 15 ps, the margin that the route stage's own hold
repair aims at on global-route parasitics, of which the lane keeps 11.7 ps
once routed (``FLOW_ECO_HOLD_GUARD=15``, 4 threads, in a folder of its
own). The repair found 20 endpoints under the guard band and padded them:

.. code-block:: text

   eco before misses: limits 0, setup no under 0.0 ps, hold yes under 15.0 ps
   eco cells: 695 added, 0 removed, 90 resized, 0 moved
   eco nets: 1537 touched, 157 wires destroyed
   eco after setup_SS_ps 39.9 setup_FF_ps 221.6 hold_SS_ps 41.7 hold_FF_ps 17.1 slew 0 capacitance 0 fanout 0 cells 41868 drc 0
   eco after misses: limits 0, setup no under 0.0 ps, hold no under 15.0 ps

The repair itself took the wires off the 685 nets that it changed, so the
stage found wires on only 157 of the 1,537 touched nets. The repair's own
log counts 92 resized cells, because it also resized some of its new
buffers, which the stage counts as added. The detailed router left 32
markers after its first pass, 5 after the second and none after the third,
and the filled layout had none.

.. list-table:: Demonstration, lane with a 15 ps hold guard band
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS (ps)
     - +40.3
     - +39.9
   * - Setup at FF (ps)
     - +224.2
     - +221.6
   * - Hold at SS (ps)
     - +31.5
     - +41.7
   * - Hold at FF (ps)
     - +11.7
     - +17.1
   * - Endpoints under 15 ps of hold
     - 20
     - 0
   * - Slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cells without fillers
     - 41,173
     - 41,868
   * - Cells added, resized, moved
     -
     - 695, 90, 0
   * - Router markers
     - 0
     - 0
   * - Run time
     -
     - 91 s (hold repair 15.5 s, detailed route 4.7 s)

A second run on the same copy, at commit c721083, gave a byte-identical
``eco.def`` (77 s).
The sign-off command's slack and electrical groups on that layout, from a
scratch checkout of commit c721083 holding only the demonstration's lane,
passed, and read hold at FF within 0.3 ps of the stage:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 577 s
   PASS  slack        72 of 72 items passed, 581 s
   figures: period_ns=1.111 setup_slack_ns=0.048918 hold_slack_ns=0.016872

The same guard band on a copy of the routed top exercised the top's
script (95 s). The repair found 12 endpoints under 15 ps and inserted 1,319
hold buffers, a high price for 7.6 ps more hold at FF, and the router cleared 100
markers in six passes:

.. code-block:: text

   eco before setup_SS_ps 0.0 setup_FF_ps 0.0 hold_SS_ps 39.1 hold_FF_ps 10.4 slew 0 capacitance 0 fanout 0 cells 36725 drc 0
   eco cells: 1319 added, 0 removed, 182 resized, 0 moved
   eco nets: 2903 touched, 278 wires destroyed
   eco after setup_SS_ps 0.0 setup_FF_ps 0.0 hold_SS_ps 41.9 hold_FF_ps 18.0 slew 0 capacitance 0 fanout 0 cells 38044 drc 0

The sign-off command's slack and electrical groups passed on it as well
(``setup_slack_ns=0 hold_slack_ns=0.017462``, 630 s).

A setup guard band of 45 ps on the routed lane (``FLOW_ECO_SETUP_GUARD=45``,
83 s) exercised the setup branch. The repair found 2 endpoints in the FMA's
first stage under the guard band, swapped 7 cells to a faster threshold
voltage, upsized 2 and added one hold buffer, and the router rerouted the
41 touched nets with no marker left. Setup at SS went from +40.3 to
+48.2 ps, and hold at FF stayed at +11.7 ps. The sign-off command was not
run on that layout.

The marker count reads the router's report line by line. On a report of
the routed lane with three cells moved by hand it counted 40 markers, and a
report with a line of another form stopped it with an error.

Neither demonstration's database is handed on: at the guard bands of the
flow (6 ps in the lane, none at the top) the routed layouts need no repair.

Electrical repair
-----------------

``make eco-repair-demo`` shows the ``repair_design`` branch acting. It copies
``route.odb`` and ``route.def`` of the routed lane to ``build/eco_demo/lane``,
plants weak drivers in the copy, and runs the unchanged ``flow/lane/eco.tcl``
on it with that folder as its build folder. The plant takes the buffers
that drive the longest signal nets, swaps each to BUFx2, the weakest buffer
that the flow may use, in its own threshold voltage, and keeps a swap only
where the driver's slew then passes 340 ps (the Liberty limit of 320 ps and
a margin for rerouting) while its setup slack in func at SS stays over
150 ps. It then routes the drivers' nets again, fills the rows and saves
over the copy. The plant is a fair one, because the function, pins and
place of every cell stay as they are, the loads and wires are those of the
real lane, and the four drivers are slew buffers that the flow's own repair
had inserted for these nets. The copy has no router marker, and the setup and
hold branches have no work, so only ``repair_design`` can change a cell.

.. list-table:: Planted drivers, func at SS (run at commit b2bced9)
   :header-rows: 1

   * - Net
     - Wire (um)
     - Driver before
     - Slew (ps)
     - Setup slack (ps)
   * - ``net565``
     - 154.4
     - BUFx24 (RVT)
     - 52 to 399
     - 410 to 247
   * - ``net567``
     - 140.8
     - BUFx24 (RVT)
     - 53 to 384
     - 428 to 270
   * - ``net550``
     - 128.3
     - BUFx12f (RVT)
     - 72 to 339
     - 368 to 195
   * - ``net552``
     - 126.8
     - BUFx10 (RVT)
     - 88 to 351
     - 375 to 216

``make eco-repair-demo-selftest THREADS=4``, which runs the demonstration
first, was run at commit b2bced9 (62 s in all). The plant took 5 s and the
ECO stage 29 s, of which ``repair_design`` took 4.3 s and the detailed
route of the touched nets 1.3 s:

.. code-block:: text

   eco before setup_SS_ps 40.3 setup_FF_ps 224.2 hold_SS_ps 31.5 hold_FF_ps 11.7 slew 165 capacitance 0 fanout 0 cells 41173 drc 0
   eco before misses: limits 165, setup no under 0.0 ps, hold no under 6.0 ps
   eco cells: 4 added, 0 removed, 2 resized, 0 moved
   eco nets: 10 touched, 2 wires destroyed
   eco after setup_SS_ps 40.3 setup_FF_ps 224.2 hold_SS_ps 31.5 hold_FF_ps 11.7 slew 0 capacitance 0 fanout 0 cells 41177 drc 0
   eco after misses: limits 0, setup no under 0.0 ps, hold no under 6.0 ps
   eco run time 29 s

The stage counts every pin over its limit, so the four nets gave 165 slew
violations (their drivers and loads), where the repair's own log counts
four, one a net. The repair put a BUFx2 (RVT) on each planted net to take
part of its loads, and swapped the drivers of ``net550`` and ``net552`` to
LVT, which the stage counts as resized. The weak drivers stayed. No
capacitance limit was broken by the plant. A second run gave a
byte-identical ``eco.def`` (SHA-256 ``a4338b09...``).

.. list-table:: Demonstration, lane with four weak drivers
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slew, capacitance, fanout violations
     - 165, 0, 0
     - 0, 0, 0
   * - Setup at SS, FF (ps)
     - +40.3, +224.2
     - +40.3, +224.2
   * - Hold at SS, FF (ps)
     - +31.5, +11.7
     - +31.5, +11.7
   * - Cells without fillers
     - 41,173
     - 41,177
   * - Cells added, resized, moved
     -
     - 4, 2, 0
   * - Router markers
     - 0
     - 0
   * - Run time
     - 5 s (plant)
     - 29 s (ECO stage)

The demonstration fails unless the stage sees limit violations and no setup
or hold miss before the repair, adds or resizes a cell, and leaves no miss
and no marker, and unless the real lane's ``route.odb``, ``route.def``,
``eco.odb``, ``eco.def`` and ``eco.rpt`` keep their SHA-256. Its self-test
ran the same steps on a copy with nothing planted, which failed with "the
planted limit violations were not seen", and gave the check two edited
copies of the demonstration's report: one whose repair changed no cell and
one with 12 slew violations left, which failed as well.

The ECO scripts did not change. Both ECO stages were run again at commit
b2bced9 (``make build/lane/eco.done build/top/eco.done`` after removing the
two ``eco.done`` files, 47 s), and gave the same ``eco.def`` as before
(lane ``e0f0b179...``, top ``6883a799...``).

Not checked
-----------

- The sign-off command's drc, lvs, antenna, routing and equivalence groups
  were not run on the demonstration's layout, nor the scan shift and the
  four-state check on its netlist, so hold buffers on scan paths are not
  confirmed by simulation. Only slack and electrical were run.
- The DRT-1231 stop (a pin without access point on an untouched net), a
  known hazard of incremental detailed routes, did not occur. The stage has no
  retry for it and fails with the router's error if it does.
- After a repair the constraints are not read again, so the port budgets
  stay referenced to the clock arrivals of the routed layout before the ECO.
  A repair that resizes or adds clock buffers would shift that reference.
- Neither Liberty nor the SDC sets a fanout limit, so the fanout count is
  0 by construction.
- The ``repair_design`` branch has run only on the planted lane, and only
  on slew misses. A capacitance miss, a plant at the top and the sign-off
  command on the repaired copy were not tried.
- The stage stops on router markers only. Misses left after a repair are
  reported but do not stop it, so the demonstration checks them itself.
- Which of the eight scenes ``repair_design`` weighs when none is named was
  not checked, only that no violation was left afterwards.
