Run r29: the top's setup miss of r28
=====================================

Run r28 laid revision 3 out and missed setup by 12.6 ps at SS, from the
slave's write commit (``u_ahb.commit_grid``) to the grid SRAM's address, while
the top's ECO stage read the same layout as met and repaired nothing. Run r29
found two causes, changed the flow for both (commits d29f922, 082e37e and
b2a9059) and laid the top out again in the working tree at 8 threads, the
ECO stage at 4.

Extraction
----------

The ECO stage had timed the routed top with the router's own extraction. The
sign-off command extracts with the open extractor and gives the cut layers a
resistance. Read into one session on r28's layout, the two gave the failing
path these slacks::

    router's extraction               +31.6 ps
    sign-off command's parasitics     -13.0 ps   (the sign-off report: -12.6 ps)

The buffered nets of the path, 300 um long from the west end to the hub, had
3 to 5% more capacitance in the sign-off command's parasitics:

.. list-table::
   :header-rows: 1

   * - Net
     - Router's extraction (fF)
     - Sign-off command's (fF)
   * - ``net9674``
     - 14.00
     - 14.73
   * - ``net9675``
     - 14.50
     - 14.93
   * - ``net10522``
     - 16.72
     - 17.22

Setting a resistance on the cut layers changed nothing in the router's
extraction. The top's ECO stage now writes a DEF and extracts it with the open
extractor (``flow/top/extract.tcl``, with the cut resistances of the kit's
wire estimate); on r28's layout its parasitics equalled the sign-off
command's line for line. The lane keeps the router's extraction, so that its
database and views stay those of release 1.2. With the open extractor
replaced by a command that fails, the ECO stage stopped with ``eco:
extraction of before failed``.

Clock of the grid SRAMs
-----------------------

The grid SRAMs sit behind the Boys unit's clock gate, and the tree clocked
them at 371.6 ps of insertion at SS against 451.3 ps at the launching flop.
Their read data had 397 and 477 ps of setup slack and their inputs 24 ps of
hold at FF, so the clock tree stage now puts one BUFx4 before each grid SRAM's
clock pin, ahead of the hold repair. The address paths gained about 35 ps.

ECO stage
---------

With the sign-off command's view, the routed top showed two more things that
the route stage's estimates had hidden: setup into the Boys unit's FMA
(``u_boys.u_fma.stage1_product``) at -21.3 ps, and hold at FF at +6.8 ps on
scan paths between neighbouring leaves. The ECO stage now repairs setup when
any flip-flop or SRAM pin at SS is under 30 ps (the lockup latches, which
borrow, are left out of that figure), and hold under 10 ps, to the flow's
15 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure, open extractor's parasitics
     - r28's ECO (router's extraction)
     - r29 before the ECO
     - r29 after the ECO
   * - Setup at SS into flip-flops and SRAM pins
     - read as met
     - -21.3 ps (FMA)
     - +1.3 ps (grid observation flop, capture mode)
   * - Hold at FF
     - +7.0 ps
     - +9.0 ps
     - +17.7 ps
   * - Cells added, resized
     - 0, 0
     -
     - 983, 195 (hold buffers mostly)

The ECO stage ran twice on the same routed database with the same result.
``signoff run signoff/eri_top.toml --only slack,electrical,frozen,power``
on that layout passed: slack 78 of 78, electrical 25 of 25, frozen 4 of 4,
hold +17.75 ps at FF, setup 0 at the borrowing latches.

Trials dropped
--------------

- The ECO's setup repair with cell moves, ``-close_reachable 1`` and an area
  price of 20% per 1% of period: the same resizes, no cell moved, and +2.7 ps.
- The lockup latches taken out of the setup repair, with a margin of 60 ps:
  -0.5 ps, a miss.
- A buffer before the clock of each grid SRAM's scan observation flops too:
  the hold repair then padded their inputs, which share the slave's long
  paths, and setup fell to -165.8 ps.

What is left
------------

Setup into flip-flops is +1.3 ps against release 1.2's +58.1 ps. The worst
paths run from ``u_ahb.commit_grid`` at the west end to the grid SRAMs' address
and, in capture mode, to their observation flops (``bypass_q``). The path
crosses the strip four times, because the inverted copy of ``commit_grid``
that feeds the index multiplexer at the west end is made at the hub::

    u_ahb.commit_grid/QN          x  12.6 um   495.9 ps
    _4026_ (INV)                  x 281.5 um   666.1 ps
    remap14171 (OAI21)            x  15.8 um   822.3 ps
    remap14178 (OR2)              x 281.4 um  1033.6 ps
    u_boys._04777_ (OA332)        x 148.5 um  1233.1 ps
    bypass_q[3]/D                 x 310.5 um  1431.9 ps

Neither the route stage, which repairs by estimates, nor the ECO stage,
which moves no cell, splits that net. This loss is open.

The trial patch on this layout is in the eco guide: five of its gates find
no spare within 50 um, and with a 60 um reach the patched top misses setup
by 45.8 ps in the ECO's own timing on the grid read data
(``u_boys.grid_word[9]`` to ``u_ahb.read_data[9]``), whose 300 um crossing
the route stage buffered with 13 BUFx2 cells.
