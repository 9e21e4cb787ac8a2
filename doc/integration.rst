Sungazer-ERI integration notes
==============================

``eri_top`` is a hardened block of 659.016 x 135.29 um in ASAP7 that computes
two-electron repulsion integrals at 900 MHz. It holds four instances of the
hardened lane ``eri_lane`` and 36 SRAM macros, and it is placed as a whole: you
integrate the top, never a lane on its own. A chip that places 16 engines
places 16 copies of ``eri_top``. This document gives what you need to place,
power, clock, test and time it. The ports and registers are specified in the
interface document, and the floorplan and clocking in the plan.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 659.016 x 135.29 um (89,158 um2), origin at the south-west corner
   * - Core
     - 1.08 um inside the die on every side
   * - Orientation
     - Long axis east-west (R0). Other orientations were not analysed, and a rotation by 90 degrees would turn the block's M8 and M9 power against the chip's.
   * - Routing inside
     - M1 to M7 for signals, M8 and M9 for power. The LEF obstructs M1 to M9 over the whole outline, so route nothing of the chip over the block.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Neighbour
   * - North
     - ``rec_*`` and ``rec_space`` (263 pins) over the hub, and ``clk`` at the centre of the edge
     - M5 and M7
     - Quartet prefetcher
   * - South
     - ``out_*`` (132 pins) over the hub
     - M5 and M7
     - Fock-build unit
   * - West
     - ``ahb_*`` (114), ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[95:0]`` and ``scan_out[95:0]`` (315 pins)
     - M4
     - AHB fabric, test controller
   * - East
     - none
     -
     -

The pins' exact positions, widths and layers are in the block's LEF. The
layout flow's pin placer put them inside the ranges above, so read the order
from the LEF rather than assume one.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and VSS. Its grid ends on M9
in vertical straps of both nets, 2 um wide, VDD and VSS alternating every
3 um over the whole core, and the LEF gives these straps as the block's power
pins. Put the chip's bumps at the 50 um pitch in two rows over the block's
height, on columns 0 to 13 counted from the core's west edge at x = 1.08 um.
The two rows stand 50 um apart and are centred on the core's height
(y = 42.645 um and 92.645 um from the die's south-west corner). VDD and VSS alternate along each row and each column:
the bump of column c in row r carries VDD where c + r is even, and VSS where
it is odd. Every column thus has one bump of each net, and each net's bumps
stand 50 um apart along the strip.

Each bump lands on a 25 um square centred on its column and row, half the
bump pitch, and joins the M9 straps of its own net under that square. The
block's IR analysis feeds each rail at its bumps: every via from M8 to M9 of
the bump's net under a landing is a feed point. ``make bump-sources`` writes
these points from the top's floorplan and power grid into the sign-off
configuration, and must be run again whenever the outline or the grid
changes.

The static IR-drop limit is 3% per rail at 1.25 times the power of a (dd|dd)
batch with all four lanes busy. At the batch power that is 2.4%, shared as
1.6% in the top's grid and 0.8% in each lane's. The chip's package and bump
network are not part of that budget and must be added by the chip team.
With its rails fed at the bumps, the delivered top drops 1.43% on VDD and
1.453% on VSS at the batch power, and a lane 0.718% inside, 2.171% of the
2.4% in all (the sign-off command's ir check, run r32). That check takes its
power from the power check of the same run: the top's own cells and SRAMs
from the (dd|dd) workload on the routed netlist, about 31.6 mW, and each lane
instance at the power of the lane's own sign-off run (40.3 mW), 192.6 mW in
all. It is an estimate, because the SRAMs' power comes from typical-only
models. VDD is fed at 260 points and VSS at 232, the vias under the bumps'
landings. Note that the ir check run alone (``--only ir``) with no lane run in
the build folder gives each lane instance 0 W, so it feeds the top's own power
only, at the same points. Its figures leave out the lanes' current and must
not be compared with the limit. The release 1.0.1 grid, with one net to each 50 um band and
each net's bumps 100 um apart, dropped 2.05% on VDD at a lane centred on a
VSS band when the outline of release 1.1 moved the lanes against the bump
columns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - ``clk``
     - north edge, centre
     - 1.111 ns (900 MHz); 10 ns in scan shift
     - Every function register, AHB-Lite, BIST
   * - ``tck``
     - west edge
     - 20 ns; 10 ns in scan shift
     - TAP

``tck`` is asynchronous to ``clk`` in operation. In scan shift both pins are
driven from one 100 MHz shift clock. The block's tree figures at each pin, for
balancing the chip's tree to the block, are in the table below. The insertion
delay is from the block's clock pin; inside a lane it is from the lane's own
clock pin.

.. list-table:: Clock tree, functional mode, run r32
   :header-rows: 1

   * - Clock and sinks
     - Insertion delay at SS
     - Skew at SS
     - Insertion delay at FF
     - Skew at FF
   * - ``clk``, the top's own flip-flops and latches
     - 379.9 to 417.5 ps
     - 37.6 ps
     - 232.0 to 257.3 ps
     - 25.3 ps
   * - ``clk``, the top's four SRAMs
     - 400.8 to 447.5 ps
     - 46.7 ps
     - 246.5 to 269.9 ps
     - 23.5 ps
   * - ``clk``, the four lanes' clock pins
     - 177.6 to 191.8 ps
     - 14.2 ps
     - 110.8 to 117.7 ps
     - 6.9 ps
   * - ``clk`` inside a lane, from the lane's pin
     - 207.7 to 226.8 ps
     - 19.1 ps
     - 126.4 to 136.2 ps
     - 9.9 ps
   * - ``tck``, every register
     - 71.2 to 74.2 ps
     - 2.9 ps
     - 40.2 to 42.6 ps
     - 2.4 ps

The top's own registers therefore see ``clk`` 379.9 to 417.5 ps at SS (232.0
to 257.3 ps at FF) after its pin, and a lane's registers, by the sum of the
two lane rows, 385.3 to 418.6 ps at SS (237.2 to 253.9 ps at FF). Balance the chip's tree so that it reaches the block's pin
that much ahead of the chip registers that exchange data with the block. The
Liberty models carry this latency as their clock tree arcs. The port budgets
below count from the clock at the block's own port registers, so the
ports' timing moves with the chip tree's arrival at the pin.

Resets and power-up
-------------------

``rst_n`` is the active-low reset of the ``clk`` domain, asynchronous at the
pin and synchronized inside. ``trst_n`` is the active-low JTAG reset. At
power-up the chip must:

1. hold ``trst_n`` low and ``test_mode`` low while the supply ramps,
2. hold ``rst_n`` low for at least 8 ``clk`` cycles with ``clk`` running,
3. release ``rst_n``, after which the record port accepts its first beat at the fifth rising edge,
4. release ``trst_n`` whenever the TAP is needed, or keep it low if the product never uses it.

``test_mode`` must stay low in operation, because it bypasses the reset
synchronizer and holds ``trst_n`` inactive. A ``clk`` reset never starts a
BIST run and clears every BIST status word.

Port budgets
------------

Each port is registered next to its pin, except the AHB ready and response
decode and ``out_ready``, which the interface document names. The block
leaves the chip the budgets below outside it at 1.111 ns, both directions,
measured from the clock at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Budget outside the block
   * - ``rec_*``, ``rec_space``
     - Quartet prefetcher
     - 440 ps
   * - ``out_*``
     - Fock-build unit
     - 500 ps
   * - ``ahb_*``
     - AHB fabric
     - 560 ps
   * - ``tdi``, ``tms``, ``tdo``
     - Test controller
     - 8 ns of the 20 ns ``tck`` period; 4 ns of 10 ns in scan shift
   * - ``scan_in*``, ``scan_out*``
     - Tester
     - 4 ns of the 10 ns shift period

Scan
----

The block has full scan with mux-D scan flops and 96 chains, ``scan_in[i]``
to ``scan_out[i]``, each of 308 or 309 flops (run r32). Every chain runs through a
segment of top flops, a lockup latch, one of the 24 chains of a lane, a
second lockup latch and back. The ``tck`` flops form their own segment inside
one chain, with a lockup latch at each end. Shift at up to 100 MHz with
``test_mode`` and ``scan_en`` high; capture at speed with ``test_mode`` high
and ``scan_en`` low, pulsing one clock at a time. The SRAMs are bypassed in
scan capture, so the logic around them is observed. The hand-off gives the
chain definitions of both levels, flop by flop.

BIST and TAP
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The IDCODE is
0x45E2_1001 in revision 4, which the hand-off carries. Older revisions carry
their number in the IDCODE's version field (interface document,
Identification).

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits
   * - 1000
     - BIST_CTRL
     - 8 bits: START, SELECT (a macro number)
   * - 1001
     - BIST_STATUS
     - 48 bits: done, busy, fail, 36 fail bits, the selected macro's first failing address
   * - 1111
     - BYPASS (and every unused code)
     - 1 bit

A BIST run tests all 36 SRAMs with March C- at 900 MHz in 5,194 cycles.
It overwrites every SRAM, clears open quartets and needs the Boys grid to be
reloaded afterwards. To run it over the TAP:

1. load BIST_CTRL with START = 1,
2. load BIST_STATUS repeatedly until done is 1,
3. read the fail bits, then load BIST_CTRL with SELECT = n and read BIST_STATUS again for the first failing address of each failing macro n.

Over AHB, write 1 to BIST_CTRL (0x040), poll BIST_STATUS (0x044) until done,
and read BIST_FAIL_LO/HI and BIST_ADDR n. Macro n is lane n/8 bank n mod 8 for
n below 32; grid SRAM 32 holds columns 0 to 3 and 33 columns 4 to 7; output
FIFO SRAM 34 holds bits 63 to 0 of a FIFO line and 35 bits 127 to 64.

Revision 4
----------

Revision 4 is an all-layer revision of the top that takes revision 3's place
in the chip's floorplan, with the same ports, pin shapes and layers, pin order
and outline (release 1.2's, held by the sign-off command's frozen check) and
release 1.2's lanes. Cells, placement, wiring and the clock tree are new.

.. list-table:: What revision 4 changes
   :header-rows: 1

   * - Item
     - Revision 3
     - Revision 4
   * - ID register (0x000)
     - 0x5E21_0003
     - 0x5E21_0004
   * - TAP IDCODE
     - 0x35E2_1001
     - 0x45E2_1001
   * - Grid read wait states (directly after a grid write)
     - 3 (4)
     - 5 (6)
   * - Grid write
     - no wait state
     - no wait state; a write that completed before a ``clk`` reset reaches the grid
   * - AHB response while the ``clk`` domain is in reset
     - two-cycle ERROR; X in a four-state simulation with transfers from time 0
     - zero-wait OKAY, defined from the third rising ``clk`` edge with ``rst_n`` low
   * - TAP BIST_STATUS after a new start or a ``clk`` reset
     - can show done with no fail bit for two ``tck`` periods
     - a consistent copy of the last finished run; a stopped ``tck`` holds only the TAP's view
   * - Ports, pins, timing budgets
     - as listed above
     - unchanged

Software that polls the grid with a timeout must allow the two extra wait
states. A bus master that may see the engine's ``clk`` domain reset while it
reads gets OKAY with undefined data in revision 4 where revision 3 gave ERROR,
so it should not trust data read during a reset it caused. A tester can
capture BIST_STATUS at any time after a start or a reset; busy and done may
read high together for a moment as a run starts or ends.

Revision 3
----------

Revision 3 is an all-layer revision of the top that takes revision 2's place
in the chip's floorplan. Its ports, pin shapes and layers, the pins' order
along each edge, and the die and core outline are release 1.2's, which the
sign-off command's frozen check holds against an extract of release 1.2's
routed top. The lanes are release 1.2's. Cells, placement, wiring and the
clock tree are new.

.. list-table:: What revision 3 changes
   :header-rows: 1

   * - Item
     - Revision 2
     - Revision 3
   * - ID register (0x000)
     - 0x5E21_0002
     - 0x5E21_0003
   * - TAP IDCODE
     - 0x25E2_1001
     - 0x35E2_1001
   * - ``rec_ready``, ``rec_space`` in the first busy cycle of a BIST run
     - may be high
     - low
   * - Grid access whose data phase starts in the START commit cycle
     - OKAY
     - ERROR
   * - BIST_FAIL_LO/HI, BIST_ADDR n and the fail bit over AHB before done
     - may show the run's results
     - zero
   * - TAP-started run during AHB grid traffic
     - a grid read across the start can return a stale word with OKAY
     - the start waits until the access ends
   * - Ports, pins, timing budgets
     - as listed above
     - unchanged

The interface document (BIST section) gives the cycle in which a run starts
and what an access in that cycle sees. Software written for revision 2's
workarounds runs unchanged on revision 3. Revision 3 was signed off in
release 1.3 (run r30).

Revision 2
----------

Revision 2 of the top, released in release 1.2, was a metal-only revision of
the base layout, with the base's four lanes. Its cells, their places, the fill, the
clock tree, the outline, the pins and the M8 and M9 grid are the base's; the
sign-off command's frozen check holds them. Eight spare cells near the changed
logic carry the patch; the ECO touched 21 nets, and the frozen check counts 22 as
rerouted (run r27).

.. list-table:: What revision 2 changes
   :header-rows: 1

   * - Item
     - Base (revision 1)
     - Revision 2
   * - ID register (0x000)
     - 0x5E21_0001
     - 0x5E21_0002
   * - TAP IDCODE
     - 0x15E2_1001
     - 0x25E2_1001
   * - ``out_valid`` in the first cycle of a BIST run
     - may be high
     - low
   * - Ports, pins, timing budgets, power
     - as listed above
     - unchanged

Software tells the revisions apart by the ID register, the tester by the
IDCODE's version field. The interface document, section Identification, lists
both by revision, and its BIST section what both revisions still show in a
run's first cycle.

Hand-off views
--------------

``make handoff`` builds the views below into build/handoff/ from a clean
checkout and lists them in build/handoff/MANIFEST.txt. The top's views are
those of revision 4, on release 1.2's lanes, and the manifest's first line
names the revision.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``eri_top.gds``, ``eri_lane.gds``
     - The top holds the four lanes merged. The SRAM cells are empty, because the kit has no layout for its generated SRAMs.
   * - LEF abstract
     - ``eri_top.lef``, ``eri_lane.lef``
     - Outline, pins by side and layer, obstructions on M1 to M9, and the M9 power bands as the supply pins
   * - Liberty timing models
     - ``eri_top_{SS,TT,FF}.lib``, ``eri_lane_{SS,TT,FF}.lib``
     - Written from the routed database with extracted wires, each corner in a session of its own and without an input driving cell
   * - Netlists
     - ``eri_top.v``, ``eri_top.pg.v``, ``eri_lane.v``, ``eri_lane.pg.v``
     - Without and with power pins
   * - Parasitics
     - ``eri_top.spef``, ``eri_lane.spef``
     - One RC set, which serves every corner. The lane's file comes from the open extractor, which its timing models read too.
   * - Constraints
     - ``eri_top_{func,shift,capture,bist}.sdc`` and the lane's
     - One file per mode. Each stands alone and names no installed file, and each exception keeps its reason as a comment.
   * - Scan chains
     - ``eri_top_scan_chains.txt``, ``eri_lane_scan_chains.txt``
     - Every chain flop by flop, with its lockup latches, from a scan shift simulation of the hand-off netlists
   * - Test results
     - ``chip_test.txt``
     - The BIST and TAP checks on the hand-off netlists of the whole block
   * - Read-back
     - ``READBACK.txt``
     - What the open tools read back and compared, and what they did not check

The read-back reads each LEF and Liberty view into OpenROAD, each GDS into
KLayout and each SDC with its netlist and parasitics into the open timer.

The hand-off netlists are written from the routed database together with
the parasitics and the models, and they keep the fill and tap cells. They
are therefore not the same files as the netlists that ``make signoff``
tests, which the sign-off command writes without those cells and with its
wires in another order. ``make handoff`` runs the scan shift and the
whole-chip test again on the hand-off netlists. Each of the three results
names the netlists that it ran on in header lines of this form, with HASH
the 64 hex digits of the file's sha256::

   # netlist top sha256 HASH build/handoff/eri_top.v
   # netlist lane sha256 HASH build/handoff/eri_lane.v

The manifest step compares each hash with the hand-off's ``eri_top.v`` and
``eri_lane.v`` and fails if a result names another file, names no netlist
of a level it covers, holds a netlist line that it cannot read, or if a
hand-off netlist is missing. It also fails a ``chip_test.txt`` whose last
line is not a pass. ``make handoff-manifest-selftest`` shows each of these
failing, with a scan shift result from a lane netlist one line longer as
the first case.

Before the manifest step, ``make handoff`` compares each hand-off netlist
cell by cell with the sign-off command's netlist of the same level, which
that command proves equal to the RTL. Every connected instance must have
the same master and the same net on each pin, and the cells without pins
(fill, decap and taps) are counted and set aside. Run ``make signoff``
first, because the comparison fails when a sign-off netlist is missing.
``make handoff-compare-selftest`` shows a moved pin, a missing cell and a
cut file each failing.

Estimates and open items
------------------------

The SRAMs are the kit's generated models, whose Liberty has typical timing
only. Every path into or out of an SRAM is therefore an estimate at the SS
and FF corners, and so are the SRAMs' share of power and IR drop. Replace
the views with the foundry's characterized SRAMs before tape-out. The README
lists what remains open, with its figure and reason.
