r02: first placement of both levels
===================================

Both levels of commit a9d8e99 were taken through synthesis, floorplan, scan
flop swap, power grid, global placement with scan stitching, and detailed
placement with setup repair (``make lane top``, 4 threads), then checked with
``make check-floorplan``. The top reads the lane's abstract (LEF and SS
Liberty) from the placed lane.

.. list-table:: Placed results at SS, ideal clocks
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells
     - 51,955 (8,633 flops)
     - 18,200 of its own (4,178 flops)
   * - die
     - 152.28 x 135.54 um
     - 765.07 x 155.54 um (4.92:1)
   * - utilization
     - 55.0% (51.9% at the floorplan)
     - 40.9%
   * - setup WNS, func
     - -67.1 ps
     - -67.5 ps
   * - setup TNS, func
     - -10.4 ns
     - -0.28 ns
   * - hold WNS, before repair
     - -2.4 ps
     - -2.5 ps
   * - SLVT share
     - 18.1%
     - 8.1%
   * - scan chains
     - 24 of 359 to 360 flops
     - 96 of 403 to 404 flops

The capture and BIST modes give the same slack as the functional mode, and
shift closes with margin. The worst paths are in the RTL:

- lane: ``u_hrr.h_pos`` to ``u_hrr.h_queue``, 40 logic levels, the HRR
  walker's address calculation in one cycle
- lane: the pipe's stage register to the retire pointer and the bank address
  pins, 49 to 52 levels, at -66 to -68 ps
- top: ``u_ahb.bus_wdata`` to ``u_ahb.read_data``, 31 levels, the register
  read multiplexer
- top: ``u_boys.op_a`` to the FMA's first stage, -44 ps

Both levels miss the target of -55 ps by about 12 ps. The fix is in the
RTL: a registered issue decision in the lane, a second stage for the HRR
address calculation, and a register stage in the AHB read multiplexer. The floorplan check passes every item but one: the top's chains
are 404 flops long, over the limit of 400, because each top chain carries one
whole lane chain of 360 flops. ``LANE_CHAINS`` must rise to 26 once the lane's
flop count is settled.

Not run: clock tree synthesis, routing, extraction and the sign-off command's
timing, so no figure here rests on extracted parasitics.
