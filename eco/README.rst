Metal-only trial
================

A metal revision of the top changes the metal masks alone. It starts from the
routed database of its base and rewires spare cells that the base placed
among the logic (see the plan, section Spare cells). The lanes stay the base's.
The trial here runs that machinery with a fix of the size that M3 of the
revision 2 review called for (see the design review, section Findings of the
revision 2 review): one new register and a gate on each of the 32 read-data
bits. It is written for revision 4 and runs on the routed top in
build/top/eco.odb, which is the base. It is no part of the release's views.

The trial's function
--------------------

The slave's ``read_data`` register has no reset, so after a reset
``ahb_hrdata`` shows whatever the last read left. The trial adds the register
``read_blank`` and clears all 32 bits of ``read_data`` from the third cycle of
a reset on. In revision 4 the slave's ``rst_n`` is the synchronizer's output,
and the slave registers it twice (``reset_seen``, then ``in_reset``).

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - ``u_ahb.read_blank`` (new)
     - ``reset_seen && in_reset``
   * - ``u_ahb.read_data[31:0]``
     - zero while ``read_blank`` is set, otherwise as in the base

The clear never meets a read. When ``read_blank`` is set, ``rst_n`` was low
two and three cycles before, so ``in_reset`` is set in the same cycle and no
read starts, and ``reading`` was cleared by the reset before. On revision 3,
whose slave took the hub's reset register, the trial loaded ``read_blank``
with ``in_reset && !rst_n``. A first try there that loaded it with
``in_reset`` alone cleared the first read after reset, because that read may
start in the cycle in which ``in_reset`` has just fallen.

The folder holds the change twice:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``trial/rtl.patch``
     - The change of ``eri_ahb.sv``, against ``rtl/`` of revision 4. It
       names ``reset_seen``, which revision 3 lacks. The RTL itself stays
       locked.
   * - ``trial/logic.txt``
     - The change in register terms: each changed register input is cleared
       or set by a conjunction of register values, and a ``new`` line adds a
       register loaded with such a term.

How the trial runs
------------------

Make applies the patch to a copy under build/trial/src and synthesizes the
copy. That netlist is what both comparisons below use as the reference.
``scripts/eco_logic.py plan`` simulates the base's routed netlist to find
nets that carry each term, in either polarity or as two nets together, and
writes the gates of the patch. An added register becomes a spare flop whose
QN output feeds the gates that name it, and the gate for its own term (here a
NOR2 on the complements of ``in_reset`` and ``hub_rst_n``) drives its D.

``flow/top/metal_eco.tcl`` then maps the plan onto spares within the spare
reach of 50 um and rewires them in metal:

- The added register takes the nearest free spare flop behind a spare clock
  gate that lies within reach of its source net and of all its loads. A free
  inverter spare of the same cluster, whose input stays on the cluster's
  tie-low net, drives the clock gate's ``ENA`` high. The flop already hangs on
  the gate's ``GCLK``, so the clock tree keeps its cells, places and sinks.
- The flop drives one buffer spare of its own cluster, and the loads in every
  other cluster take its output through a buffer spare of their own cluster,
  because a single spare flop cannot drive 32 gates within the slew limit.
- Each clearing gate takes the nearest free spare of its function that lies
  within reach of its pins and input nets. An AND2 falls back to an AO22 with
  its B inputs left tied low, and then to a NAND2 spare followed by an
  inverter spare.

The ECO measures reach from a spare's centre to the centre of the nearest
cell on a net, spares aside, and the floorplan check measures it the same way.
That check (see the plan, section Spare cells) holds every placed and routed
top to a fix of this size: it assigns distinct ``AND2x2`` or ``AO22x1`` spares
to the 33 gates and a clocked spare flop to the register, each within reach of
the nets it takes and drives, and fails where a net has no spare or the
assignment leaves a gate out. The ECO maps gate by gate, so a top that passes
the check can still leave a late gate without a spare, and the trial is the
test of that.

It stops if a spare is out of reach, or if a cell outside the spares changes
any pin other than the target pin of a changed register. The touched nets are
then routed again, and every mode and corner is timed. ``eco_logic.py
compare`` finally simulates every register input and output of the result
against the copy's netlist, with the spare flop named after the register it
holds (build/trial/eco_registers.txt).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make trial-eco``
     - build/trial/eco.odb, eco.def and eco.rpt (spares used, nets touched,
       wire added, slack through each used spare), and the comparison
   * - ``make trial-gds``
     - build/trial/final.gds, with the base lanes
   * - ``make trial-signoff``
     - the sign-off command's frozen, equivalence and goal checks on
       signoff/eri_top_trial.toml, in build/signoff/eri_top_trial
   * - ``make trial-eco-selftest``
     - the ECO run with a 2 um reach, and with a planted pin change on
       ``u_ahb.read_data[5]``, must each fail on its own check
   * - ``make trial-compare-selftest``
     - the comparison of the base's own netlist must fail on each of the
       33 changes
   * - ``make spare-pictures``
     - runs/trial_patch.png with the used spares and the patch's wiring, and
       the spare pictures of both levels

Checks of the trial
-------------------

The configuration eri_top_trial takes the base's routed top
(build/top/eco.def) as the start of ``[frozen]``. Ports, placement, the base layers, the clock tree, pins, pin order
and outline must be unchanged, and so must M8, V8 and M9, which carry the power
grid alone. The goals allow no cell to be added, removed or moved.

Result on revision 4's release layout
-------------------------------------

The trial ran on the routed top that the release commit afb59bc builds
(``build/top/eco.def``, sha256 d1f4bbd8...), with the 50 um reach, by
``make trial-eco trial-gds`` and then the sign-off command with ``--only
frozen,equiv,slack,electrical`` into an output folder of its own (run r31).
All 34 gates and the register map onto west-end spares, nothing is added,
removed or moved, and every check passes:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Spares used
     - 42: the flop for ``read_blank`` (cluster w03, 2.1 um from its pins), a NOR2 for its gate, an INV that enables the cluster's clock gate, 5 BUFx4 fanout buffers and 32 AND2 on the read-data bits, 0.4 to 18.7 um from their pins, in clusters w00 to w07
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Nets rerouted
     - 83 (630.6 um of wire added)
   * - frozen
     - PASS, 10 of 10 items (ports, placement, base layers, clock tree, pins, pin order, outline, M8, V8, M9)
   * - equiv
     - PASS, 6 of 6 items, against the patched RTL's synthesis
   * - slack
     - PASS, 78 of 78 items; hold +16.6 ps at FF
   * - electrical
     - PASS, 25 of 25 items
   * - Setup at SS into ``u_ahb.read_data``, func
     - +215.0 ps before the patch (from ``bus_addr``), +160.7 ps after (from the grid word, through the new AND2)
   * - Comparison of register inputs
     - 4,641 registers and 172 outputs over 16,384 vectors, none differ

The gates lie much closer to their pins than on release 1.3's layout,
because the spare stage now places the west end's clusters among the
read-data flops and the drivers of their inputs, and the read word now
arrives from a register at the hub with over 200 ps in hand.

Result on a top with the west end from the fix
----------------------------------------------

Revision 3's top was placed and routed again from the spare stage, with the
west end's seven clusters taken from the fix at an 8 um pitch (plan, section
Spare cells), in a build of its own. It is not a release layout, and revision
4's release layout came later (above). The trial ran on it in revision 3's
form (``read_blank`` loaded with ``in_reset && !rst_n``, the patch placed
against revision 4's read-data block, which is revision 3's). All 34 gates
map within reach, every one in the seven west-end clusters:

.. list-table::
   :header-rows: 1

   * - Spares used
     - Count
     - Distance from their pins
   * - ``DFFHQNx1`` (``read_blank``, cluster w03)
     - 1
     - 1.6 um
   * - ``AND2x2`` for the register's own gate (w04)
     - 1
     - 9.3 um
   * - ``INVx2`` on the clock gate's enable
     - 1
     - in the flop's cluster
   * - ``BUFx4`` fanout buffers
     - 7
     - 0.6 to 24.9 um from the flop
   * - ``AND2x2`` on the read-data bits
     - 32
     - 1.9 to 24.4 um

The ECO touched 83 nets, added 894.7 um of wire and left no router marker,
and no cell was added, removed, resized or moved. Its own timing of every mode
at SS and FF found no setup or hold miss (hold 14.3 ps at FF), and the worst
setup slack through a used spare is 126.9 ps. The comparison passed on 4,217
registers and 172 outputs over 16,384 vectors. The base's own ECO stage
ended with 10.0 ps of setup in hand at SS.

The same trial also ran on the first re-run, with the clusters 4 um apart,
where it mapped likewise (363.0 um of wire, 60.4 ps through the worst used
spare). On that layout both ECO self-tests failed as they should (a 2 um
reach, and a planted pin on ``u_ahb.read_data[5]``), the comparison of the
base's own netlist failed on each of the 33 changes, and the sign-off command
with ``--only frozen,equiv,goals`` passed frozen (10 of 10 items) and equiv
(6 of 6 items, 4,218 registers' next states with scan held off) with 0 cells
added, removed, resized and moved and 85 nets rerouted. Goals ended with an
error on the die area and the bench's FMA utilization, which that selection
does not measure. That base's own ECO stage had ended 43.6 ps short at the
grid SRAMs' bypass registers, which the trial's timing did not report, and
this disagreement has not been traced. The self-tests and the sign-off command
were not run on the 8 um layout, and slack, electrical and the bench were not
run on either. Every step was run by hand with the commands of trial.mk,
because neither build has an ``eco.done`` for make.

Result on release 1.3's layout
------------------------------

On revision 3's final layout (run r29), which the release builds, the trial
misses, and the patch is not laid in. The ECO then took only the nearest spare
of each form:

- Five of its 34 gates find no spare within the 50 um reach. The AND2 that
  feeds the new register (t1p) and three read-data gates (g30 to g32) miss
  by 0.5 to 4.2 um to the nearest free AND2 in cluster w01 or w05, and g33
  would need an AND2 of the channel cluster c06, over 90 um away, once the
  west-end AND2 are used.
  The spare stage counted its reach from the read-data flops alone, while a
  gate must also lie within reach of the nets that feed it.
- With the reach set to 60 um for a trial run (``FLOW_ECO_REACH=60``), all
  gates map and route, and the patched top misses setup by 45.8 ps at SS in
  the ECO's own timing, from ``u_boys.grid_word[9]`` to
  ``u_ahb.read_data[9]``. That path crosses the strip from the hub to the
  west end through 13 BUFx2 repeaters, and the AND2 in front of the flop adds
  52 ps.

A fix of M3's size at the read-data register therefore needs more AND2
spares at the west end, counted from the nets as well as the flops, and read
data paths with the gate's delay in hand. The sign-off command was not run on
the trial on this layout.

Result on the layout before commit b56a23a
------------------------------------------

The trial was first run on revision 3's layout before commit b56a23a, in the
trial's own build, with the top spare stage's 38 clusters. The stage counted 45 AND2, NAND2 and NOR2 spares and 10 flops within
reach of all 32 ``read_data`` flops. Every spare used is in the six west-end
clusters (w00 to w05).

.. list-table::
   :header-rows: 1

   * - Spares used
     - Count
     - Distance from their pins
   * - ``DFFHQNx1`` (``read_blank``, cluster w01)
     - 1
     - 5.2 um
   * - ``NOR2x1`` for the flop's D
     - 1
     - 5.0 um
   * - ``INVx2`` on the clock gate's enable
     - 1
     - in the flop's cluster
   * - ``BUFx4`` fanout buffers
     - 6
     - 2.6 to 47.3 um from the flop
   * - ``AND2x2``
     - 17
     - 3.7 to 49.3 um
   * - ``AO22x1`` as AND2
     - 6
     - 9.6 to 49.2 um
   * - ``NAND2x1`` with ``INVx2``
     - 9 pairs
     - 9.8 to 36.4 um (inverter)

The ECO touched 90 nets and added 1654.3 um of wire, with no router marker
left, and no cell was added, removed, resized or moved. The sign-off command
counts 108 nets rerouted. The comparison passed on 4,217 registers and 172
outputs over 16,384 vectors, and both self-tests failed as they should.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - Result
   * - frozen
     - 10 of 10 items (ports, placement, base layers, clock tree, pins, pin
       order, outline, M8, V8, M9)
   * - equiv
     - 6 of 6 items, 4,218 registers' next states, with scan held off
   * - goals
     - cells added, removed and moved 0, die area 89,158 um2
   * - slack
     - 78 of 78 items, worst hold 7.7 ps
   * - electrical
     - 25 of 25 items

``make trial-signoff`` alone ends with an error on the two goals of the
included limits, because ``--only frozen,equiv,goals`` measures neither the die
area nor the bench's FMA utilization. The die area was measured with the
placement check. The bench on this branch still expects revision 1's ID and
IDCODE, so its runs fail on revision 3 with or without the trial. With a copy
of the testbench that expects revision 3's values (under build/trial/bench,
not committed), all 16 bench items passed on the trial's RTL and the FMA
utilization read 93.16%.

Note that the hold slack into the spare flop (8.2 ps at FF through the NOR2)
is now the top's worst, against 13.8 ps in revision 3, because the flop's clock
arrives through the spare clock gate. Note also that the NAND2 and inverter
pairs are taken greedily, bit by bit, so late bits find their inverter in a
farther cluster (up to 48 um from its NAND2), and that the spare flop is not
scanned, as no spare flop is.
