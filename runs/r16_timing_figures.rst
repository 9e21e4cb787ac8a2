r16: timing figures by endpoint, clock trees and flat timing with port budgets
==============================================================================

These figures come from the routed layouts of commit aaa6d8a and from the
sign-off command's reports of the ``make signoff`` run on that commit. The
slack and clocks checks passed at both levels in that run (slack: lane 72
items, top 78). Its verdicts failed on other checks (bench, coverage,
mutants and gatesim at both levels, ir and levels at the top), which these
figures do not touch. Three make targets
write them: ``make timing-figures``, ``make clock-figures`` and ``make
flat-timing``. Each reads the sign-off's own netlists
(``build/signoff/LEVEL/layout/final.v``) and parasitics
(``build/signoff/LEVEL/parasitics/CORNER.spef``) and the project's
constraints, so that every figure rests on the data that the sign-off
command judged. Paths that touch an SRAM rest on its typical-only model, so
those figures are estimates.

Setup slack by endpoint kind
----------------------------

``make timing-figures`` sorts the sign-off's own setup slacks by the kind of
endpoint and writes ``build/figures/eri_lane_endpoints.txt`` and
``build/figures/eri_top_endpoints.txt``. The slacks are read from the timing
data that the sign-off command writes for each mode and corner
(``timing/MODE/SS/sta.tsv``, one line per endpoint); nothing is timed again.
The worst of the kinds inside each level and at its outputs must equal the
report's own ``setup/MODE/SS`` and ``output_setup/MODE/SS`` items, or the
target fails. The sign-off's reports give borrowing only for the few
latches on their worst paths, so the time that each latch borrows comes
from the project's own timer run (the router's timer, one session a mode,
on the same netlist, parasitics and constraints, the lanes by their SS
views as in the top's sign-off).

The top's setup of 0.0 ps in the sign-off's figures is the lockup latches,
which borrow, as they must. Into flip-flops the top keeps +32.0 ps (at
``u_boys.u_fma.stage2_leading_zeros[1]``), against +49.3 ps in the lane.
Worst setup slack at SS in ps (func, capture and bist read alike; shift runs
at 10 ns):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Flip-flops
     - Latches
     - SRAM pins (estimate)
     - Lane pins
     - Output ports
   * - lane, func
     - +49.3
     - none
     - +133.7
     -
     - +250.6
   * - lane, shift
     - +8671.6
     - none
     - +8756.0
     -
     - +8873.0
   * - top, func
     - +32.0
     - 0.0 (borrowing)
     - +119.4
     - +206.4
     - +218.0
   * - top, shift
     - +3849.9
     - 0.0 (borrowing)
     - +8741.8
     - +4406.0
     - +443.6

The tables also list the enables of the clock gates (lane +255.1 ps, top
+180.0 ps in func) and the ends of the two resets' ``set_max_delay`` bounds
(+690.5 ps). Time borrowed by the top's lockup latches at SS (the top alone,
lanes by their views):

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Latches
     - Borrowing
     - Most borrowed (ps)
     - Its limit (ps)
     - At
   * - func, ``clk``
     - 192
     - 36
     - 146.4
     - 539.3
     - ``scan_lockup_83_out``
   * - func, ``tck``
     - 2
     - 1
     - 699.3
     - 9964.4
     - ``scan_lockup_1_tck_out``
   * - shift, ``clk``
     - 192
     - 0
     - 0.0
     - 4983.8
     - 
   * - shift, ``tck``
     - 2
     - 1
     - 399.3
     - 4964.4
     - ``scan_lockup_1_tck_out``

Clock trees
-----------

``make clock-figures`` times the clock trees of ``clk`` and ``tck`` in the
functional mode at SS and FF, three ways: the lane alone, the top alone with
the lanes as their views, and the top with its four routed lanes flat. Each
sink's insertion delay is the arrival of its active clock edge, midway
between early and late, with the on-chip derates taken off. Skew is the
largest less the smallest insertion delay. The table goes to
``build/figures/clock_tree.txt``.

.. list-table::
   :header-rows: 1

   * - Level, sinks
     - SS min (ps)
     - SS max (ps)
     - SS skew (ps)
     - FF min (ps)
     - FF max (ps)
     - FF skew (ps)
   * - lane alone, ``clk``, 6,833 flip-flops
     - 186.9
     - 196.2
     - 9.3
     - 112.3
     - 122.4
     - 10.0
   * - top alone, ``clk``, 4,139 flip-flops and 192 lockup latches
     - 296.5
     - 337.3
     - 40.8
     - 183.5
     - 214.7
     - 31.2
   * - top alone, ``clk`` at the four lane pins
     - 183.0
     - 201.6
     - 18.6
     - 116.1
     - 129.6
     - 13.5
   * - top alone, ``tck``, 77 flip-flops and 2 lockup latches
     - 84.3
     - 87.5
     - 3.3
     - 47.6
     - 51.1
     - 3.6
   * - flat, ``clk``, the flip-flops of lanes 0 to 3
     - 365.4
     - 393.4
     - 28.0
     - 226.2
     - 249.1
     - 22.9
   * - flat, ``clk``, every register of the chip (31,663)
     - 296.5
     - 393.4
     - 96.9
     - 183.5
     - 249.1
     - 65.6
   * - flat, ``tck``
     - 84.3
     - 87.5
     - 3.3
     - 47.6
     - 51.1
     - 3.6

The sign-off's own figures of the same run agree: a clock skew of 40.7 ps
and a mean arrival of 315.8 ps at the top at SS, 10.1 ps and 192.0 ps in the
lane. Within one lane the spread is 9 to 10 ps, and the four lanes stand apart by
their pin arrival: lane 0 is the earliest (365.4 ps at SS), lane 2 the
latest (393.4 ps). Across the hierarchy the lanes' registers are clocked
28 to 97 ps after the top's flip-flops at SS and 12 to 66 ps after them at
FF. A chip of 16 lanes has to budget that offset at every crossing between
the hub and a lane.

The lane's timing views understate its own tree. Their clock-tree latency
(``min_clock_tree_path`` and ``max_clock_tree_path``) is 113 to 174 ps at SS,
and the lane abstract's session reports 107 to 150 ps, where the routed lane
measures 187 to 196 ps alone and about as much inside the top. That
session extracts the parasitics but does not hand them to its timer, which
keeps the estimated wire values (the clock on M5) instead. The same shortfall shows in the views' output arcs (see below). This
was found and left for the lane's abstract step.

Flat timing judges the ports
----------------------------

Port budgets count from the mean clock arrival of a level's registers. The
top's sign-off sees the lanes as macros, so its mean is over the top's own
registers. A flat run that reads the same constraints takes the lanes'
registers into the mean as well, and they are clocked about 60 ps later,
so the budgets moved by that much and the flat run could not judge its
ports. The flat run now cuts each lane's clock input (the input of its root
buffer) while the constraints are read, so the port budgets count from a
register of the top's own, and restores the input before timing. It then
judges every path, ports included, and fails on any negative slack. The
verdict also compares the register that the budgets count from with the
top's sign-off, at each mode and corner, and fails if their clock arrivals
lie more than 2 ps apart.

Before and after, on the sign-off's netlists and parasitics (``flat func``;
the other modes read alike, shift with more setup slack):

.. list-table::
   :header-rows: 1

   * - Corner
     - Budgets count from
     - Port setup (ps)
     - Port hold (ps)
     - Setup inside (ps)
     - Hold inside (ps)
   * - SS, before
     - ``u_lane1/bra_top[0]``
     - +6.9
     - -14.7
     - 0.0
     - +34.5
   * - SS, after
     - a Boys register at 315.3 ps (sign-off's: 315.8 ps)
     - +67.7
     - +59.4
     - 0.0
     - +34.5
   * - FF, before
     - ``u_lane1/bra_top[0]``
     - +219.0
     - -26.6
     - 0.0
     - +10.3
   * - FF, after
     - a Boys register at 194.4 ps (sign-off's: 195.0 ps)
     - +259.2
     - +21.9
     - 0.0
     - +10.3

.. code-block:: text

   PASS func SS: inside the chip setup +0.0 ps, hold +34.5 ps; ports setup +67.7 ps, hold +59.4 ps
        the top's sign-off: ports setup +66.8 ps, hold +79.9 ps; budgets from clk at 315.8 ps, tck at 85.7 ps (here 315.3 and 85.1)
   PASS func FF: inside the chip setup +0.0 ps, hold +10.3 ps; ports setup +259.2 ps, hold +21.9 ps
        the top's sign-off: ports setup +259.5 ps, hold +32.0 ps; budgets from clk at 195.0 ps, tck at 49.3 ps (here 194.4 and 49.2)
   flat timing: 8 of 8 mode and corner pairs pass

Every port passes in every mode at SS and FF. The worst port setup is the
same path in both runs (``out_ready`` into ``u_outfifo.end_count[2]``,
+67.7 ps flat and +66.8 ps in the sign-off). Two differences remain, and
neither comes from the budgets:

- Output hold reads lower here, at the same path (``u_outfifo.out_data_q[111]``
  to ``out_data[111]``: +59.4 ps against +92.0 ps at SS, +21.9 ps against
  +39.5 ps at FF). For an output's hold check the router's timer takes the
  late clock arrival at the register that the budgets count from (340.7 ps
  at SS, less 18.1 ps of reconvergence credit), and the sign-off's timer
  gives the same path 32.6 ps more. The top alone in the router's timer
  reads the same +59.4 ps as flat, so the difference lies between the
  timers and not in the hierarchy. The flat figure is the lower one.
- Output setup at the scan outputs reads lower flat (``scan_out[93]``:
  +82.1 ps flat, +196.8 ps for the top alone in the router's timer,
  +248.4 ps in the sign-off). Lane 3's ``scan_out[13]`` reaches the lockup
  latch ``scan_lockup_93_out`` 114 ps later flat than through the lane's SS
  view, because the view's ``clk`` to ``scan_out`` arc leaves out part of
  the lane's tree, as above. The latch borrows 239.5 ps flat against
  124.9 ps with the view, of about 536 ps allowed, and the output still has
  +82.1 ps.

Self-tests
----------

Each new check was seen to fail on a broken input (``make
flat-timing-selftest``, ``timing-figures-selftest`` and
``clock-figures-selftest``):

.. code-block:: text

   flat timing selftest: a missing lane SPEF fails: ... FLAT_LANE_SPEF build/flat_selftest/no_such.spef does not exist
   flat timing selftest: negative_hold fails: FAIL func SS: inside the chip setup +12.0 ps, hold -0.4 ps; ...
   flat timing selftest: negative_port fails: FAIL func FF: ... ports setup +260.3 ps, hold -18.1 ps
   flat timing selftest: budgets from a lane register fail: clk port budgets count from u_lane1/bra_top[0]$_DFFE_PP_/CLK, inside a lane
   timing figures selftest: a missing report fails: FAIL endpoint figures of eri_lane: no sign-off report ...
   timing figures selftest: a table without output checks fails: ... has no setup slack into output ports
   clock figures selftest: a missing lane SPEF fails: ... CLOCK_LANE_SPEF build/figures_selftest/clock/no_such.spef does not exist
   clock figures selftest: flat figures without lane 2's flops fail: ... has no clk figures for u_lane2_flops

Not checked
-----------

- TT: the flat run, the clock figures and the endpoint figures cover SS and
  FF (endpoints SS only), the corners that the sign-off binds.
- Hold by endpoint kind is not broken down; the flat run and the sign-off
  give the worst hold of each level and mode.
- The endpoint figures and the latch borrowing of the top rest on the
  lanes' SS view, which is fast at its outputs by up to about 114 ps. Only
  the flat run times those paths through the routed lanes.
- 257 drivers are left without parasitics in the flat run (the carry
  outputs of full adders that feed only their own cell, and tie cells),
  as before.
