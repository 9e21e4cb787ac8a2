r03: both levels placed after the area and timing rework
========================================================

Run r02 left both levels about 12 ps short of the placed-timing target of
-55 ps and the lane at its ceiling of 52,000 cells. The causes were all in
the RTL:

- lane: the issue decision, the hazard compares and the bank address sat in
  one cycle behind the slot state (up to 52 levels), and the HRR walker
  formed its bank addresses in one cycle (40 levels)
- top: the AHB read multiplexer was a priority chain of 36 registers with
  forwarding of the previous write (31 levels), the Boys unit's FMA stage
  registers had load enables in front of them, and the grid read data
  crossed two lanes to the AHB slave in one cycle

The fixes: the lane picks a step a cycle before its bank read, from
registered per-slot state, into an issue register that drives the bank
address, the reservations and the retire window; it uses five chain slots
per pipe and one coefficient set; its crossbar is a flat AND-OR select; its
HRR forms addresses over three registered stages. At the top, the AHB read
select is a flat AND-OR with the forwarding applied last, the grid read word
is registered beside the SRAMs (grid reads take three wait states, four after
a grid write, as the interface document now states), and the Boys FMA runs
without load enables.

Both levels of commit 72152b5 were taken through detailed placement
(``make lane top``, 4 threads, the same scripts as r02) and timed with the
timing script of commit 96fcefc, which also reports the worst path into a
flip-flop because the scan lockup latches borrow time and always show zero
slack.

.. list-table:: Before and after, SS, ideal clocks, functional mode
   :header-rows: 1

   * - Figure
     - r02 lane
     - r03 lane
     - r02 top
     - r03 top
   * - cells
     - 51,955
     - 36,523
     - 18,200
     - 17,995
   * - flops
     - 8,633
     - 6,833
     - 4,178
     - 4,216
   * - die (um)
     - 152.28 x 135.54
     - 135.22 x 122.85
     - 765.07 x 155.54
     - 699.19 x 142.85
   * - placed utilization
     - 55.0%
     - 53.4%
     - 40.9%
     - 43.8%
   * - setup WNS (ps)
     - -67.1
     - +60.6
     - -67.5
     - 0.0 at a lockup latch, +101.9 into flip-flops
   * - setup TNS (ns)
     - -10.4
     - 0
     - -0.28
     - 0
   * - hold WNS before repair (ps)
     - -2.4
     - -8.2
     - -2.5
     - -7.5
   * - SLVT share
     - 18.1%
     - 3.3%
     - 8.1%
     - 5.3%
   * - longest scan chain
     - 360
     - 285
     - 404
     - 329

The capture and BIST modes give the same slack as the functional mode. All
twelve testbench runs pass at commit 72152b5; the sustained (dd|dd) workload
reaches 92.86% of the peak (95.57% before), because the lane now has one
coefficient set and waits about 60 cycles at each primitive change. The top's
mutants pass at commit baf5c82 (28 of 30, and 17 of 20 in control logic).

The lane is still 40% over the plan's 26,000 cells. The largest parts are the
lane's control logic (15,358), the HRR (5,984) and the FMA pipe (4,604). The
floorplan check passes every item at both levels, including the chain limit,
so ``LANE_CHAINS`` stays at 24.

Not run: clock tree synthesis, hold repair, routing and extraction. Hold
before repair is a few picoseconds negative on input flops, as expected
without a clock tree. With ``FMA_PIPES`` = 2 the lane is still correct but its
workload figure drops to 62.5%, because the HRR issues on one pipe.
