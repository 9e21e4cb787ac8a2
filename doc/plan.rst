Sungazer-ERI plan
=================

Sungazer-ERI computes two-electron repulsion integrals up to (dd|dd) in FP32
for the quantum chemistry accelerator, which carries 16 copies. It is built in
ASAP7 at 900 MHz (1.111 ns). Primitive-quartet records enter on the north edge
of a 5:1 strip, four identical lanes run the vertical (VRR) and horizontal
(HRR) recurrences, and contracted integrals leave on the south edge. Software
reaches the engine over AHB-Lite on the west edge, where the JTAG and scan
ports also sit.

This plan is the specification of the design, its floorplan and its clocking.
What you see at the ports and registers, the record and output formats, the
reset outcomes, BIST and the TAP are given in the interface document, and this
plan does not repeat them. The arithmetic that the reference model and the RTL
share bit for bit is fixed in the section Order of operations at the end.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - top
     - ``eri_top``
     - 1
     - 15,000 of its own
     - 2 ``fakeram_256x128`` (Boys grid), 2 ``fakeregfile_128x64`` (output FIFO)
   * - lane partition
     - ``eri_lane``
     - ``u_lane0`` to ``u_lane3``
     - 26,000 each
     - 8 ``fakeram7_256x32`` (scratch banks)

The lane is hardened once and placed four times. The block has about 119,000
cells and 36 macros. The top's figure has to hold the Boys unit's arithmetic,
the record register, about 500 port registers and the hold buffers on the hub's
macro inputs, and the first synthesis confirms or corrects it.

``FMA_PIPES``, a parameter of ``eri_lane`` with its default in ``eri_pkg``, is
the only sizing parameter. It is 1 or 2 and was planned at 2. It is set after
the first synthesis to the value that comes nearest 26,000 cells per lane. The
CONFIG register reports it.

The first synthesis (run r01) gave 45,636 cells for a lane with two pipes and
35,332 with one, so ``FMA_PIPES`` is 1. The count is still off the estimate,
by 36%. The excess is in the lane's control logic (block walker, issue slots
and HRR walker), which came out larger than the plan assumed, and not in the
arithmetic. The top came out at 18,200 cells of its own (run r02), 21% over
its estimate, with the Boys unit at 8,537 cells. Neither level was padded or
cut to meet a figure. Later RTL changes for throughput brought the lane to
51,955 cells (run r02), at its ceiling of 52,000, and a rework of the lane's
issue logic and HRR addressing for area and timing brought it to 36,523
(run r03), still 40% over the estimate, with the top at 17,995. Release 1.1
took the lane to 26,423 cells, 1.6% over the estimate, without a change of
function (section Lane area in release 1.1).

The top reads the routed lane through its views: an abstract LEF with its
occupied layers blocked, and a Liberty timing view for each of the SS, TT and
FF corners. Each view is written in a session of its own with only that
corner's libraries loaded, from the routed lane with the open extractor's
parasitics and propagated clocks, so that the fast view carries the fast corner's
clock-to-output delays and hold at the top is judged on them. The views are
written from the lane's constraints without the input driving cell, whose
delay would otherwise enter every arc of the view. The top's clock tree
balances its registers against the lane's clock-pin latency as the views give
it, and the flat timing run reads both levels' netlists with their own
parasitics to confirm the result across the hierarchy.

Units
-----

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - FMA pipes
     - ``FMA_PIPES`` FP32 FMA pipes (``eri_fp_fma``, four stages, one operation per cycle). Peak is one FMA per pipe and cycle.
   * - Crossbar
     - Operand select from the eight banks to the pipes and the accumulator, and the write path back.
   * - Scratch banks
     - Eight single-port 256x32 banks (``eri_sram_256x32``), 2,048 words.
   * - Sequencer
     - Walks the index tuples of the class from generated tables, interleaves independent chains and keeps the bank reservation table. It is the one control-heavy unit.
   * - Accumulator
     - Pipelined FP32 adder (``eri_fp_add``, three stages) that adds each primitive's targets into the contracted sums.
   * - Coefficient registers
     - The 28 coefficient words and the nine Boys values of the running primitive, and A-B and C-D of the running quartet.
   * - Staging slot
     - One record and, for a primitive, its nine Boys values, held while the current primitive runs.
   * - Test and clocking
     - A BIST engine for the eight banks, a root clock gate and one clock gate for each pipe (``eri_clock_gate``).

The lane holds the next primitive's record and Boys values while the current
one runs, so a primitive never waits for its feed. The set-up of the next
primitive runs on pipe 0 once the last step of the current one has taken its
operands, because both share the one coefficient set. The walk of the new
primitive starts when the set-up is written and the accumulator has read every
target of the previous one, so no early block of the new primitive can
overwrite a word that is still to be read. This costs about 60 cycles per
primitive, under 1% of a (dd|dd) primitive on one pipe, and saves a second
coefficient set. A quartet header waits in the staging slot until the running
quartet has sent its last integral, so the next quartet's first primitive
arrives only after that.

Every data and control port of the lane is registered inside the lane. The
exceptions are ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan
ports. ``res_valid``, ``res_last`` and ``res_data`` leave from an output
register, and ``res_ready`` only selects whether that register and the FIFO
head advance, so its path from the pin is one select in front of flops. The
four-beat output FIFO takes the final results still in the pipes when
``res_ready`` falls, because the HRR issues a final step only while the FIFO
has room for every result in flight.

Hub and west end
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Dispatcher
     - ``eri_dispatch``
     - Takes record beats on ``rec_*``, holds one record, drives ``rec_space`` for each of the four streams, gives each new quartet a lane with no open quartet and routes every later record of that quartet to the same lane by its tag. It sends one record per credit on the lane's feed, followed for a primitive by the Boys values.
   * - Boys unit
     - ``eri_boys``
     - One FMA pipe and the two grid SRAMs (``eri_sram_256x128``), with its own clock gate. It returns K F_m(T) for m = 8 down to 0 as a burst of nine values.
   * - Output FIFO
     - ``eri_outfifo``
     - Two ``eri_regfile_128x64`` side by side, 128 lines of 128 bits, and a descriptor queue in flops that keeps quartet boundaries. A lane holds the FIFO for a whole quartet. It is drained 128 bits per cycle on ``out_*``.
   * - AHB-Lite slave
     - ``eri_ahb``
     - The register map of the interface document, including the grid window and the FMA counters.
   * - BIST
     - ``eri_bist_ctrl``, ``eri_bist_engine``
     - The controller in the west end starts every engine and collects the results. One engine sits in each lane, and in the hub one for the grid SRAMs and one for the FIFO SRAMs, since they differ in width and ports.
   * - TAP
     - ``eri_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS, BIST_CTRL and BIST_STATUS.
   * - Reset and crossings
     - ``eri_reset_sync``, ``eri_sync``
     - The ``rst_n`` synchronizer and distribution registers, and the two-flop synchronizers of the BIST handshake.

Where two requests meet on one resource (an AHB grid access and a Boys
lookup, two lanes finishing together, records of several streams), the
interface document gives the outcome.

Records and results
-------------------

A record is 512 bits, sent as two 256-bit beats with ``rec_first`` on the
first. A contracted quartet is its header record followed by its primitive
records, the last one flagged. The source may interleave up to four open
quartets, one on each stream (tag bits 1 to 0). The lane derives W-P, W-Q,
rho/eta and the recurrence coefficients from each primitive record (see
Coefficients). A record reaches its lane as eight 64-bit feed beats, and a
primitive record is followed by its nine Boys beats. A quartet leaves the
engine as one unbroken sequence of 128-bit beats, starting with a header beat
that names its tag, class, count and lane. The interface document gives every
field and bit position.

Boys unit
---------

The Boys unit evaluates F_m(T) for m = 0 to 8 for each primitive and scales
it by the prefactor K. The method depends on T.

.. list-table::
   :header-rows: 1

   * - T
     - Method
   * - 0 <= T < 32 (and -0)
     - Grid point k = min(round(8T), 255), T_k = k/8. F_8 and exp(-T) from five-term Taylor series about T_k, then downward recursion F_m = (2T F_(m+1) + exp(-T)) / (2m + 1) for m = 7 to 0.
   * - T >= 32, finite
     - F_0 = sqrt(pi/T)/2 from a seed table and two Newton steps for 1/sqrt(T), then upward recursion F_(m+1) = (2m + 1) F_m / (2T). exp(-T) is taken as zero.
   * - NaN, infinite or negative
     - The NaN for every order, and ERROR bit 0 is set.

The grid holds 256 points and eight columns for each point: F_8 to F_12 at T_k,
exp(-T_k) and two columns held at zero. Columns 0 to 3 form one line of the
first grid SRAM and columns 4 to 7 one line of the second, so one lookup reads
both SRAMs once. Software loads the grid over AHB after reset and after every
BIST run, since BIST overwrites it.

The clamp at 255 keeps the index inside the grid for T just below 32, where
round(8T) would be 256. The Taylor step d = T_k - T is at most 1/16 in size
below T = 31.9375 and at most 1/8 between 31.9375 and 32. The truncation error
is about d^5/120 relative for exp(-T), and that times F_13/F_8 for F_8.

.. list-table:: Truncation error
   :header-rows: 1

   * - Range
     - Step
     - F_8, relative
     - exp(-T), relative
   * - 0 <= T < 31.9375
     - at most 1/16
     - 5.3e-9
     - 8.4e-9
   * - 31.9375 <= T < 32
     - at most 1/8
     - 1.0e-9 (F_13/F_8 is about 4e-3 there)
     - 2.9e-7, but exp(-T) is less than 2e-7 of each recursion step there, so it does not show
   * - T >= 32
     - asymptotic
     - 2.3e-7 at T = 32, falling quickly with T
     - taken as zero

In the grid range every error that shows is below 1e-8, well under the FP32
rounding. The asymptotic form is the larger source, about two ulp for F_8 at
T = 32. With FP32 rounding included, the results are expected within about
6e-7 relative of the exact function in the grid range and within about 2e-6
above T = 32, where F_m follows y^(2m+1) and the rounding error of y is
multiplied up. The Boys values are compared bit for bit with the reference
model, and against a double-precision evaluation with a tolerance of 4e-6
relative plus 8 x 2^-149 absolute. The high orders at very large T are
subnormal or zero in FP32, as the exact values are.

A primitive takes 39 operations on the unit's pipe in the grid range (38
multiplies and FMAs and the exact subtraction for d) and 35 above T = 32. The
downward and upward steps are loop-carried, so the unit interleaves enough
primitives to cover its latency. It sustains at least one primitive every 64
cycles, and it delivers the nine values of a primitive to its lane as a burst,
one order per cycle, from m = 8 down to 0.

Lane pipeline
-------------

Every VRR element is a dot product of at most five terms. A pipe computes it as
a chain of FMAs. Each FMA reads one element from the banks and one coefficient
from the coefficient registers, and takes its addend from the chain's previous
result by a bypass at the pipe output. Only the last FMA of a chain writes a
bank. An HRR step is a single FMA with two bank operands. The stage table
below holds for both.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - -2
     - The step is picked from registered slot state (VRR), or its operand reads are chosen (HRR)
   * - -1
     - The issue register (VRR) or the read register (HRR) drives the bank address and the reservations
   * - 0
     - Bank read, bank select in the crossbar and operand register
   * - 1 to 4
     - FMA
   * - 5
     - Write path through the crossbar. The bank is written at the edge that ends cycle 5.
   * - 6
     - No read of that bank can use the edge that begins cycle 6, because a single-port bank cannot read at the edge at which it writes.
   * - 7
     - Earliest dependent bank read (cycle 0 of the dependent step)

Two latencies are fixed. Bank read, bank select and operand register take one
cycle. A result must be readable by the next dependent step at most 7 cycles
after its operands left the banks, barring bank conflicts. The table meets the
limit of 7 exactly and leaves no spare cycle. Cycles -2 and -1 add latency ahead
of the read but not between a result and its reader, since the reader's pick in
cycle 5 already sees the write of that cycle.

If layout needs a write-back register after the crossbar, the bank write moves
to the edge that ends cycle 6 and a bank read of the result to cycle 8. The
register must then forward its word to the operand select, so that a dependent
step that starts in cycle 6 takes the word from the register. The limit of 7
then holds only through that forwarding.

The chain bypass gives the next FMA of a chain its addend four cycles after
the previous one started, so each pipe needs at least four chains in flight. A
pipe has five chain slots with ``FMA_PIPES`` = 1 and four with 2. The walker
decodes each element over two registered stages, and the second stage loads
its chain straight into a free slot, on the lowest pipe that has one. One
chain is loaded in a cycle.

In cycle -2 a pipe picks the step of a slot whose previous step was picked
four or more cycles before, whose source bank is not written in cycle -1 and
which is not blocked. Steps that have waited seven cycles go first. Each slot
keeps the source of its next step in a register and a blocked flag, which is
set while any chain in the slots, in an issue register or in stages 1 to 3
writes that source. The flag is one cycle old when it is used, and it counts
every producer not written by the end of that cycle, so it is exact at the
limit of 7. A producer in stage 4 is not compared, because it writes in the
cycle that a step picked with the flag would read, and the check of the banks
written in cycle -1 already holds that step back. With two pipes, pipe 1 gives
way when both picks read one bank or both last steps write one. The picked
step goes to the issue register, which drives the bank address, the write
reservation and the retire window in cycle -1, so no comparison lies between a
slot and a bank port. The accumulator sees the issued reads from that register
and takes the banks that are left. The reservation table keeps reads,
write-backs and the accumulator's accesses from meeting on a bank in one
cycle.

At most 32 chains are in flight between the oldest chain not yet retired and
the newest one loaded, and the scratch map frees a block only 32 chains after
its last reader.

Every chain result, m = 0 targets included, is written back in cycle 5, because
later VRR steps of the same primitive read the targets. The accumulator runs
its own read, add and write in slots of the reservation table once a target's
last reader has been issued. A target chain issues its last step only while
the accumulator's queue of eight has room for every target in flight. The
room flag is a register, one cycle old at the pick, and a picked step pushes
its target a cycle after the pick, so the flag keeps room for the targets of
three pick cycles, 3 x FMA_PIPES, beyond the queue's count.

The HRR starts only after the last primitive's sums are written. Its walker
produces one step a cycle in program order. The walk position passes two
registered address stages (tuples and component indices, then rows), and the
words (base plus row times width) are formed as the step enters a queue of
five steps. At the top level of a step, the walk visits only the intermediates
that the next level reads, so no cycle is spent on a skipped one. Both
operands of every queued step are read ahead over two read channels into hold
registers, which stay in a fixed place while the step moves up the queue. In
cycle -2 the first channel takes the oldest operand whose bank no write-back
takes in cycle -1, and the second channel the oldest such operand on another
bank. No read looks for its producer in the queue or in the pipe, because
every class puts at least 12 steps between a producer and its first reader
(see HRR in-flight check). A register drives each channel to its bank, and
each channel returns its word on a bus of its own, so a hold register selects
one of two words. The oldest step issues on pipe 0 when both its operands are
held or on the return buses. With two pipes the HRR still runs on pipe 0
alone. The final steps stay in order and stream to ``res_*`` behind a header
beat, so no drain phase holds the banks.

The lane carries two assertions on the bank traffic. No write-back reaches a
word that a pipe or the accumulator read in the six cycles before it, which
holds because a later chain never reuses a word that soon, so such a read came
before the write-back that it needed. No two accesses meet on one bank in a
cycle.

Scratch map
-----------

The banks hold 2,048 words. They contain the contracted sums, the VRR elements
of the running primitive and the HRR intermediates. Records and coefficients
stay in flops, and so do the Boys values while they wait in staging. Once a
primitive starts, its nine Boys values are VRR operands and are counted with
its elements. The counts below follow from the rules in Order of operations
for (dd|dd), the largest class.

.. list-table:: (dd|dd) counts
   :header-rows: 1

   * - Set
     - Words
   * - Contracted sums (e = 2 to 4, f = 2 to 4), live from the first primitive to the HRR
     - 961
   * - VRR elements of one primitive, each computed once, and the nine Boys values
     - 2,330
   * - Targets that later VRR steps of the same primitive read
     - 496
   * - VRR elements live when ket level 4 starts, if each ket level is finished before the next (650 of level 3, 372 of level 2)
     - 1,022
   * - Peak live VRR set of such a schedule with ideal reuse and the chains in flight
     - about 1,026
   * - Sums and peak live VRR set
     - about 1,987 of 2,048
   * - HRR words live at the peak, kets taken one at a time in the bra step
     - at most 1,190

.. list-table:: VRR elements by ket level f
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Elements
     - 210
     - 405
     - 600
     - 650
     - 465

The scratch therefore fits a level-by-level VRR schedule with about 61 words to
spare. A depth-first order keeps far fewer words live (427 by the same count)
but offers the pipes fewer independent chains. The bank map has to place the
words so that the reservation table seldom finds two accesses on one bank.

The lane's schedule generator produces the bank map and the sequencer tables,
and its report lists every class. It frees each block 32 chains after its last
reader, the lane's reuse window. The (dd|dd) row of its report is below.

.. list-table:: (dd|dd) from the schedule generator's report
   :header-rows: 1

   * - Item
     - Words or count
   * - Sums
     - 961
   * - VRR live peak
     - 790
   * - VRR words used, with the sums and a ring of 32 targets
     - 2,023
   * - HRR words used
     - 1,759
   * - VRR FMAs
     - 8,122

Operation counts
----------------

The reference model document lists the FMA count of every class. A lane
issues exactly the operations of Order of operations and no others, so the
FMA_COUNT registers, summed over the lanes, equal the model's count for the
same records.

.. list-table:: (dd|dd)
   :header-rows: 1

   * - Count
     - Value
   * - Coefficient set-up FMAs per primitive
     - 21
   * - VRR FMAs per primitive
     - 8,122
   * - HRR FMAs per quartet (bra step 2,449, ket step 2,844)
     - 5,293
   * - Integrals per quartet
     - 1,296
   * - Accumulator additions per primitive (not FMAs)
     - 961
   * - Boys unit operations per primitive (not lane FMAs)
     - 39, or 35 for T >= 32

Throughput
----------

Peak is one FMA per cycle per pipe, 4 x FMA_PIPES per cycle for the engine. The
testbench's sustained (dd|dd) batch prints ``FIGURE fma_utilization_pct N``,
with

    N = 100 x F / (4 x FMA_PIPES x C)

F is the number of FMAs that the batch needs, from the reference model's
operation count: for each quartet, K times the set-up and VRR FMAs plus the HRR
FMAs. C is the number of cycles from the edge at which the first beat of the
first record is taken to the edge at which the last beat of the last quartet
is taken, both counted. The testbench reads FMA_PIPES from the CONFIG
register. N must reach 85. The batch holds contracted quartets (K of 2 or
more) as well as K = 1. The FMA counters over AHB are a cross-check of F.

On two pipes a (dd|dd) primitive needs 8,143 FMAs, 4,061 cycles for the VRR and
about 11 for the set-up. The HRR of a quartet needs 2,647 cycles. Its last
part, the 1,296 final results at two per cycle, is a stream of 648 cycles (649
with the header) during which the lane holds the output FIFO.

.. list-table:: Ideal cycles per (dd|dd) quartet on one lane, two pipes
   :header-rows: 1

   * - K
     - FMAs
     - Cycles
   * - 1
     - 13,436
     - 6,718
   * - 2
     - 21,579
     - 10,790

The 15% of loss is budgeted as below. The estimates are cycles per quartet on
one lane and their share of its cycles.

.. list-table:: Loss budget, (dd|dd)
   :header-rows: 1

   * - Loss
     - Basis of the estimate
     - K = 1
     - K = 2
     - Budget
   * - Primitive set-up
     - The set-up waits for the previous primitive's last step and runs alone, and the walk waits for the accumulator, about 60 cycles per primitive.
     - 60 (0.9%)
     - 120 (1.1%)
     - 1%
   * - Chain interleave gaps
     - Few independent chains in the first bra levels and at the end of ket level 4, about 40 cycles per primitive. The HRR start, the change from bra to ket step and the end of the stream, about 60 per quartet.
     - 100 (1.4%)
     - 140 (1.3%)
     - 3%
   * - Bank conflicts
     - The VRR uses about 3.3 bank accesses per cycle of 8 (2.6 for the pipes, up to 0.7 for the accumulator), allowed 1% of its cycles. The HRR uses about 5.5 of 8 (two reads per FMA and a write for all but the final results), allowed 3%.
     - 120 (1.7%)
     - 161 (1.4%)
     - 5%
   * - Feed waits
     - Records and Boys values are staged. A lane waits only when its next quartet's header or first primitive arrives after the current quartet ends.
     - 20 (0.3%)
     - 20 (0.2%)
     - 2%
   * - Output FIFO waits
     - A lane holds the FIFO for 649 cycles per quartet. It finds the FIFO held by one of the other three lanes with a probability of about 3 x 649 over the quartet time, and then waits half a stream on average.
     - 90 (1.3%)
     - 56 (0.5%)
     - 4%
   * - Total
     -
     - 345 (4.9%)
     - 407 (3.6%)
     - 15%

The estimate gives about 95% for K = 1 and 96% for K = 2. The output path is
the largest risk, and the first workload run shows its real cost. The FIFO
itself never fills while ``out_ready`` is high, since it is written at 64 bits
and drained at 128 bits per cycle.

The batch also pays once at its start and end, under the feed and FIFO
shares. The first FMA follows the first record by about 120 cycles (header,
primitive record and Boys latency). At worst, lanes that start together wait
0, 649, 1,298 and 1,947 cycles for the FIFO in their first round, and the batch
ends in the same stagger, about 8,000 lane-cycles in all. A batch of 32
quartets per lane, half with K = 1 and half with K = 2, runs about 290,000
cycles and loses about 0.7% to this.

With FMA_PIPES = 1 every cycle count above doubles, the FIFO stream takes
1,296 cycles, and the shares stay about the same. The lane's testbench
measures 96% of peak on its sustained (dd|dd) batch with one pipe. With
FMA_PIPES = 2 the HRR runs on pipe 0 alone, so a quartet's HRR takes its full
5,293 cycles and the same batch reaches about 66% of the two pipes. Two pipes
are kept correct, not fast.

The feed and the Boys unit have ample margin. A (dd|dd) primitive needs 17
feed beats in about 4,070 cycles, and the four lanes together need one Boys
evaluation about every 1,020 cycles against one every 64. The Boys unit sets
the pace only for the smallest classes, such as back-to-back (ss|ss) quartets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 1.111 ns
     - 20 ns, asynchronous to ``clk``
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 1
     - 1
   * - ``capture``
     - 1.111 ns
     - 20 ns
     - 1
     - 0
   * - ``bist``
     - 1.111 ns
     - 20 ns, asynchronous to ``clk``
     - 0
     - 0

``clk`` is the fabric clock, one eighth of the 7.2 Gb/s pin rate of the LPDDR5X
channels, and AHB-Lite runs on it. There is no other clock and no divided
clock. In shift mode both clock pins are driven from the tester's 100 MHz
shift clock. Capture is at speed with one clock domain pulsed at a time, so
``clk`` to ``tck`` paths stay bounded crossings in capture. BIST runs with
``test_mode`` low, because it is started over AHB or the TAP in normal
operation and the SRAM wrappers' test bypass would hide the macros.

``test_mode`` and ``scan_en`` are pins. ``test_mode`` is static in every test
mode, and the TAP does not drive either, so the TAP itself can be scanned. In
``test_mode`` the ``rst_n`` synchronizer is bypassed by the pin and ``trst_n``
is held inactive.

.. list-table:: Timing targets
   :header-rows: 1

   * - Item
     - Value
   * - Setup uncertainty, 3% of the period
     - 33 ps (1.111 ns), 300 ps (10 ns), 600 ps (20 ns)
   * - Hold uncertainty
     - 10 ps
   * - Corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, every mode
   * - On-chip variation
     - 5%

.. list-table:: Port paths
   :header-rows: 1

   * - Interface
     - Budget outside, both directions
     - Left inside at 1.111 ns less 33 ps
   * - ``rec_*``
     - 440 ps
     - 638 ps
   * - ``out_*``, including ``out_ready`` to the output register and FIFO read enable
     - 500 ps
     - 578 ps
   * - ``ahb_*``, including the ``ahb_hreadyout`` and ``ahb_hresp`` decode
     - 560 ps
     - 518 ps

No path runs from an input port to an output port through logic alone. Every
input goes straight into its first register and every output leaves from a
register next to its pin, with two exceptions that the protocols need.
``ahb_hreadyout`` and ``ahb_hresp`` are decoded from the address-phase
registers through a few gates, and ``out_ready`` enables the output register
and the FIFO read directly.

.. list-table:: Crossings between ``clk`` and ``tck``
   :header-rows: 1

   * - Signal
     - Structure
   * - TAP BIST request to ``clk``, acknowledge back to ``tck``
     - Four-phase handshake through ``eri_sync``, idle on both sides in reset
   * - BIST status words and done to ``tck``
     - Words held stable from the end of a run to the next start, qualified by the synchronized done
   * - ``trst_n``
     - Asynchronous reset of the TAP controller, instruction register and BIST request flop
   * - ``rst_n``
     - Asynchronous at the pin, into ``eri_reset_sync``

The handshake and status paths are constrained by a maximum data-path delay of
one ``clk`` period in the ``func``, ``capture`` and ``bist`` modes, because
a synchronizer only needs the word settled before its next sample. Each such
exception states this reason in the constraints.

The ``clk`` pin is at the centre of the north edge, above the hub. Each lane
has its own clock gate at its root and one for each pipe, and the Boys unit has
its own. The test enable of every clock gate is ``scan_en``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``trst_n`` the ``tck`` domain. The
interface document gives what each reset alone does at the ports. Neither
reset alone changes the other domain, starts a BIST run or changes a BIST
status word.

Every ``clk`` flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` passes the two-flop ``eri_reset_sync`` in the west
end and one distribution register for each destination (the hub and west end,
and each lane's ``rst_n`` port), placed next to it. A lane buffers its
``rst_n`` to its flops without a further register, so the lanes and the hub
take the reset on the same edge. This gives the three-edge window that the
interface document states, on assertion and on release. Datapath registers
have no reset. Valid, state and control registers do.

While the ``clk`` domain is in reset, no port accepts a transfer. The AHB
slave's response logic takes the reset as a flag rather than being held in it,
so that it can answer NONSEQ and SEQ transfers with the two-cycle ERROR
response.

IEEE 1149.1 needs ``trst_n`` to reset the TAP with ``tck`` stopped. The TAP
controller, the instruction register and the TAP's BIST request flop use
asynchronous-reset flops with a scan mux in front, and ``test_mode`` holds
``trst_n`` inactive. The rest of the ``tck`` logic takes a copy of ``trst_n``
synchronized to ``tck``. Because the request flop is reset from ``trst_n``, a
product whose ``tck`` never runs never starts BIST from the TAP. The TAP has no
power-on reset of its own, so the chip must hold ``trst_n`` low at power-up.

After a ``clk`` reset the ``clk`` side of the handshake ignores its synchronizer
until the synchronizer holds samples taken after the reset. A request that is
high then is acknowledged without a run, and a new request is taken only after
the request has been seen low. A ``trst_n`` reset lowers the request at once,
and a run already started goes on to its end. The status words and done are
cleared only when a run starts.

After a ``clk`` reset the dispatcher drops beats until the first beat of a
quartet header, and it drops every primitive record whose stream has had no
header since the reset. A stream closes when its last primitive is taken.

Test
----

Scan
~~~~

The design has full scan with mux-D scan flops, stitched in placement order
after the first global placement. Every ``clk`` to ``tck`` crossing and every
partition crossing in a chain passes a lockup latch. The SRAM wrappers have a
test bypass so that the logic around each macro is observable in capture.

.. list-table::
   :header-rows: 1

   * - Chains
     - Structure
   * - Lane
     - ``LANE_CHAINS`` = 24 chains of equal length in each lane
   * - Top
     - 96 chains (``scan_in[95:0]``, ``scan_out[95:0]``). Each is a segment of top flops, a lockup latch, one lane chain, a second lockup latch and its return to ``scan_out``.
   * - ``tck`` segment
     - The ``tck`` flops form their own segment inside one top chain, with a lockup latch at each end.

Every chain must be within 2% of the others at its level, and none may exceed
400 flops. The final counts follow from the synthesized flop count. The lane's
24 chains allow up to 9,600 lane flops, and a lane of 26,000 cells is expected
to hold well under that. The top segments, the ``tck`` segment included, are
balanced so that the 96 full chains stay within 2%. A load of 400 flops takes
4 us at the 100 MHz shift rate. The layout writes the chain definitions, and
the project's scan shift simulation shifts through every chain of the final
netlist and lists each crossing with its latch.

Memory BIST
~~~~~~~~~~~

BIST covers all 36 macros at 900 MHz with March C- (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, r0), first with a solid background and then with a
checkerboard. That is 10 operations per address and background, so a 256-word
macro takes 10 x 256 x 2 = 5,120 cycles. All engines run together, and a run
with its start and collection overhead takes about 5,200 cycles (about 6 us).
Each engine records pass, fail and the first failing address for each of its
macros. The interface document gives the macro numbers and the AHB and TAP
access. A run overwrites every macro and clears the lanes, dispatcher and
output FIFO as a ``clk`` reset does.

A BIST run and a TAP sequence must pass in simulation on the final netlist.

Lane area in release 1.1
------------------------

Release 1.0.1 leaves the lane at 36,523 cells, against the estimate of
26,000. The count by register and by cell kind (run r22) shows that the
excess sits in the storage, not in the arithmetic. The lane has 6,833
flip-flops, and 5,354 of them load under an enable. The kit's flip-flop with
a scan twin has only a QN output, and synthesis keeps each register's stored
polarity for the RTL comparison, so a register bit costs a flip-flop, usually
an inverter behind QN, and for an enabled register a multiplexer (AO32x1) in
front of D. Those three cell kinds make up more than half of the lane.

Release 1.1 takes the area back in three steps, measured one at a time on
the synthesized netlist in the order given. Function, the two latencies of
the lane pipeline, FMA_PIPES = 1 and the locked testbench with its throughput
figures and quartet bounds stay as they are.

.. list-table:: Steps and expected savings (lane, sign-off cell count)
   :header-rows: 1

   * - Step
     - Change
     - Expected saving
   * - 1. Clock gates
     - Synthesis turns register enables shared by 32 bits or more into kit clock gates, in place of one multiplexer per bit. The scan stage puts each inferred gate's test enable on ``scan_en``, so shift clocks every register, as the lane's root and pipe gates already do, and it stops on a gate whose test enable is anywhere else. The top's RTL and synthesis stay as released.
     - 6,449 cells and 642 um2 (180 gates), measured on the 1.0.1 RTL
   * - 2. HRR
     - The in-flight check goes. It compares the ten operand addresses of a read request with the destinations of the five pipe stages, and it can never act under the conditions below. Fields and registers that the HRR copies between its stages are trimmed where the classes bound them.
     - 1,753 cells on the gated netlist (30,082 to 28,329), of which the in-flight check 908 and the queue's producer check 566
   * - 3. Issue slots and sequencer
     - Each slot holds only what its remaining terms need, fields are cut to the ranges that the classes reach, and registers that only repeat another register a cycle later, or pipeline fields that no later stage reads, are removed.
     - 2,348 cells on the gated netlist (30,074 to 27,726)

The savings of steps 2 and 3 are derived on the netlist of step 1 and not on
that of release 1.0.1. After step 1 most lane registers sit behind a clock
gate (in the trial layout below, 768 of the HRR's 855 flops, and 902 enable
multiplexers are left of 3,756), so a register bit that goes saves about one cell, the flip-flop, and
not the flip-flop, multiplexer and inverter that it cost before. From 30,074
cells the lane cannot reach 26,000 with the ranges first written for these
steps (at best 26,574), so the release gives the measured figure and what
holds the rest.

Each step is kept only if it gains at synthesis and keeps the lane's routed
setup slack and hold in every mode and corner, the lane's scan shift and the
bench. Because the top reads the lane's views and scan chains, the top is
then laid out again on the new lane, and the top's scan shift, the power-up
X check and the chip test on the final netlists, flat timing and the IR split
must pass as well. Area-driven mapping off the critical paths was measured
on the gated 1.0.1 RTL, gained 52 cells (0.2%) and is not taken up.

Clock gates
~~~~~~~~~~~

The lane's root gate has its enable tied high, so it stops no clock. A
``clk`` reset and a BIST start clear the lane through the synchronous clear
``run_n`` (``rst_n`` low, or the registered BIST start, which is high for
exactly one cycle). A register with a clear behind an inferred gate would
keep its value if the gate's enable were low in that cycle. In the trial
layout below none of the 572 flops with a clear sits behind an inferred gate,
and the 5,080 gated flops have no clear. Each step's netlist must show the
same, because steps 2 and 3 regroup registers. The sign-off command's rtl
check proves every register's reset against the RTL, and the bench runs on
the netlists (``reset_clk``, ``bist_ahb``, ``bist_tap``) show the clear in
operation.
Equivalence is proved with ``scan_en`` low, so it cannot see a test enable
left off ``scan_en``. The scan stage's own check covers that, and
``make scan-gate-selftest`` shows it failing on a planted gate.

The trial layout of the gated 1.0.1 RTL (commit 2177096) built the tree with
21 ps of skew at placement. The sign-off command's size, structure, equiv,
rtl, crossings, electrical, slack, clocks and gatesim checks passed on it,
with +46.3 ps of setup slack at SS and +11.8 ps of hold at FF (the flow's own
extraction gave +37.6 ps and +12.8 ps, and the ECO stage changed no cell).
The worst clock gating check is +128.6 ps, and ``res_ready``, which now
drives the gate of the output register, has +526.7 ps. The lane's scan shift
passed on all 24 chains. The power-up X check and the chip test passed with
the release 1.0.1 top netlist around the gated lane. The top's scan chains
must be stitched again, because the lane's chains now leave on other
``scan_out`` pins, and with the released top chains 92 of the 96 chains fail
the scan shift.

HRR in-flight check
~~~~~~~~~~~~~~~~~~~

A step enters the five-step queue in program order and issues on pipe 0 at
most once a cycle. A reader that is d steps behind its producer is therefore
in the queue no sooner than d - 4 cycles after the producer issued. Its word
is written at the end of pipe stage 6, so a read chosen 6 or more cycles after
the producer issued is safe. The check can act only for d of 9 or less, and
the least d over the 27 classes with an HRR is 12 (bench guide). This holds
for every contraction depth, since the HRR starts after the last sums are
written, and for FMA_PIPES = 2, since the HRR then still runs on pipe 0 alone.
The queue's compare of each operand with the destinations of older queued
steps is removed for the same reason, because a producer and its reader share
the queue only for d of 4 or less. In general the check is redundant while::

   d_min >= HQ + 5 + w

with HQ the queue depth and w = 1 if a write-back register after the
crossbar delays the bank write (see Lane pipeline), else 0. With d_min = 12,
HQ = 5 and w = 0 there are two steps in hand. A change to the queue depth,
the issue rate or the write stage must check this again. The lane's
assertion that no read of a word falls in the six cycles before its
write-back stays, and it is the check of this condition in every bench run.

Issue slots and sequencer fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Field ranges are taken from the schedule generator's report over all 36
classes, not from (dd|dd) alone. A field that wraps keeps its width. The
chain number ``seq`` keeps 6 bits, twice the reuse window of 32 chains,
because the window test compares a 6-bit difference against 32 and a 5-bit
number would never close the window. The ``retired`` marks are indexed by
``seq`` modulo 32, since a chain loads only within the window of the retire
pointer and the pointer never passes a chain that has not retired. Two lane
assertions check both in every bench run.

Measured result
~~~~~~~~~~~~~~~

.. list-table:: Lane at synthesis with the release 1.1 settings (synthesis summary)
   :header-rows: 1

   * - RTL
     - Cells
     - Flip-flops
     - Cell area (um2, before scan)
   * - release 1.0.1, no clock gates
     - 36,523
     - 6,833
     - 5,037.4
   * - release 1.0.1 with step 1
     - 30,074
     - 6,833
     - 4,395.5
   * - steps 1 and 2
     - 28,321
     - 6,774
     - 4,238.0
   * - steps 1 to 3
     - 26,658
     - 6,299
     - 3,980.5
   * - third round of steps 2 and 3, RTL freeze (7b5a5c9)
     - 26,423
     - 6,244
     - 3,958.0

The third round took the stream count from the integral count and formed the
HRR's words on the way into its queue, which removed the word-stage register.
The lane ends 423 cells, or 1.6%, above the estimate of 26,000, after three
attempts of different kinds (clock gates in synthesis, the HRR, the issue and
sequencer storage), each measured. What holds the rest:

- Storage that the function needs. Of the 6,244 flip-flops, the staging slot
  holds 701, so that a primitive never waits for its feed, and the
  coefficient set, the Boys values and the quartet geometry hold 1,408. Behind
  their clock gates they still cost a flip-flop and mostly an inverter each.
- The arithmetic: the FMA pipe's 4,086 cells and the accumulator's adder with
  1,143, whose results must stay those of the model bit for bit.
- Test logic: the eight bank wrappers' capture logic (1,232 cells) and the
  BIST engine (791).
- Smaller structures that were measured and dropped because they broke
  locked bounds: four issue slots in place of five (586 cells) and an HRR
  queue of four (751 cells) take (dd|dd) quartets over their cycle bounds.
- Narrower gate groups (8 to 24 bits, 263 to 692 gates) and area-driven
  mapping gave 26,750 to 27,529 cells on the same RTL, no better than 32-bit
  groups. Synthesis itself moves untouched units by 100 to 170 cells from one
  build to the next.

The die outlines were derived again from these counts at 52% starting
utilization, as in the section Strip size, and are given in the section
Outline at RTL freeze.

Floorplan
---------

The outline is a 5:1 strip with its long axis east-west, set by the quartet
prefetcher on the north long edge and the Fock-build unit on the south. From
west to east it holds:

1. the west end, with the AHB slave, TAP, test control, BIST controller and reset synchronizer,
2. lane 0,
3. lane 1,
4. the hub,
5. lane 2,
6. lane 3.

Lanes 2 and 3 may be mirrored so that the same lane edge faces the hub. No
macro is rotated by 90 degrees.

Strip size
~~~~~~~~~~

Each partition starts at 52% utilization: standard cells with scan, plus
macros, over the partition's core. With a the average cell area,

    A_lane = (26,000 a + 8 x 8.36 x 42 um2) / 0.52

    A_top = (15,000 a + 2 x 16.72 x 84 um2 + 2 x 8.36 x 33.6 um2) / 0.52

The macros take 2,809 um2 in a lane and 3,371 um2 at the top. A first estimate
takes the strip from the total area A = 4 A_lane + A_top, with height
sqrt(A/5) and width 5 times the height.

The lanes are shorter than the strip by the channels along the north and
south edges, and that channel area is in neither partition's figure. The
strip therefore has to hold 4 A_lane + A_top plus the channel area. With
channels of c = 10 um along each long edge of the lanes and 10 um between
adjacent lanes, the height H solves

    5 H^2 = 4 A_lane + A_top + 2 c x 4 A_lane / (H - 2c) + 2 x 10 um x H

.. list-table:: First estimate
   :header-rows: 1

   * - Average cell area
     - 0.10 um2
     - 0.15 um2
   * - A_lane
     - 10,402 um2
     - 12,902 um2
   * - A_top
     - 9,367 um2
     - 10,809 um2
   * - Strip from 4 A_lane + A_top alone
     - 101 x 505 um
     - 112 x 559 um
   * - Strip with the channels
     - 112 x 558 um
     - 122 x 612 um
   * - Lane, width x height
     - 114 x 92 um
     - 126 x 102 um
   * - Width left for the west end and hub
     - 84 um
     - 88 um

Without the channel area, 10 um channels would leave each lane 81 um tall and
128 um wide at 0.10 um2 per cell, and the four lanes alone would take 514 um
of a 505 um strip. The synthesized cell counts and their real average area
replace these figures in the first floorplan, which fixes the strip's height
from the total area with the channels and the 5:1 ratio.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The synthesized counts replace the first estimate. A lane has 36,523 cells
(5,770 um2 of cells with scan after routing) and its eight banks. At 52%
starting utilization its core is 133.06 x 120.69 um and its die, with a
1.08 um margin, is 135.22 x 122.85 um (16,611 um2). The lane was placed at
53.4%. The top's own 18,136 cells and its four SRAMs fill the west end and
the hub. With four lanes, 10 um channels and the 5:1 ratio, the strip is
698.98 x 142.85 um (99,849 um2, 4.89:1). This is the die outline of
``eri_top``, and its area is the figure ``die_area_um2`` of sign-off.

The RTL was frozen at commit 25a5517. One change came after the freeze: the
BIST controller's status words (done, fail, first failing addresses and the
TAP-origin bit) took no reset, so after power-up a read of BIST_STATUS over
AHB or the TAP could show done with random fail bits for a run that never
took place, and a tester that polls done before its first START would log a
false memory failure. They now clear on a ``clk`` reset (design review,
finding L1). The change is in the top only; the lane's RTL and layout are
unchanged, and the top's outline stayed as given below for release 1.0.1.

Release 1.1 froze the RTL again at commit 7b5a5c9, after the area steps of
the section Lane area in release 1.1. The lane's 26,423 cells with scan and
its eight banks give a core of 122.90 x 113.13 um at 52% and a die of
125.06 x 115.29 um. The strip plan then asks for a 674.95 um strip at 5:1.
The top's own regions, each sized at 52% from its placed cells, need only
659.02 um, and widening the west end to 675 um would leave the top's own
logic at 39%, below the floorplan check's 40%. The top's outline is therefore
the width that its regions need, 659.02 x 135.29 um (aspect 4.87, own logic at
45.7%), with 10 um channels as before.

.. list-table:: Die outline
   :header-rows: 1

   * - Level
     - Release 1.0.1
     - Release 1.1
   * - ``eri_lane``
     - 135.22 x 122.85 um, 16,611 um2
     - 125.06 x 115.29 um, 14,419 um2
   * - ``eri_top``
     - 698.98 x 142.85 um, 99,849 um2
     - 659.02 x 135.29 um, 89,158 um2

Hub columns
~~~~~~~~~~~

The grid SRAMs are 84 um tall, so the hub is laid out in two columns rather
than stacked. One column holds the two grid SRAMs side by side at full height
with the Boys unit beside them. The other holds the dispatcher in the north,
below the record pins, and the two FIFO SRAMs (33.6 um tall) in the south,
above the integral pins. The grid column needs 84 um plus its halos, which
leaves 28 to 38 um of the strip's height, and the channels pass above and
below it. The floorplan script checks each column's macro height plus halos
and channels against the strip height. The hub's BIST engines sit next to
their macros, so that only their control and results run to the west end.

The two FIFO SRAMs stand back to back with their pin edges outwards. The
floorplan centres the pair in its column on the 0.432 x 2.16 um macro grid,
snapped west where the centre falls between grid points. The grid is a
multiple of the site, the row and the M3 to M5 track pitches, so every FIFO
pin lies on an M4 track and the pins keep the same place against the tracks
and sites wherever the pair stands on the grid. The pins can be reached on
M4 only, because the SRAM's wide M4 obstruction starts 0.1 um inside the
edge and a via on a pin comes within 72 nm of it. M5 and M6 are barred for
0.4 um beside each pin edge, and rows are kept 5 um clear of it, so that the
router has room to take every pin out on M4. Do not move the pair off the
centre to clear router markers at these pins: the router's early passes
leave markers there at every grid position, and its last repair clears them
(run r13).

Lane layout
~~~~~~~~~~~

In each lane the eight banks stand in one row along the lane's north edge, as
four back-to-back pairs. The pins face outward from each pair, into three pin
channels between the pairs and the lane's edges at both ends. The row is
8 x 8.36 = 66.9 um wide before the pin channels. The FMA pipes and the crossbar
sit below the bank row, and the sequencer, coefficient registers and
accumulator below them. Feed pins are on the lane's north edge and result pins
on its south edge, so data flows north to south as it does through the block.

Channels
~~~~~~~~

No top-level signal can pass east-west over a lane, because the lanes use M1
to M6, M7 is vertical and M8 and M9 carry power only. The top therefore has a
horizontal channel along the north edge of the lanes (feed buses west and
east, scan-in, the AHB register bus, the BIST signals and the FMA issue
counts) and one along the south edge (result buses, scan-out). Channels
between partitions are at most 10 um. The north channel is fullest over lane
0, with about 300 to 340 signals, against 208 M4, 156 M6 and 277 M2 tracks in
10 um, so it is planned at the full 10 um. Over the hub the top routes on M5
to M7 above the macros, which block M1 to M4.

West end and hub
~~~~~~~~~~~~~~~~

The AHB slave, the TAP and the BIST control sit at the west end, and the grid
SRAMs, the dispatcher and the output FIFO at the hub, 260 to 300 um away
across lanes 0 and 1. Buffered, one crossing took 150 to 210 ps at SS in
revision 3's layout, so a signal may cross only once in a cycle, with logic at
one end at most. Revision 3 broke the rule in the grid request, which the
slave decoded and multiplexed at the west end while the Boys unit used it at
the hub, and the tools split the decode between both ends: its worst path
crossed four times (record r29). Revision 4 keeps every class of signal to one
crossing:

.. list-table::
   :header-rows: 1

   * - Signal class
     - Direction
     - Structure from revision 4
   * - Grid request (valid, write, index, write data)
     - west to hub
     - A register in the slave, then a register beside the grid SRAMs (``grid_hub_*``, loaded in every cycle) in front of every grid input of the Boys unit. Grid reads take two more wait states.
   * - Grid read word
     - hub to west
     - The Boys unit's ``grid_word`` register to the slave's ``read_data``, through the read-data multiplexer alone, whose select comes from west-end registers.
   * - BIST START clear of the dispatcher and output FIFO
     - west to hub
     - The start is computed at the west end and leaves through a buffer of its own (``u_bist.u_clear_start``), then enters each of the 90 cleared registers through a kit AND2 or OR2 directly in front of it, so no cone from a port or from local state contains the wire.
   * - Reset of the BIST control
     - within the west end
     - A distribution register of its own (``west_rst_n``), beside the hub's and the lanes'.
   * - End of the hub's BIST engines
     - hub to west
     - Combined beside the engines, then registered in the BIST control.
   * - ``bist_active``, ``hub_start``, ``lane_start``
     - west to hub
     - Registers at the west end; logic at the hub only.
   * - STATUS and ERROR samples, FMA issue counts
     - hub to west
     - Logic at the hub only; registered at the slave.
   * - BIST fail bits and first failing addresses
     - hub and lanes to west
     - Engine registers, collected into the BIST control's registers.

Two placement rules keep the structure in the layout. The west-end units
stay in a region of their own. After global placement, the cells of the
hub's grid request register and of the hub's two BIST engines that stand
outside the hub are moved to its nearer edge, because placement by wire
length had put some of them at the west end, where their paths crossed
twice.

The strip check (``make strip-check``) reads the worst 2,000 paths of every
mode at SS from the routed top and fails any that runs between the west end
and the hub more than once.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``rec_*`` and ``rec_space`` (263 pins) over the dispatcher column, ``clk`` at the centre
   * - South
     - ``out_*`` (132 pins) over the FIFO column
   * - West
     - ``ahb_*`` (114), JTAG (6), ``test_mode``, ``scan_en``, ``scan_in[95:0]``, ``scan_out[95:0]`` and ``rst_n``, 315 pins in all
   * - East
     - none

Power
-----

The top's grid uses M8 (horizontal) and M9 (vertical) straps on the 50 um bump
grid, with VDD and VSS bumps alternating. It joins each lane's M6 power pins
by via stacks through M7. Each lane's grid ends on M6. A strip 112 to 122 um
tall has two rows of bumps, 11 or 12 along its length, and each lane lies
under two or three bump columns.

The heaviest draw is a (dd|dd) batch with all four lanes at full rate, and its
power comes from the workload run's activity. The static IR-drop limit is 3%
per rail at 1.25 times that power. Drop is linear in current, so at the batch
power the limit is 2.4%, shared as 1.6% at the top and 0.8% inside a lane,
since the drops of the two levels add. The IR analysis uses the batch power
with these two limits.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram7_256x32``
     - 1.5 mW
     - 32
     - 48 mW
   * - ``fakeregfile_128x64``
     - 2.5 mW
     - 2
     - 5 mW
   * - ``fakeram_256x128``
     - 4.0 mW
     - 2
     - 8 mW

Layers and cells
----------------

Lanes route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. SLVT cells are at most 25% of the cells of each level, so the block as a
whole stays within the chip's leakage budget. RVT and LVT are free.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after tape-out can be
mended in the metal masks alone. A spare sits among the logic with its inputs
on a tie cell and its output open, and a metal revision rewires it into the
logic it mends.

Mix
~~~

A logic fix mostly gates, inverts or selects a signal, or ORs a term into a
register's input. Each cluster holds the cells for one or two such fixes:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``INVx2``
     - 2
     - a term's other polarity, a select's complement
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater that carries a distant net into reach
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating in either polarity (De Morgan forms of AND2 and OR2)
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - clearing or setting one register input
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - a two-term condition in one stage
   * - ``AO22x1``
     - 1
     - a 2:1 multiplexer with an inverter on the select, since the kit has no MUX2 cell
   * - ``XOR2x1``
     - 1
     - a polarity or parity change
   * - ``DFFHQNx1``
     - 2
     - a missing pipeline stage or state bit
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

The combinational spares are LVT, as fast as the logic they join, and carry
``dont_touch``, so that no repair or resizing removes them. The flip-flops are
left free, because a ``dont_touch`` flop stops the tree builder once a fix
puts its clock on the tree. Their D and clock pins are tied low like every
other spare input, so they draw no clock power, and a fix that uses a flop
joins its clock pin to the nearest leaf net of the tree. A first layout had
their clocks on ``clk``: the lane's tree then took the 44 spare flops as sinks besides its 6,252 registers and read
233.8 ps of insertion delay at SS, against 217.2 ps with the clocks tied, and
the lane drew 0.08 mW more. They are plain flops, kept out of every scan chain: the chains
hold exactly the scan flops that the flow swapped in, and the floorplan check
fails a chain that lists a spare. A spare flop that a fix uses is therefore not
scanned. The cluster's 19 cells take 2.1 um2. At the top, the flops of the
west end and the hub are clocked through a spare clock gate instead (see
Clocked spare flops at the top).

Reach and spacing
~~~~~~~~~~~~~~~~~

A fix moves a signal from its place to the nearest cluster and back, so the
spacing follows from the detour that a path can absorb. At SS a ``NAND2x1``
drives about 5.1 ps per fF and a ``BUFx2`` about 2.5 ps per fF, and the
platform's signal wire has 0.173 fF and 32 ohm per um. A detour of d um adds
about 30 ps for the spare itself, 0.88 d ps for the spare driving its d um,
0.44 d ps for the upstream driver driving its extra d um, and 0.0028 d² ps
for the wire's own delay. Taking 100 ps at SS, 9% of the 1.111 ns period, as
the most that a control path may give up, d is about 50 um. This reach holds
between a spare and the pins that it drives, and between a spare and the
nearest pin of each net that it takes. A net farther away is brought into
reach through a buffer spare.

The count then sets the spacing. Clusters stand on a regular grid of 20 um in
the lane, on the free sites among the logic. A grid point on a macro or its
halo moves off it by up to a quarter of the pitch, or is dropped. A cluster is
then added at the free point farthest from all others until every free point
lies within the reach. The lane needs no such cluster. The stage reports the
largest distance that remains. The top places its clusters by region instead
(see The top's clusters).

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Area
     - Share of the routed level's cells
     - Farthest free point
   * - ``eri_lane``
     - 20 um
     - 22
     - 396
     - 46.8 um2
     - 1.20% of 33,126
     - 41.1 um
   * - ``eri_top``
     - by region
     - 39 (7 west end, 16 hub, 16 channels)
     - 735
     - 83.4 um2
     - 1.96% of 37,570
     - 50.0 um

The shares count every placed cell of the routed level, taps included and fill
and decap left out. The chip's four lanes carry 1,584 spare cells. The
floorplan check's utilization includes the spares and also gives the level
without them. The starting utilization stays measured at the floorplan on the
synthesized netlist, before any spare exists.

The top's clusters
~~~~~~~~~~~~~~~~~~

Revision 2 showed where the top's fixes fall. Every fault of its review lay in
control logic, two at the west end (the AHB slave and the BIST status) and one
in the hub (``out_valid``). The largest, M3, needs a gate on each of the 32
read-data bits of the slave. The 30 um grid of release 1.2 gave the west end
four clusters with four AND2, eight NAND2 and eight NOR2, and only ten of these
lie within reach of all 32 read-data flops, so M3 waits for an all-layer
revision. The grid and its fill also put 19 of the 33 clusters into the
channels between and around the lanes, where no top logic lies.

The top's spare stage therefore sets the density from the control logic, as
global placement has placed it. The core is divided into three regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Extent
     - Control logic
     - Clusters
   * - West end
     - from the core edge to lane 0
     - AHB slave and register file (``u_ahb``), TAP (``u_tap``), BIST control (``u_bist``)
     - as many as an M3-sized fix needs, at least one for 500 placed control cells, with six more gates each (see Reach of an M3-sized fix)
   * - Hub
     - between lanes 1 and 2
     - dispatcher (``u_dispatch``), output FIFO (``u_outfifo``), Boys control (``u_boys`` without ``u_fma``, ``g_thread`` and ``g_grid``)
     - one for 500 placed control cells
   * - Channels
     - north and south of the lanes, between them and at the east end
     - none
     - only what the reach needs

The Boys unit's FMA, thread words and grid SRAM wrappers are datapath and do not
count. The control cells of each region are split at the median of the longer
side of their extent until each part holds its share, and a cluster is placed
at the centroid of each part, moved off a macro halo where needed. Dense logic
therefore gets clusters closer together. The lane's fill then adds a cluster at
the free point farthest from all others until every free point lies within the
reach, which places clusters only in the channels and in the corners of the
hub that the control logic leaves empty. The channels still take 16 clusters,
because their narrow strips along 500 um of lanes need that many for the reach
alone. The stage reports the control cells, clusters and cells of each region,
and the floorplan check gives the spares of each region, the lanes' own
included, on the placed and routed level. Revision 3's top, placed and routed
again from the spare stage with the west end taken from the fix (8 um pitch),
gives:

.. list-table::
   :header-rows: 1

   * - Region
     - Control cells
     - Clusters
     - Spare cells
     - Share of the routed top's 37,570 cells
   * - West end
     - 2,969
     - 7 (from the fix)
     - 175
     - 0.47%
   * - Hub
     - 7,369
     - 16 (1 from the fill)
     - 304
     - 0.81%
   * - Channels
     - none
     - 16
     - 256
     - 0.68%
   * - Lanes' own
     -
     - 4 x 22
     - 4 x 396
     - 1.20% of each lane's 33,126

Reach of an M3-sized fix
~~~~~~~~~~~~~~~~~~~~~~~~

A fix the size of M3 takes a gate on the D input of each of the 32 flops of
``u_ahb.read_data`` and one register. Each gate must lie within the 50 um reach
of the flop that it drives. After global placement the 32 flops stand in a
column about 3 um wide and 18 um tall (x 10 to 13 um, y 51 to 69 um), and the
west end is 18 um wide. A west-end cluster therefore serves every bit only when
its centre lies between about 22 and 98 um in y, two thirds of the region's
height.

A gate of the fix is an ``AND2x2``, or an ``AO22x1`` with its B pins left
tied low, which the ECO maps as an AND2. A NAND2 with an inverter behind it
also maps, but it adds a second cell's delay to read data paths that have
little in hand, so the count leaves it out. The gate that loads the added
register may also be a ``NOR2x1`` on the complements of its sources. These
are ``u_ahb.reset_seen`` and ``u_ahb.in_reset`` in revision 4, and were
``u_ahb.in_reset`` and ``hub_rst_n`` in revision 3, on whose layouts the
figures below were taken.

The count is taken from the nets of the fix, with the measure that the ECO
uses for reach: the distance from a spare's centre to the nearest cell on a
net, spares aside. A gate on bit n must lie within reach of the present D net
of ``read_data[n]`` and of its flop, which the new net joins. The added
register takes a spare flop behind a clock gate that a free inverter of its
cluster can enable, within reach of all 32 flops, and its own gate must lie
within reach of the flop, of both sources' own output nets and of all 32
flops, as the ECO places it. The
floorplan check counts the free spares within reach of each of these 67 nets,
assigns distinct spares to the 33 gates and the flop, and fails where a net
has none or the assignment leaves a gate out. It prints the smallest counts
and the clusters used:

.. list-table::
   :header-rows: 1

   * - Layout
     - Fewest gates in reach of a net
     - Clocked flops in reach
     - Gates assigned
     - Check
   * - release 1.3, routed
     - 20
     - 10
     - 25 of 33
     - fails
   * - west end from the fix, placed
     - 21
     - 14
     - 33 of 33
     - passes
   * - west end from the fix, routed
     - 27
     - 14
     - 33 of 33
     - passes

The fewest counts fall on the 32 flops' D nets in release 1.3 and on
``hub_rst_n``'s net in the re-run, where the other nets have 42 each. On
release 1.3 every net has spares within reach, but the six clusters stand over
the west end's whole height, and those within reach of the read-data column
hold too few AND2 and AO22 for 33 gates. The ECO, which then took only the
nearest spare of each form, missed five gates there (eco guide, section Result
on the final layout).

The spare stage therefore takes the west end's clusters from the fix. A
west-end cluster carries four ``AND2x2`` more than the base mix, and a
``NAND2x1`` and a ``NOR2x1``, so it holds six one-cell gates. The fix's 33
gates with a quarter more for a second fix need seven clusters. The 32 flops
and the drivers of their D nets are split at the median as the control cells
are, and a cluster is placed at the centroid of each part. Clusters closer
than 8 um are spread at that pitch along the register's column, about their
mean. The region keeps at least
one cluster for 500 control cells (six for its 2,969), which the seven already
meet, so every west-end cluster now stands at the slave's read data, and the
fill still brings every free point of the west end within reach. The added
register's gate must also reach a pin of each source's output net, and in
revision 3 ``hub_rst_n`` lay 50 um or more north of the column. Where no cluster
reaches both, the cluster nearest the farthest source moves halfway from the
column's centre to that source's nearest pin. The stage prints the fix's count
of one-cell gates and flops within reach of every flop and D net, and fails
below 33 and 1.

The pitch matters for timing. Revision 3's top was placed and routed again
from the spare stage, from the same global placement. With the clusters 4 um
apart, crowded into the slave's logic, the ECO stage ended with setup missed
by 43.6 ps at SS into the grid SRAM wrapper's ``bypass_q`` (43 endpoints).
Release 1.3's stage gives 1.3 ps there, and the 8 um pitch 10.0 ps. These are
single runs, and the margin has not been studied further.

The check shows that distinct spares exist for the fix, and the ECO then maps
gate by gate. It takes for each gate the nearest free spare of each form that
reaches the gate's pins and inputs, so it can still miss where the gates
taken first use up a region that a later gate needs alone.

Clocked spare flops at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop with its clock tied low needs a new clock connection when a fix
uses it, and joining it to a leaf of the tree changes the tree's sinks and its
timing. Each west-end and hub cluster therefore holds a spare clock gate,
``ICGx1_ASAP7_75t_R`` (the lane's clock gate cell). Its clock pin is on
``clk``, its enable and test enable are on the cluster's tie-low net, and its
gated clock drives the clock pins of the cluster's two flops. The tree builder
takes the gate as a sink, and the gate alone drives the gated branch
(``spare_<cluster>_gclk``). The timer sees the enable held low, so the branch
carries no clock and the flops draw no clock power. A fix that uses a spare
flop drives the enable high in metal, through a cluster ``INVx2`` whose input
is moved onto the tie-low net, and the test enable stays tied. The tree's
cells, places and sinks do not change. Repair after the tree and the sign-off
command's slack and electrical checks accept the gates.

Channel clusters keep their flops' clocks tied, as the lane does. With a gate
in every cluster, the branches into the channels made the tree about 60 ps
deeper at the output FIFO's SRAMs. Hold repair on the ``out_ready`` port then
added eight buffers in front of the SRAMs' ``ren_in`` and took 95 ps of its
setup slack. The cost was measured after the tree and its repair, at SS in the
functional mode with placement parasitics and the flow's default activities,
each layout from the same global placement:

.. list-table::
   :header-rows: 1

   * - Spare flops
     - Clock gates
     - Tree buffers
     - Insertion delay at the top's flops
     - Clock power
     - Setup at the FIFO SRAMs' ``ren_in``
   * - all clocks tied
     - 0
     - 291
     - 392.0 to 409.1 ps
     - 1.858 mW
     - +132.7 ps
   * - west end and hub clocked (the flow)
     - 23
     - 466
     - 379.4 to 403.9 ps
     - 2.133 mW
     - +124.6 ps
   * - every cluster clocked
     - 40
     - 432
     - 435.1 to 462.7 ps
     - 2.312 mW
     - +38.0 ps

The clock power is the timer's clock group, the tree's buffers and gates
(``make clock-cost``). The 23 gates cost 0.28 mW of clock power (15% of the
top's tree, 0.14% of the chip's 191 mW), and the insertion delay stays within
the tree builder's spread between layouts, which also gives the buffer count
(release 1.2 built 360 buffers for the same sinks).

The routed top agrees. With the sign-off command's parasitics the tree reaches
the top's registers in 349.9 to 413.1 ps at SS with 63.2 ps of skew, against
386.0 to 446.0 ps and 60.0 ps in release 1.2, and 46 spare flops stand behind
tied gates without a clock edge. The sign-off command's power check on the
workload gives 1.90 mW of clock power against 1.62 mW in release 1.2, and the
top draws 191.61 mW with its four lanes against 191.36 mW. The lanes' 161.06 mW
in that sum is release 1.2's, since the lane is unchanged and a power check
run alone counts the lanes at their Liberty power only.

The setup slack at the output FIFO's ``ren_in`` (an estimate, since the SRAMs'
views are typical only) fell from +153.1 ps in release 1.2 to +94.6 ps at SS.
The path starts at the ``out_ready`` port, whose budget counts from a register
of the built tree. With placement parasitics, that register now sees its clock
35 ps after the SRAMs' read clock instead of 62 ps, so hold repair put four
buffers on the path instead of two, which cost 64 ps of data delay. Setup into
the top's flip-flops rose from +58.1 ps to +67.8 ps.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Capacity
     - Margin
   * - FMA result to dependent bank read
     - 7 cycles
     - 7 cycles
     - none
   * - Scratch words, (dd|dd) level-by-level VRR with the sums
     - about 1,987
     - 2,048
     - about 61 words
   * - Scratch words, (dd|dd) HRR with kets taken one at a time
     - at most 1,190
     - 2,048
     - 858 words
   * - Boys unit, pipe cycles per primitive
     - 39
     - 64
     - 25 cycles
   * - Boys evaluations for four (dd|dd) lanes
     - one per 1,020 cycles
     - one per 64 cycles
     - 16 times
   * - Utilization, (dd|dd) estimate
     - 85%
     - 95% (K = 1), 96% (K = 2)
     - 10 to 11 points
   * - Grid column height
     - 84 um plus halos
     - 112 to 122 um
     - 28 to 38 um less halos
   * - Bank row width in a lane
     - 66.9 um plus three pin channels
     - 114 to 126 um
     - 47 to 59 um for the pin channels and ends
   * - North channel, signals over lane 0
     - 300 to 340
     - 641 tracks on M2, M4 and M6 in 10 um
     - about half the tracks free
   * - West edge pins
     - 315
     - 112 to 122 um of edge
     - 0.36 to 0.39 um per pin
   * - Scan chain length
     - lane flops / 24 plus a top segment
     - 400 flops
     - from the synthesized flop count

Order of operations
-------------------

This section fixes the arithmetic that the reference model and the RTL share
bit for bit.

Every operation is an IEEE 754 binary32 operation with one rounding to
nearest even. Subnormal numbers are kept. A NaN result is always the quiet
NaN 0x7FC0_0000. The operations are ``fma(a, b, c)`` (a times b plus c, one
rounding), ``mul(a, b)``, done as ``fma(a, b, -0)``, and ``add(a, b)``, done by
the accumulator's adder. Constants are the binary32 values nearest to the
numbers written. The results depend only on the order given here, never on
the schedule.

Cartesian components of a shell of momentum L are listed with the x power
descending and then the y power descending. For a tuple a, the direction i(a)
is the first of x, y, z whose power is not zero, and a - 1_i lowers that power
by one.

Boys function
~~~~~~~~~~~~~

For each primitive the Boys unit returns K F_m(T) for m = 0 to 8.

T that is NaN, infinite or negative (not -0) gives the NaN for every order and
sets ERROR bit 0.

For 0 <= T < 32, the grid point is k = min(floor(8T + 1/2), 255), computed
exactly from the bits of T, and the grid row holds G_j = F_(8+j)(k/8) for
j = 0 to 4 and E_k = exp(-k/8). With d = add(k/8, -T) (exact):

1. u4 = mul(d, 0.25), u3 = mul(d, 1/3), u2 = mul(d, 0.5)
2. s = fma(G_4, u4, G_3), s = fma(s, u3, G_2), s = fma(s, u2, G_1), F_8 = fma(s, d, G_0)
3. p = fma(1/24, d, 1/6), p = fma(p, d, 0.5), p = fma(p, d, 1), p = fma(p, d, 1), E = mul(E_k, p)
4. t2 = mul(T, 2)
5. for m = 7 down to 0: F_m = mul(fma(t2, F_(m+1), E), r_m), with r_m = 1/(2m + 1)
6. for m = 8 down to 0: out_m = mul(K, F_m)

For T >= 32 (finite), with y0 a seed for 1/sqrt(T):

1. h = mul(T, 0.5)
2. twice: q = mul(y, y), n = fma(-h, q, 1.5), y = mul(y, n)
3. F_0 = mul(y, sqrt(pi)/2)
4. v = mul(mul(y, y), 0.5)
5. for m = 0 to 7: F_(m+1) = mul(F_m, mul(v, 2m + 1))
6. for m = 8 down to 0: out_m = mul(K, F_m)

The seed is taken from a table of 128 entries indexed by the exponent parity
and the top 6 fraction bits of T. Write T = 2^e (1 + f). Let j = e mod 2 and q
the top 6 bits of f. The entry is S = round(256 / sqrt(2^j (1 + (q + 0.5)/64)))
/ 256, and y0 = S 2^(-(e - j)/2). The table is generated with the reference
model and included in the RTL.

Coefficients
~~~~~~~~~~~~

At the start of each primitive the lane forms, from P-A, Q-C, P-Q, hz =
1/(2 zeta), he = 1/(2 eta) and rz = rho/zeta of its record, for i = x, y, z
and in this order:

1. WP_i = mul(-rz, PQ_i)
2. WQ_i = fma(-rz, PQ_i, PQ_i)
3. re = fma(-rz, 1, 1)
4. hze = mul(rz, he)
5. a3_1 = hz, a3_2 = mul(hz, 2), a3_3 = mul(hz, 3)
6. a4_n = mul(-rz, a3_n) for n = 1 to 3
7. b3_1 = he, b3_2 = mul(he, 2), b3_3 = mul(he, 3)
8. b4_n = mul(-re, b3_n) for n = 1 to 3
9. b5_1 = hze, b5_2 = mul(hze, 2), b5_3 = mul(hze, 3), b5_4 = mul(hze, 4)

These are 21 operations (the copies a3_1, b3_1 and b5_1 are not counted). Negation
is exact and takes no operation.

Vertical recurrence
~~~~~~~~~~~~~~~~~~~

Element [a|c]^(m) has bra tuple a, ket tuple c and order m. [0|0]^(m) is
out_m from the Boys unit. An element is computed as a chain: the first term is
a multiplication, and each further term is an fma whose addend is the chain's
result so far.

For c = 0 and a not 0, with i = i(a), a' = a - 1_i and n the i power of a':

1. t = mul(PA_i, [a'\|0]^(m))
2. t = fma(WP_i, [a'\|0]^(m+1), t)
3. if n > 0: t = fma(a3_n, [a'-1_i|0]^(m), t), then t = fma(a4_n, [a'-1_i|0]^(m+1), t)

For c not 0, with i = i(c), c' = c - 1_i, n the i power of c' and p the i
power of a:

1. t = mul(QC_i, [a|c']^(m))
2. t = fma(WQ_i, [a|c']^(m+1), t)
3. if n > 0: t = fma(b3_n, [a|c'-1_i]^(m), t), then t = fma(b4_n, [a|c'-1_i]^(m+1), t)
4. if p > 0: t = fma(b5_p, [a-1_i|c']^(m+1), t)

The targets of class (la lb|lc ld) are [a|c]^(0) with \|a\| from la to la + lb
and \|c\| from lc to lc + ld. Exactly the elements that the targets need, by
these rules, are computed, each once.

Contraction
~~~~~~~~~~~

Each target has a sum that starts at +0. After each primitive, in record
order, sum = add(sum, target).

Horizontal recurrence
~~~~~~~~~~~~~~~~~~~~~

After the last primitive the sums are [a0|c0] for the same ranges. The bra is
transferred first: for b not 0, with i = i(b) and b' = b - 1_i,
[a b\| = fma(AB_i, [a b'\|, [a+1_i b'\|), for every ket of the sums. The ket
follows: [a b|c d] = fma(CD_i, [a b|c d'], [a b|c+1_i d']) with i = i(d) and
d' = d - 1_i. Again exactly the needed intermediate values are computed, each
once. For lb = 0 or ld = 0 that side has no step, and a class with both
zero sends its sums.

Lane port budgets
-----------------

Every lane port is registered inside the lane, and the hub registers what it
sends to a lane and what it takes from one. A lane input therefore runs from a
hub register across the north channel, and a lane output from a lane register
across the south channel into a hub register. The lane's constraints split each
1.111 ns period between the top's part (outside) and the lane's part (inside)
as follows, in every mode and with the 33 ps of setup uncertainty taken from the
lane's share.

.. list-table::
   :header-rows: 1

   * - Direction
     - Ports
     - Outside
     - Inside
   * - Input
     - ``feed_valid``, ``feed_data``, ``res_ready``, ``bist_start``, ``bist_select``, ``rst_n``, ``scan_in``
     - 600 ps
     - 478 ps
   * - Output
     - ``feed_credit``, ``res_*``, ``fma_issue``, ``bist_busy``, ``bist_done``, ``bist_fail``, ``bist_address``, ``scan_out``
     - 550 ps
     - 528 ps

The outside share is sized for a channel of up to 1 mm at the slow corner with
5% derates.

.. list-table::
   :header-rows: 1

   * - Part
     - Input
     - Output
   * - Hub register clock to output
     - 60 ps
     -
   * - 1 mm of M4 and M6 with repeaters every 100 um, about 35 ps each
     - 350 ps
     - 350 ps
   * - 5% derate on the channel
     - 20 ps
     - 20 ps
   * - Hub logic after or before its register, and setup
     -
     - 100 ps
   * - Detours around the bank row and the hub's macros, clock skew between the levels
     - 170 ps
     - 80 ps
   * - Outside
     - 600 ps
     - 550 ps

Inside, a lane input needs an input buffer and a register's setup and an output
needs a register's clock to output and a buffer to the pin, about 150 ps each,
so the lane's share keeps more than 300 ps in hand for the wire from a pin to a
register deep in the lane. Only ``test_mode`` and ``scan_en`` have no budget,
since each mode holds them constant.

In the first placement of the top, ``feed_valid`` reached the lanes 270 to
510 ps after the clock edge and ``res_ready`` 250 to 430 ps. ``feed_data``
passes a select after the dispatcher's register and reached lane 0 at 620 ps,
and the FIFO's logic behind ``res_valid`` took 560 ps after the lane 0 pin. Both
are over their share, and the hub must register them closer to the lanes.
