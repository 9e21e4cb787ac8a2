Sungazer-ERI interface
======================

Sungazer-ERI takes primitive-quartet records on its north edge and returns
contracted two-electron integrals, up to (dd|dd), on its south edge. Software
loads the Boys function grid and reads counters and test results over AHB-Lite
on the west edge, where the JTAG port and the scan ports also sit. This
document gives what you see at the ports and registers of ``eri_top`` and of
its hardened partition ``eri_lane``. Every value is FP32 (IEEE 754 binary32)
unless a field says otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Fabric clock, 900 MHz (1.111 ns). Every port except JTAG is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Active-low reset of the ``clk`` domain. Asynchronous at the pin; synchronized inside.
   * - ``tck``
     - in
     - JTAG clock, up to 50 MHz, asynchronous to ``clk``. It may stop at any level.
   * - ``trst_n``
     - in
     - Active-low JTAG reset. It resets the TAP controller, the instruction register and the TAP's BIST request at once, with ``tck`` stopped or running. The chip must hold it low at power-up.

``rst_n`` passes a two-flop synchronizer and one register stage of
distribution, and every ``clk`` register uses it as a synchronous reset. The
logic is therefore in reset from the fourth rising ``clk`` edge after
``rst_n`` falls until the fourth rising edge after ``rst_n`` rises. Hold
``rst_n`` low for at least 8 ``clk`` cycles. After release, ``rec_ready``
first rises in the cycle that follows the fourth rising edge, so the first
record beat can be taken at the fifth edge. The AHB slave, which takes the
synchronizer output without the distribution register, already serves a
transfer whose address phase is sampled at the fourth rising edge after
``rst_n`` rises; one sampled at the third still gets the reset response (OKAY,
no effect). A grid write whose data phase ends at the third rising edge after
``rst_n`` falls is lost; one that ends earlier reaches the grid.

The table gives what each reset alone does. A reset of one domain never
changes the other domain and never starts a BIST run. A ``clk`` reset aborts
a run in progress and clears the BIST status words (see BIST).

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Open quartets are lost and the lanes, dispatcher, Boys unit and output FIFO return to idle. ``rec_ready``, ``rec_space`` and ``out_valid`` are low. AHB transfers complete with OKAY and no wait state from revision 4 on, and get the two-cycle ERROR response in revisions 1 to 3 (see AHB-Lite). The CONTROL, ERROR and counter registers return to zero. The BIST status words clear: busy, done and fail read 0, every fail bit and first failing address reads 0, and the bit that names the TAP as the last run's origin reads 0. The Boys grid and the TAP keep their contents.
   * - ``rst_n`` released
     - The dispatcher drops record beats until the first beat (``rec_first`` high) of a quartet header record. A primitive record whose tag has no header accepted since the reset is dropped, however late it arrives. If the TAP's BIST request is high when the reset ends, it is acknowledged without a run (see Test access).
   * - ``trst_n`` low
     - The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and the TAP's BIST request falls, at once and without ``tck``. ``tdo_en`` is low. The ``clk`` domain and a BIST run in progress continue.

A quartet cut by a ``clk`` reset on ``out_*`` is never finished. The consumer
drops an open quartet when it sees the next ``out_first``.

Records
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``rec_valid``
     - in
     - 1
     - A record beat is offered.
   * - ``rec_ready``
     - out
     - 1
     - The beat is taken at a rising edge where ``rec_valid`` and ``rec_ready`` are both high.
   * - ``rec_first``
     - in
     - 1
     - High on the first beat of a record, low on the second.
   * - ``rec_data``
     - in
     - 256
     - Beat data. The first beat carries record bits 255 to 0, the second bits 511 to 256.
   * - ``rec_space``
     - out
     - 4
     - Bit s is high when a record of stream s (tag bits 1 to 0) started now will wait neither for a lane nor behind a record that waits for one, to a source that starts every record only under its stream's bit. The bits can be low while such a record would still be taken (see Records).

A record is 512 bits, two beats. Bits 63 to 0 are the record header, and bits
64 + 32k + 31 to 64 + 32k hold payload word k (k = 0 to 13). Reserved bits are
written as zero and ignored. A first beat that is not taken may be withdrawn
or changed, and the source may offer another record instead.

.. list-table:: Record header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kind
     - 1 for a quartet header, 2 for a primitive. Other kinds are dropped and set ERROR bit 1.
   * - 4
     - last
     - On a primitive, high on the last primitive of its quartet.
   * - 15:8
     - tag
     - Quartet tag, returned on ``out_*``. Bits 1 to 0 are the stream number.
   * - 23:16
     - class
     - On a quartet header: la (17:16), lb (19:18), lc (21:20) and ld (23:22), each 0 (s), 1 (p) or 2 (d).
   * - 39:24
     - count
     - On a quartet header: the number of primitive records. It is carried for the host and not used by the engine, which follows the last flag.

.. list-table:: Payload words
   :header-rows: 1

   * - Record
     - Words
   * - quartet header
     - 0 to 2: A-B (x, y, z). 3 to 5: C-D (x, y, z). 6 to 13 reserved.
   * - primitive
     - 0: T. 1: K, the prefactor. 2 to 4: P-A. 5 to 7: Q-C. 8 to 10: P-Q. 11: 1/(2 zeta). 12: 1/(2 eta). 13: rho/zeta.

A contracted quartet is its header record followed by its primitive records,
the last one flagged. The source may interleave the records of up to four
open quartets, one on each stream, so their tags must differ in bits 1 to 0.
A quartet opens when its header is taken and closes when its last primitive
is taken. The class must have la >= lb and lc >= ld, with every momentum at
most 2; the source orders the shells of a quartet to meet this. A header with
any other class is dropped, its stream stays closed and ERROR bit 2 is set. A
header for a stream that is still open is dropped and sets ERROR bit 1 alone,
whatever its class. A primitive of a closed stream is dropped and sets ERROR
bit 3. Beats dropped after a ``clk`` reset while the dispatcher waits for a
header set no ERROR bit.

A new quartet is given to a lane that has no open quartet. Every later record
of the quartet goes to the same lane. For a closed stream, ``rec_space`` is
high only while such a lane is free and no other header waits for it. For an
open stream, it is high while the stream's lane has room for one more record
and the Boys unit can take a primitive at once. The Boys unit serves the four
lanes with three threads, so the bits of open streams can fall together while
it is full, although a primitive offered then may still be taken. With every
lane free and no record held, all four bits are high. ``rec_ready`` stays the
handshake, so a source that ignores ``rec_space`` is still served correctly,
only more slowly. The bits are registered, and they are updated within one
cycle of a record's first beat, so they are valid again when the next record
starts.

The dispatcher holds one record and takes no first beat until the record it
holds has gone to its lane: ``rec_ready`` stays low for up to 12 cycles after
a record's second beat (10 after a header's) while it goes. A high bit
promises, to a source that starts every record only under its stream's bit,
that the record will wait neither for a lane nor behind a record that waits
for one.

Records for a lane that is busy wait in that lane's one-record staging slot
and then in the dispatcher, where they hold up later records of every stream
(``rec_ready`` low), also while those streams' bits are high. In-order streams
are handled this way, more slowly.

Integrals
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``out_valid``
     - out
     - 1
     - A beat is offered.
   * - ``out_ready``
     - in
     - 1
     - The beat is taken at a rising edge where both are high. ``out_ready`` may change in every cycle.
   * - ``out_first``
     - out
     - 1
     - High on the header beat of a quartet.
   * - ``out_last``
     - out
     - 1
     - High on the last beat of a quartet.
   * - ``out_data``
     - out
     - 128
     - Beat data.

While ``out_valid`` is low, ``out_first``, ``out_last`` and ``out_data`` have
no meaning and can change in any cycle. Once ``out_valid`` is high, it and the
beat stay unchanged until the beat is taken, except at a ``clk`` reset or the
start of a BIST run.

Each quartet leaves as one unbroken sequence of beats, with no beat of another
quartet between them, although ``out_valid`` can fall between two of its beats
while the lane computes. It holds a header beat, then
the integrals four to a beat, word j in bits 32j + 31 to 32j. Unused words of
the last beat are zero. The header beat carries the tag in bits 7 to 0, the
class in bits 15 to 8 (as in the record header), the integral count in bits
31 to 16 and the lane number in bits 33 to 32. Its other bits are zero.

The integrals of class (la lb|lc ld) come in the order (a, b, c, d), with d
running fastest. Within a shell the Cartesian components are ordered by x
power descending, then y power descending: for d, (xx, xy, xz, yy, yz, zz).
The count is the product of the four shell sizes (1, 3 or 6).

Quartets leave in the order in which their lanes finish. When two lanes
finish together, the lane with the lower number goes first and the other
lane waits until the first quartet's last beat has entered the FIFO. A lane
holds the output FIFO for a whole quartet. ``out_ready`` low stalls the FIFO
and then the lane that holds it. No beat is lost or repeated.

Quartet cycle counts
~~~~~~~~~~~~~~~~~~~~

A lane issues at most one FMA per pipe and cycle, and its HRR runs on pipe 0.
With ``FMA_PIPES`` = 1, as CONFIG reports it, a primitive therefore takes at
least as many cycles as its set-up and VRR FMAs, and a quartet of K primitives
at least K times that plus its HRR FMAs. The table gives these counts from the
reference model's operation counts, and the bound that every quartet must meet
under the conditions below.

The cycle count of a quartet runs from the rising edge at which the first
beat of its header record is taken to the edge at which its last beat on
``out_*`` is taken, both counted. If the previous quartet of the same lane
(the lane number is in the header beat on ``out_*``) ends later than the
header is taken, the count starts at the edge that takes that quartet's last
beat instead. The bound holds when, from the header to the last beat:

- ``out_ready`` is high in every cycle.
- Every record of the quartet is offered as soon as the source may offer it,
  with no gap of its own making.
- No ``clk`` reset, no BIST run and no AHB transfer to the grid takes place.
- The quartet's header beat leaves at least 4 cycles after the last beat of
  any other quartet, so the lane did not wait for the output FIFO.

The bound is K x P + Q. P adds 200 cycles to the FMAs of a primitive, for the
set-up that waits for the previous primitive's last step, the accumulator and
the gaps between chains. Q adds to the HRR FMAs the rest of a quartet as the
lane takes it with the other lanes idle (the header, the first record and its
Boys evaluation, the start of the HRR and its bank conflicts, and the end of
the output stream), and 250 cycles for the Boys unit and the dispatcher,
which the lane shares with three busy lanes. A quartet that takes longer has
lost cycles in its lane.

=======  =========  ===============  ===============
Class    Primitive  Quartet          Bound
=======  =========  ===============  ===============
(ss|ss)  21         21 K             221 K + 360
(ss|ps)  27         27 K             227 K + 250
(ss|pp)  51         51 K + 9         251 K + 379
(ss|ds)  51         51 K             251 K + 360
(ss|dp)  107        107 K + 18       307 K + 338
(ss|dd)  213        213 K + 79       413 K + 409
(ps|ss)  27         27 K             227 K + 250
(ps|ps)  54         54 K             254 K + 360
(ps|pp)  147        147 K + 27       347 K + 357
(ps|ds)  147        147 K            347 K + 320
(ps|dp)  364        364 K + 54       564 K + 404
(ps|dd)  778        778 K + 237      978 K + 567
(pp|ss)  51         51 K + 9         251 K + 279
(pp|ps)  141        141 K + 27       341 K + 297
(pp|pp)  423        423 K + 162      623 K + 472
(pp|ds)  423        423 K + 54       623 K + 344
(pp|dp)  1,051      1,051 K + 306    1,251 K + 796
(pp|dd)  2,221      2,221 K + 990    2,421 K + 1,420
(ds|ss)  51         51 K             251 K + 360
(ds|ps)  120        120 K            320 K + 300
(ds|pp)  336        336 K + 54       536 K + 354
(ds|ds)  336        336 K            536 K + 290
(ds|dp)  840        840 K + 108      1,040 K + 508
(ds|dd)  1,813      1,813 K + 474    2,013 K + 934
(dp|ss)  107        107 K + 18       307 K + 288
(dp|ps)  286        286 K + 54       486 K + 344
(dp|pp)  828        828 K + 324      1,028 K + 664
(dp|ds)  828        828 K + 108      1,028 K + 478
(dp|dp)  2,038      2,038 K + 612    2,238 K + 1,522
(dp|dd)  4,307      4,307 K + 1,980  4,507 K + 2,670
(dd|ss)  213        213 K + 79       413 K + 349
(dd|ps)  562        562 K + 237      762 K + 577
(dd|pp)  1,604      1,604 K + 1,035  1,804 K + 1,535
(dd|ds)  1,604      1,604 K + 474    1,804 K + 814
(dd|dp)  3,894      3,894 K + 1,912  4,094 K + 3,372
(dd|dd)  8,143      8,143 K + 5,293  8,343 K + 6,153
=======  =========  ===============  ===============

For (dd|dd) the bound lies 7.9% above the FMA count with K = 1 and 4.4% with
K = 4. Both are within the 11% of lost cycles that the loss budget of
"Sungazer-ERI plan", section "Throughput", allows a lane for everything but
the output FIFO, so quartets that meet the bound reach the sustained
utilization target when the output FIFO costs no more than its share.

AHB-Lite
--------

The slave has the usual AHB-Lite ports (``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``). It decodes
``ahb_haddr[13:0]``. Only 32-bit transfers (``ahb_hsize`` = 2) to word
addresses are served. Bursts are taken as single transfers. ``ahb_hprot``
and ``ahb_hmastlock`` are ignored.

A write completes with no wait state. A register read takes one wait state,
with its data in the second data-phase cycle. A grid read waits for the grid
SRAM and the read register beside it, and from revision 4 on also for a
register at each end of the wire between the slave and the grid SRAMs, since
the slave sits at the far end of the block from them. IDLE and BUSY transfers
get a zero-wait OKAY. A transfer with another size, an unaligned address, an
address outside the map or a write to a read-only register gets the two-cycle
ERROR response (``ahb_hreadyout`` low and ``ahb_hresp`` high, then both
high), and a write then changes nothing.

.. list-table:: Grid access timing by revision
   :header-rows: 1

   * - Access
     - Revisions 1 to 3
     - Revision 4
   * - Grid write
     - no wait state
     - no wait state
   * - Grid read
     - three wait states
     - five wait states
   * - Grid read whose address phase lies in a grid write's data phase
     - four wait states
     - six wait states; with one idle cycle or more between them, five

A grid write is posted.

While the ``clk`` domain is in reset, revision 4 drives ``ahb_hreadyout``
high and ``ahb_hresp`` OKAY, as AHB asks of a slave in reset. Every transfer
then completes with no wait state and changes nothing, and its read data are
undefined. A transfer in its data phase when the reset takes hold ends at
once with OKAY. The response is defined from the third rising ``clk`` edge
with ``rst_n`` low, once the reset synchronizer holds the pin's value, and
every register that decides it takes the reset. Revisions 1 to 3 give every
transfer in reset the two-cycle ERROR response instead. Their response
register has no reset, so a four-state simulation that drives transfers from
time 0 with ``ahb_hready`` taken from ``ahb_hreadyout`` shows X there that
never settles (Sungazer-ERI design review, finding N5). Keep the bus idle
during the first cycles of reset when you simulate them.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - The revision's ID (see Identification).
   * - 0x004
     - CONFIG
     - RO
     - Bits 3:0 FMA pipes per lane (FMA_PIPES). Bits 7:4 lanes (4).
   * - 0x008
     - CONTROL
     - RW
     - Bit 0 COUNT: counters run while set. Bit 1 CLEAR: writing 1 clears the counters. It reads 0.
   * - 0x00C
     - STATUS
     - RO
     - Bits 3:0 lane busy: the lane holds an open quartet or a record waits for it. The bit falls when the lane frees the staging slot of the quartet's last primitive, as that primitive starts, while the lane still computes and sends its integrals. Bit 4 output FIFO not empty. Bit 8 BIST busy. Bit 9 BIST done.
   * - 0x010
     - ERROR
     - RW1C
     - Bit 0 a T was NaN, infinite or negative. Bit 1 a record was dropped for its kind or stream state. Bit 2 a header had a class outside the supported set. Bit 3 a primitive of a closed stream was dropped. An event that sets a bit in the cycle of a write that clears it leaves the bit set.
   * - 0x020 + 4n
     - FMA_COUNT n (n = 0 to 3)
     - RO
     - FMAs issued by lane n while COUNT was set, modulo 2^32.
   * - 0x030
     - CYCLES
     - RO
     - ``clk`` cycles while COUNT was set, modulo 2^32. A read that completes N cycles after the write that set COUNT (and CLEAR) completed returns N - 3.
   * - 0x040
     - BIST_CTRL
     - RW
     - Bit 0 START: writing 1 starts a BIST run unless one is running. It reads 0.
   * - 0x044
     - BIST_STATUS
     - RO
     - Bit 0 busy. Bit 1 done. Bit 2 fail (any macro). Bit 3 the last run was started from the TAP.
   * - 0x048
     - BIST_FAIL_LO
     - RO
     - Fail bits of macros 0 to 31.
   * - 0x04C
     - BIST_FAIL_HI
     - RO
     - Bits 3:0 fail bits of macros 32 to 35.
   * - 0x100 + 4n
     - BIST_ADDR n (n = 0 to 35)
     - RO
     - Bits 7:0 the first failing address of macro n. Bit 8 the fail bit of macro n.
   * - 0x2000 + 32k + 4c
     - GRID k, c
     - RW
     - Boys grid word for point k (T = k/8, k = 0 to 255) and column c (0 to 7).

Bits that the table does not list read 0.

The grid columns hold F_8, F_9, F_10, F_11 and F_12 at T = k/8, then
exp(-k/8), then two columns that must be zero. Columns 0 to 3 of point k form
one line of the first grid SRAM and columns 4 to 7 one line of the second.
The SRAMs have no write mask, so a write is held in a line register and the
line is written to the SRAM when column 3 or 7 is written. The two grid SRAMs
share one line register, so write the four columns of a line in order, ending
with column 3 or 7, with no other grid write between them. A read returns the
word in the SRAM, which holds every line written up to its column 3 or 7.

An AHB access to the grid and a Boys lookup can meet on one SRAM port. The
AHB access wins and the lookup waits one cycle, so records and integrals are
delayed but never changed by a read. A grid write during traffic takes effect
for lookups after the line is written. Which primitives see the old line and
which the new one is not specified, so load the grid while no primitive is
being processed.

Macros are numbered for BIST as follows: lane n bank b is macro 8n + b; grid
SRAM 32 holds columns 0 to 3 and 33 columns 4 to 7; output FIFO SRAM 34 holds
bits 63 to 0 of a FIFO line and 35 bits 127 to 64.

The FMA counters count every FMA that a lane issues, including coefficient
set-up. Software can compare them with the operation counts of the reference
model.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tms``, ``tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Driven on the falling edge of ``tck``.
   * - ``tdo_en``
     - out
     - High while the TAP is in Shift-IR or Shift-DR, for the pad's output enable.
   * - ``test_mode``
     - in
     - High in scan shift and scan capture, low in functional operation and during BIST. It bypasses the reset synchronizer and holds ``trst_n`` inactive, so scan controls every register. Static within a mode.
   * - ``scan_en``
     - in
     - High during scan shift.
   * - ``scan_in[95:0]``, ``scan_out[95:0]``
     - in, out
     - Scan chains. Chain definitions come with the layout.

The TAP follows IEEE 1149.1. The instruction register is 4 bits and captures
0001. Unused codes select BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, the revision's IDCODE (see Identification). Selected in Test-Logic-Reset.
   * - 1000
     - BIST_CTRL
     - 8 bits. Bit 0 START, bits 6:1 SELECT (a macro number), bit 7 zero. Capture loads SELECT and bit 0 = BIST busy. Update-DR stores SELECT and, if START is 1, requests a run. SELECT has no reset value: ``trst_n`` clears it only while ``tck`` runs (two rising edges and a falling one with ``trst_n`` low), and it is otherwise undefined until written, so write it before relying on it.
   * - 1001
     - BIST_STATUS
     - 48 bits. Bit 0 done. Bit 1 busy. Bit 2 fail. Bits 38:3 the fail bits of macros 0 to 35. Bits 46:39 the first failing address of the macro that SELECT names. Bit 47 zero.
   * - 1111
     - BYPASS
     - 1 bit, captures 0.

Identification
--------------

Each revision of the top reads its own ID register and IDCODE, so that
software and the tester can tell them apart. The IDCODE's version field (bits
31 to 28) counts the revision. Its manufacturer identity (bits 11 to 1) is 0,
which is not a JEDEC manufacturer code as IEEE 1149.1 asks. The lanes are the same in every revision, and
so are the pins and the outline.

.. list-table:: Identification by revision
   :header-rows: 1

   * - Revision
     - Masks
     - ID (0x000)
     - IDCODE
     - Differs from the one before
   * - 1
     - all layers
     - 0x5E21_0001
     - 0x15E2_1001
     -
   * - 2
     - metal only
     - 0x5E21_0002
     - 0x25E2_1001
     - ID and IDCODE; ``out_valid`` is low in the first cycle of a BIST run too
   * - 3
     - all layers
     - 0x5E21_0003
     - 0x35E2_1001
     - ID and IDCODE; the first cycle of a BIST run behaves as every other cycle of the run, and the BIST result words read zero until done
   * - 4
     - all layers
     - 0x5E21_0004
     - 0x45E2_1001
     - ID and IDCODE; grid reads take two more wait states, the slave answers OKAY in reset, and the TAP's BIST_STATUS is a consistent snapshot

BIST
----

A BIST run tests all 36 macros at ``clk`` speed with March C- (up w0; up r0
w1; up r1 w0; down r0 w1; down r1 w0; either r0), first with a solid
background (all zeros and all ones) and then with a checkerboard (0x5555_5555
at even addresses and 0xAAAA_AAAA at odd ones, and its complement). Each macro
records whether it failed and the first address at which it did. A run takes
5,194 cycles from its commit to done (5.8 us).

Writing BIST_CTRL START over AHB or updating the TAP's BIST_CTRL with START
set starts a run unless one is running. The TAP's request crosses to ``clk``
as a four-phase handshake. A request that reaches the ``clk`` side while a run
is under way is acknowledged without a run, not queued. At the start of a run, done, fail and every failing
address are cleared and busy is set. At the end, busy falls and done rises.
The status words do not change again until the next run starts or a ``clk``
reset clears them. AHB reads these words directly.

The TAP reads a copy of them that the ``clk`` side keeps for it, so that
BIST_STATUS is always a consistent snapshot. The copy takes a finished run's
fail bits and first failing addresses all at once, and only while the TAP
shows done low. Its done rises with the copy. After a new start, or when a
newer run has finished, it falls once the TAP has seen it high, and the next
copy waits until the TAP has seen it low. A ``clk`` reset lowers it at once
and leaves the copied words. While ``tck`` runs, the TAP's done therefore
lags the ``clk`` side by two to three ``tck`` periods, and while it is high
the TAP shows the fail bits and addresses of the run that set it. Busy in the TAP's BIST_STATUS is high while
a run is under way and the TAP's done is low. A stopped ``tck`` holds only
the TAP's view, never a run or the AHB view. This holds from revision 4 on.
In revisions 1 to 3 the TAP reads the words themselves, whose clear at a new
start or a ``clk`` reset reaches the TAP two ``tck`` periods before its
synchronized done falls, so for those periods it can capture done with no
fail bit after a run that failed (Sungazer-ERI design review, finding N3).
On those revisions, wait two ``tck`` periods after a start or a ``clk``
reset before you capture BIST_STATUS.

A ``clk`` reset aborts a run in progress and clears every status word: busy,
done and fail read 0, every fail bit and first failing address reads 0, and
BIST_STATUS bit 3 (started from the TAP) reads 0. The same holds after
power-up once ``rst_n`` has been applied, so BIST_STATUS, BIST_FAIL_LO/HI,
BIST_ADDR n and the TAP's BIST_STATUS register read zero until the first run
ends, and done never reads 1 for a run that did not take place. Read a run's
results before a ``clk`` reset, which discards them. No reset starts a run. A
``trst_n`` reset does not affect a run or the status words.

A run overwrites every macro. It clears the lanes, the dispatcher and the
output FIFO, so open quartets are lost, and nothing else: CONTROL, ERROR and
the counters keep their values. While it runs,
``rec_ready``, ``rec_space`` and ``out_valid`` are low and AHB accesses to the
grid get the ERROR response. Reload the grid after every run.

A START write commits in the cycle after its data phase, and the run is busy
from the next cycle on. In revision 3 the three ports are low from that first
busy cycle, and an AHB access whose data phase starts in the commit cycle
already sees the run: a grid access gets ERROR, and a BIST_STATUS read, which
completes in the first busy cycle or later, returns busy. A record beat or an
integral beat taken in the commit cycle belongs to the quartets that the run
discards. A run started from the TAP commits when the ``clk`` side takes the
request. It waits while an AHB read or a grid write is under way, and a grid
access whose data phase starts in its commit cycle gets ERROR too.

Revisions 1 and 2 fall short of this. In the first busy cycle ``rec_ready``
and ``rec_space`` still show the values of the cycle before, and in revision 1
``out_valid`` does too. A grid access whose data phase starts in the commit
cycle gets OKAY, and a grid read across the commit of a TAP-started run can
return a stale word with OKAY. On these revisions, issue no record beat and no
grid access in the two cycles after writing START, and start no run from the
TAP while software reads the grid. BIST_STATUS bit 2, BIST_FAIL_LO/HI and
BIST_ADDR n can also show a run's results over AHB shortly before done rises,
in the first run too, so read them once done is set. The TAP's BIST_STATUS
shows them only with done. Revision 3 needs none of these workarounds, since
its result words read zero over AHB until done is set.

After a ``clk`` reset, the ``clk`` side of the handshake first waits until its
synchronizer holds samples taken after the reset. If the TAP's request is
high, it is acknowledged without a run, and a new request is taken only after
the request has been low. A ``trst_n`` reset lowers the request at once, and a
run already started goes on to its end. BIST_CTRL takes effect on the falling
edge of ``tck`` in Update-DR, as IEEE 1149.1 requires, so a run starts even if
``tck`` stops there.

Lane partition
--------------

``eri_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``). Every lane port is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset, from the top's distribution register.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - Lane scan chains.
   * - ``feed_valid``
     - in
     - 1
     - A feed beat is present. There is no ready; the hub sends only what the lane has room for.
   * - ``feed_data``
     - in
     - 64
     - Feed beat.
   * - ``feed_credit``
     - out
     - 1
     - One-cycle pulse when the lane frees its staging slot. The hub holds one credit per lane after reset and sends one record per credit.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - Result beat handshake. Once ``res_valid`` is high, it and the beat stay unchanged until the beat is taken, except at a ``clk`` reset or the start of a BIST run.
   * - ``res_last``
     - out
     - 1
     - High on the last beat of a quartet.
   * - ``res_data``
     - out
     - 64
     - Result beat.
   * - ``fma_issue``
     - out
     - 2
     - Number of FMAs issued in the cycle.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the lane's BIST engine. The lane's functional state is cleared.
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - Engine running; run finished (held until the next start). ``bist_done`` reads 0 after ``rst_n``.
   * - ``bist_fail``
     - out
     - 8
     - Fail bit of each bank.
   * - ``bist_select``
     - in
     - 3
     - Bank whose first failing address ``bist_address`` shows.
   * - ``bist_address``
     - out
     - 8
     - First failing address of the selected bank.

A feed record is the 512-bit record in 8 beats, beat n carrying record bits
64n + 63 to 64n. A primitive record is followed by 9 beats with K times F_m(T)
in bits 31 to 0 for m = 8 down to 0; bits 63 to 32 of a Boys beat are
ignored. Between a record's beats and its Boys
beats there may be gaps, but the next record of that lane starts only after
the lane has returned the credit.

A lane sends a quartet on ``res_*`` as one header beat and then its integrals
two to a beat (the first in bits 31 to 0), in the order given under
Integrals, with ``res_last`` on the last beat. The header beat has the tag in
bits 7 to 0, the class in 15 to 8 and the count in 31 to 16, and bits 63 to
32 are zero. The unused word of a last beat is zero.

A result beat taken in the cycle after the ``bist_start`` pulse belongs to the
cleared quartet. After ``bist_start`` the hub sends no feed beat until the
run ends, ignores ``feed_credit`` during the run, and holds one credit per
lane when it ends.
