r04: lane clock tree and first routing attempt
==============================================

The lane of run r03 was taken through the new clock tree and routing stages
(``make lane-route``, 8 and 12 threads, commit 4a6e89e). The tree and the
repairs load the SS and FF libraries together. Timing below uses estimated
parasitics (placement, then global route), so it is an estimate, and the banks
have typical-only views.

.. list-table:: Lane timing by stage, estimated parasitics
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - hold WNS (ps)
   * - detailed placement (r03), ideal clocks
     - +60.6
     - -8.2
   * - clock tree, before repair
     - +54.7
     - -57.6 (feed_data_q input registers)
   * - clock tree, after repair
     - +47.1
     - +15.0
   * - global route, after repair
     - +33.5
     - +15.0

The tree has 220.7 ps of insertion at its latest register. The hold misses
before repair sat on the input registers, whose ports count from the mean
arrival at the registers and have no minimum delay outside. Hold repair added
about 530 buffers with a margin of 15 ps.

Global routing on M2 to M6 ended without overflow (22.4% of the resources
used, M4 the busiest at 28%). Detailed routing then stopped at once::

    [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_macro/rd_out[0] (fakeram7_256x32).
    600 pins have none

Every pin of every bank lacks an access point. The likely cause is that the
floorplan places the banks at computed coordinates that do not put their M4
pins on the M4 tracks. The fix is to snap each bank's origin so that its pin
centres fall on the routing grid, then rerun the lane from the floorplan.
That fix has not been made or tried yet. The first filler attempt also
stopped (DPL-0050, no LVT filler), fixed by listing fillers of all three
threshold flavours.
