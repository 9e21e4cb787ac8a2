Run r31: layout of revision 4 and the west end to hub crossing
===============================================================

Revision 4 registers the grid request at the slave and again beside the grid
SRAMs, makes the BIST START the last gate before each register of the
dispatcher and output FIFO that it clears, and fixes N3 and N5 of the design
review (plan, section West end and hub; interface document). Run r31 laid the
top out eight times in the working tree, at 8 threads with the ECO stage at 4,
on release 1.2's lane with its views from the open extractor. Each layout was
judged from the ECO stage's report and with the strip check (``make
strip-check``, the worst 2,000 paths of each mode at SS with the ECO stage's
open-extractor parasitics).

The strip check on revision 3
-----------------------------

On release 1.3's layout the check failed in every mode, every offending path
starting at the slave's grid write commit::

    strip: func: 2212 paths read, worst slack 0.0 ps, 911 between the west end and the hub, at most 3 crossing(s)
    strip: over one crossing: 16 path(s) u_ahb.commit_grid/QN -> u_boys.g_grid.u_sram.u_macro/addr_in
    strip: over one crossing: 17 path(s) u_ahb.commit_grid/QN -> u_boys.pc/D
    strip: FAIL: 83 of the paths cross between the west end and the hub more than once
    strip: capture: 2201 paths read, worst slack 0.0 ps, 995 between the west end and the hub, at most 3 crossing(s)
    strip: FAIL: 98 of the paths cross between the west end and the hub more than once

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flip-flops and SRAM pins, SS, after the ECO stage
     - Strip check
   * - a
     - first try
     - stopped: the lane's floorplan followed the top's synthesis and moved
     - not run
   * - b
     - lane outline frozen at release 1.2's; the top's own columns packed to fit the frozen outline (utilization 0.546, and 0.545 in layout g)
     - +30.9 ps
     - 171 paths over one crossing: the BIST start computed at the hub and fed back west; hub BIST engines' result registers placed near the west end
   * - c
     - the hub's BIST engines fenced into the hub
     - not routed: the fence pushed the Boys unit over lanes 2 and 3, placed wire length 341,000 um against 240,000 um
     - not run
   * - d
     - no fence; the BIST start leaves the west end through a buffer of its own
     - +39.8 ps
     - 70 paths: some hub request registers placed at the west end with their enable multiplexers
   * - e
     - hub request and engine flops moved into the hub after global placement; ECO target 60 ps
     - +45.3 ps
     - 111 paths: the moved flops' enable multiplexers stayed behind
   * - f
     - every cell of the hub request register and of both engines moved, the request register loaded in every cycle, the start buffer kept (dont_touch), the new spare stage
     - +36.2 ps (``ahb_hreadyout``), FMA +36.5 ps
     - 76 paths: the BIST control's reset from the hub's reset register
   * - g
     - the BIST control on a reset register of its own at the west end; setup repaired with 50 ps in hand at the clock tree and route stages
     - +64.3 ps
     - passes in every mode, at most one crossing
   * - h
     - ECO hold guard 20 ps
     - +63.9 ps, hold +20.0 ps at FF, 2,943 cells added
     - the ECO stage stopped on a hold path left at 20.0 ps; layout g kept

Layout g is the one that the release commit builds. Its strip check::

    strip: func: 2213 paths read, worst slack 0.0 ps, 182 between the west end and the hub, at most 1 crossing(s)
    strip: shift: 2337 paths read, worst slack 0.0 ps, 228 between the west end and the hub, at most 1 crossing(s)
    strip: capture: 2386 paths read, worst slack 0.0 ps, 186 between the west end and the hub, at most 1 crossing(s)
    strip: bist: 2213 paths read, worst slack 0.0 ps, 182 between the west end and the hub, at most 1 crossing(s)

The worst paths with a 0.0 ps slack end at the lockup latches, which borrow.
The regions are those of the spare stage: the west end below x 20.3 um and the
hub from 280.2 to 387.9 um.

Worst paths of layout g
-----------------------

Into flip-flops, in func, capture and bist alike, the worst path at SS comes
from ``out_ready`` (+59.3 ps) and the worst between flip-flops lies in the
Boys unit's FMA (+96.8 ps), both at the hub. In shift the worst is +503.6 ps at
``tdo_en``. The classes that cross, each once::

    u_ahb.grid_* -> grid_hub_*                  +191.2 ps   x 14.8 (slave) to the hub register
    grid_hub_* -> u_boys.g_grid*                +390.1 ps   within the hub
    u_boys.grid_word* -> u_ahb.read_data*       +233.5 ps   x 290 to x 16 through the read-data multiplexer
    u_bist.busy_q* -> u_outfifo.*               +290.3 ps   start logic at the west end, one gate at the hub

The grid read word had about 6 ps in hand on release 1.3's layout.

The worst path into flip-flops, ``out_ready`` to the output FIFO's read
pointer, passes two hold buffers of 41 and 38 ps::

    out_ready           port                   x 351.4   933.9 ps
    input54/Y           BUFx2                  x 351.4   964.2
    u_outfifo._0663_/Y  OR2x2                  x 351.2   987.8
    hold5959/Y          BUFx4                  x 351.1  1029.7
    hold5960/Y          BUFx2                  x 351.5  1067.7
    ...                 (ripple of the read pointer's next value)
    u_gate/Y            AND2x2 (START clear)   x 348.6  1361.2
    read_pointer[7]/D   SDFHx1                 x 348.1  slack +59.3 ps

The pointer's clock arrives 31 ps after the clock from which the port's budget
counts, so the input's hold at 0 ps outside needs the buffers, which cost the
port its setup margin.

Trial on layout g
-----------------

The trial of a metal-only fix (eco guide) mapped all 34 gates and the
register onto 42 west-end spares at the 50 um reach, 0.4 to 18.7 um from
their pins, touched 83 nets and added 630.6 um of wire. The sign-off command
on the trial configuration, with ``--only frozen,equiv,slack,electrical`` and
an output folder of its own::

    PASS  frozen       10 of 10 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  electrical   25 of 25 items passed, 629 s
    PASS  slack        78 of 78 items passed, 631 s

Cells added, removed, moved and resized were all 0. Setup at SS into
``u_ahb.read_data`` was +215.0 ps before the patch and +160.7 ps after it.
The sign-off command on layout g itself, with ``--only slack,electrical``,
passed 78 of 78 and 25 of 25 items, with hold +16.5 ps at FF.

What was not done
-----------------

The hold guard of 20 ps (layout h) was not kept, so hold at FF stays at the
ECO stage's 10 ps guard. The port paths' hold buffers were not attacked at the
clock tree.
