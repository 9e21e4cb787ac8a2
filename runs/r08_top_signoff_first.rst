r08: first full sign-off of the routed top
==========================================

The routed top of commit 1af119e (its four lanes from run r07, the grid SRAMs
112 nm apart so that their wide M4 obstructions keep their spacing) was
given to the sign-off command in full (``signoff run signoff/eri_top.toml
-j 6 --record``, 16 minutes). Setup and hold, routing, placement, DRC, LVS,
power, clocks and the constraint checks passed. These failed:

.. code-block:: text

   OPEN  ir          VDD 20.07 % (at most 1.6), 140 mV at u_outfifo.u_low.u_macro
                     VSS 12.78 %, 89.5 mV at u_lane2
   OPEN  crossings   rst_n to hub_rst_n: stage 1 of 2 (hub_rst_n) must feed one flip-flop
                     u_bist.busy_q to u_tap.u_status_sync.meta[1]: ... feeds scan_lockup_0_tck_out
                     2 crossings with no entry: scan_lockup_0_tck_out (tck) to u_lane0.scan_in[9] (clk)
   OPEN  structure   27 unread inputs: ahb_haddr[14], ... (not listed under [[allow]])
   OPEN  rtl, equiv  96 of 962 macro inputs differ: u_lane3/scan_in[0], ...
   OPEN  gatesim     seed 3 only: eri_lane: 2 accesses meet on bank 4, at 1 ns
   OPEN  electrical  5 ports meet logic with no buffer: ahb_hreadyout, ahb_hresp, rst_n, tdi, trst_n

Causes and fixes (commits f651036 to 25a5517):

- ir: the top's M8 and M9 straps were single 1.6 um straps on the bump
  pitch. By estimate, a strap on M8 then carried a fifth of the chip's current 50 um
  between two M9 feeds (about 65 mV), and M7 at 10.8 um pitch added up to
  50 mV more. M9 now stands in 40 um bands of 2 um straps on the bump
  columns, M8 straps of both nets alternate every 3 um, M7 straps stand at
  2.7 um, and a grid of close M5 straps covers the SRAMs. The steps, each
  judged by the ir check alone:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD drop
       - VSS drop
     * - 1.6 um M8 and M9 on the bump pitch, M7 at 10.8 um (r08)
       - 20.07 %
       - 12.78 %
     * - M8 and M9 in 40 um bands between the bump rows, M7 at 2.7 um
       - 5.05 %
       - 1.94 %
     * - Bands centred on the bump rows
       - 2.32 %
       - 2.56 %
     * - M9 bands, M8 of both nets every 3 um
       - 1.32 %
       - 1.90 %
     * - and close M5 straps over the SRAMs
       - 0.54 %
       - 1.37 %

  A first try of M8 straps every 2.5 um lost all but one VSS strap without a
  message: 2 um straps need 1 um of space on M8.
- crossings: synthesis merged the test-mode reset bypass into the logic
  around it, so rst_n reached hub_rst_n through gates that test_mode low
  no longer blocked, which can glitch the reset register. The bypass is now
  a kit AO22 and inverter that synthesis keeps. The tck scan segment ended
  on a synchronizer's first stage, which then fed the lockup latch; the
  stitching now swaps such a flop with the one before it. The shift path
  from the tck lockup latch into a lane is listed with its reason.
- structure: the AHB slave decodes 16 KB behind its select and ignores
  htrans[0], hburst, hprot and hmastlock; these inputs are listed with
  that reason.
- rtl and equiv: the RTL ties each lane's scan_in to the top's scan_in port,
  the layout to the top's own chain segment. The lane pins are held at 0 in
  the comparison, as the scan ports are.
- gatesim: the lane's bank assertions fired at the first edge of a random
  power-up state, before reset had acted. They are armed at the first reset.
  The netlist does not change.
- electrical: the top's ports are now buffered as the lane's are.

Routing the new top left 150 shorts at the FIFO SRAMs' pins once the RTL
change had moved the hub by one grid step. Rows are now kept 5 um clear of
those pin edges, and the pair stands one grid step west of the column's
centre, where it routes with no marker. The figures after these fixes are in
run r09.
