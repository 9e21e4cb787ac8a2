Sungazer-ERI design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it, and each row below gives a failing case, its severity, the fix now
in the plan and the testbench run (selected with ``+test=NAME``) or flow check
that covers it.

Findings R1 to R14
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``ahb_hreadyout`` driven from a flop behind the pin registers, the slave cannot tell an IDLE, which must be answered at once, from a NONSEQ read whose data is not there yet. On ``out_*`` a beat taken at one edge is still offered in the next cycle, so it is sent twice or the port runs at half rate.
     - high
     - No logic path from an input to an output except two. ``ahb_hreadyout`` and ``ahb_hresp`` are decoded from the address-phase registers (518 ps inside), and ``out_ready`` enables the output register and the FIFO read (578 ps inside). A register read takes one wait state and a grid read three.
     - ``ahb`` (protocol checker for zero-wait IDLE, read data and wait states), ``backpressure`` (``out_ready`` toggled every cycle, no beat lost or repeated)
     - passes on RTL
   * - R2
     - (dd|dd) quartets with K = 4 in an in-order stream. The next header waits behind the current quartet's records until lane 0 has finished two primitives (about 8,900 cycles), so on average 2.3 lanes are busy and utilization is about 56%, and about 30% at K = 16.
     - high
     - Every record carries its quartet's tag, and up to four open quartets are interleaved on ``rec_*``, one per stream. The dispatcher gives a new quartet a free lane and routes the later records by tag.
     - ``workload`` (interleaved K >= 2 quartets reach 85), ``inorder`` (an in-order stream still gives correct results)
     - passes on RTL (95.6%)
   * - R3
     - A K = 16 quartet runs on lane 0 and a K = 1 quartet on lane 1. Lane 1's 1,296 integrals leave first with nothing that names them, and a (ps|ss) quartet fills only 3 of the 4 words of a beat.
     - high
     - Each quartet on ``out_*`` starts with a header beat (tag, class, count, lane) marked by ``out_first`` and ends with ``out_last``. Unused words are zero. A lane holds the FIFO for a whole quartet, and a descriptor queue keeps the boundaries.
     - ``classes`` (quartets checked by tag in completion order, including counts that are not a multiple of four)
     - passes on RTL
   * - R4
     - K = 2. In the second primitive the step for [d|f]^(0) reads [d|d]^(0), which the accumulator has already replaced by the sum of both primitives. 496 of the 961 targets are read by later steps of the same primitive. The extra read and the add also do not fit between cycles 0 and 5.
     - high
     - Every chain result is written back in cycle 5. The accumulator runs its own read, add and write in reservation-table slots after a target's last reader, and the HRR waits for the last sums.
     - ``classes`` (every class, bit-exact against the model with K = 1 and 2), ``inorder`` (K up to 4), ``workload``
     - passes on RTL
   * - R5
     - T = 31.94 gives round(8T) = 256, which an 8-bit index turns into 0. The Taylor step is then taken about T = 0 with a step of 31.94, and F_8 comes out near 1e3 instead of 1.15e-9.
     - high
     - The index is min(round(8T), 255). At the clamped step of 1/8 the truncation error of F_8 is about 1e-9 relative.
     - ``boys_edge`` (T = 31.9, 31.94 and 31.99 against the model and a double-precision reference)
     - passes on RTL
   * - R6
     - Starting the downward recursion from an asymptotic F_8 fails for large T. F_8 is subnormal above T = 8.2e4 and zero above 5.8e5, so F_0 comes out 0 at T = 1e6, where it is 8.86e-4. Such T are common (tight s pairs 10 bohr apart).
     - high
     - For T >= 32 the unit starts from F_0 = sqrt(pi/T)/2 and recurs upward. NaN, infinite or negative T gives the NaN and sets a sticky error bit.
     - ``boys_edge`` (T = 0, 32, 1e5, 1e6, infinity and NaN)
     - passes on RTL
   * - R7
     - With a toggle request, after a TAP-started run the toggle is 1 on both sides. ``trst_n`` alone clears the ``tck`` toggle, the ``clk`` side sees a change and starts March C-, which overwrites the banks, FIFO and grid in mid-batch. ``rst_n`` alone does the same from the other side.
     - high
     - A four-phase handshake whose reset state is idle on both sides. Done and the status words are cleared only when a run starts.
     - ``reset_clk``, ``reset_jtag`` (each reset alone, in mid-traffic, after a TAP-started run, with no run started and results still correct)
     - passes on RTL
   * - R8
     - ``rst_n`` falls after the first beat of a record. With a synchronous reset the ports go on handshaking for about three edges, and after release the next beat is taken as a first beat, with nothing in the payload to show otherwise. The record stream stays misframed.
     - high
     - ``rec_first`` marks the first beat, and after a reset the dispatcher drops beats until the first beat of a header. The interface document states the reset window. A quartet cut on ``out_*`` is never finished, and the consumer drops an open quartet at the next ``out_first``.
     - ``reset_clk`` (resets between beats, during a quartet's primitives and during an output stream, each followed by a beat in the first cycle after release)
     - passes on RTL
   * - R9
     - With ``rst_n`` low an AHB write completes with OKAY and is lost, and a read returns 0 with OKAY, so a port accepts a transfer while its logic is in reset.
     - medium
     - NONSEQ and SEQ transfers during reset get the two-cycle ERROR response.
     - ``reset_clk`` (an AHB write and read during ``rst_n`` and an access in the first cycle after release), ``ahb``
     - passes on RTL
   * - R10
     - A host asserts ``trst_n`` with ``tck`` stopped. A synchronized reset never reaches the TAP, which stays unknown, and the synchronizer then swallows the first TMS edges after release, so an IDCODE read fails.
     - medium
     - The TAP controller and instruction register use asynchronous-reset flops behind a scan mux, and ``test_mode`` holds ``trst_n`` inactive. The raw ``trst_n`` has its own crossing entry with its reason.
     - ``reset_jtag`` (a ``trst_n`` pulse with ``tck`` stopped, TMS on the first edge after release and an IDCODE read, on RTL and on the final netlist), the four-state reset simulation (``tdo_en`` known after reset)
     - passes on RTL; not yet run on a final netlist
   * - R11
     - A primitive needs 39 FP32 operations for its nine orders (lookup, Taylor series, exp, the recursion with its scaling by 1/(2m+1), and the scaling by K). Delivering one order per cycle would take about four FP32 pipes, 20,000 cells or more, against 15,000 for the whole top.
     - high
     - One FMA pipe, with a multiplier if the schedule needs it, interleaving primitives. It delivers a primitive's nine values to its lane as a burst of one per cycle and sustains at least one primitive every 64 cycles.
     - the first synthesis's cell count for each unit, ``boys_edge`` (back-to-back (ss|ss) quartets, where the Boys unit sets the pace)
     - top 18,200 cells, 21% over its estimate (run r02); Boys unit 8,537 cells; boys_edge passes on RTL
   * - R12
     - At 0.10 to 0.15 um2 a cell the strip is 101 to 112 um tall, but the grid SRAMs (84 um) stacked over the FIFO SRAMs (33.6 um) need 117.6 um before halos and channels.
     - high
     - The hub is laid out in two columns, the grid SRAMs at full height beside the Boys unit, and the dispatcher and the FIFO SRAMs in the second column.
     - the floorplan check of each column's height against the strip, and the first placed floorplan's picture
     - floorplan check passes (run r02)
   * - R13
     - With FMA_PIPES = 1, which the requirements accept, a batch that keeps every pipe busy prints 50.
     - medium
     - The figure divides by 4 x FMA_PIPES. The testbench reads FMA_PIPES from the CONFIG register, since it may not read parameters.
     - ``workload`` (prints the peak it used)
     - passes on RTL (peak 4, FMA_PIPES 1)
   * - R14
     - A chain goes from the last scan flop of ``u_lane3`` straight into the top's ``scan_out`` register, and out of the ``tck`` segment into ``clk`` flops, with no latch.
     - medium
     - A lockup latch at each lane's entry and exit and at both ends of the ``tck`` segment.
     - the scan shift simulation through every chain of the final netlist, with its list of each crossing and its latch
     - open: no scan shift simulation yet; lockup latches are inserted (run r02)

Further cases S1 to S5
----------------------

These cases were found by working through the plan after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A product never runs ``tck``. The TAP's BIST request flop powers up at a random value, and a high value is taken as a request once ``rst_n`` is released. BIST then runs at power-up, and the first grid writes get the ERROR response.
     - high
     - The request flop is reset asynchronously from ``trst_n``, with the TAP's scan mux in front and ``test_mode`` holding ``trst_n`` inactive. The chip holds ``trst_n`` low at power-up.
     - ``bist_powerup`` (which took over the checks of the former ``powerup`` run), from a random initial state; the whole-chip netlist test from an unknown state
     - passes on RTL and on the routed netlists (runs r15 and r17)
   * - S2
     - A ``clk`` reset falls while a quartet is open on stream 1. After release the dispatcher drops beats until the first header, which belongs to stream 0. The remaining primitive records of stream 1 then arrive and are taken again, routed by their tag to a lane that no longer holds their quartet.
     - high
     - Every primitive record whose stream has had no header since the reset is dropped, however late it arrives, and sets ERROR bit 3. A stream closes when its last primitive is taken.
     - ``reset_clk``
     - passes on RTL
   * - S3
     - The TAP requests a run and the ``clk`` side acknowledges it. A ``clk`` reset then clears the acknowledge while the request is still high, and after release the ``clk`` side takes the request as new and starts a second run, which overwrites a grid that software may have reloaded.
     - high
     - After a ``clk`` reset the ``clk`` side waits until its synchronizer holds samples taken after the reset. A request that is high then is acknowledged without a run, and a new request is taken only after the request has been low.
     - ``bist_tap``
     - passes on RTL
   * - S4
     - Four streams are open on four lanes, and the source starts a new header as soon as a stream closes. The header waits in the dispatcher until a lane is free, and the records of the other streams wait behind it, so their lanes run dry. By a rough count this costs about 17% of peak.
     - high
     - ``rec_space`` beside the record port has one bit per stream. For a closed stream it is high only while a lane is free and no other header waits for it, so a new header is offered only when it can be granted.
     - ``streams``, ``workload``
     - passes on RTL (streams: lanes idle 0.06%)
   * - S5
     - The plan put the earliest dependent read in cycle 6 and kept a spare cycle for a write-back register. The bank is written at the edge that ends cycle 5, and a single-port bank cannot read at that edge, so the earliest dependent read is in cycle 7 and there is no spare cycle. A write-back register would push the read to cycle 8, past the limit of 7.
     - high
     - The stage table now puts the earliest dependent read in cycle 7 with no spare. A write-back register, if layout needs one, must forward its word to the operand select.
     - the lane's dependency assertion, ``workload``
     - assertions pass in the lane unit bench and in every bench run

Later findings
--------------

This case was found by reading the frozen RTL and the specification as a
receiving team would.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The BIST controller's done, fail, first-failing-address and TAP-origin registers take no reset. After power-up and ``rst_n``, a read of BIST_STATUS over AHB or over the TAP can show done with random fail bits and addresses for a run that never took place, and a tester or driver that polls done before its first START logs a false memory failure.
     - high
     - A ``clk`` reset clears every status word (done, busy and fail 0, every fail bit and address 0, TAP-origin bit 0); no reset starts a run. The specification's reset table and its BIST section say so.
     - ``bist_powerup`` (random start state, status read over AHB and the TAP before any START), the four-state power-up check of the status words on the RTL and the routed netlists
     - fixed; passes on RTL and on the routed netlists (runs r15 and r17)


Findings of the release 1.1 area plan
-------------------------------------

These cases were found by working the section Lane area in release 1.1 of
the plan through the RTL, the flow and the trial layout of the gated 1.0.1
RTL (commit 2177096). The plan section now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L2
     - The plan kept step 1 because every inferred gate sits behind the root gate, which would stop its registers in reset and during BIST. The root gate's enable is tied high, so it stops nothing. A BIST start reaches the lane as a one-cycle pulse and clears it through ``run_n`` in that single cycle, so a register with a clear behind a gate whose enable is low in that cycle keeps its value after the run. In the trial netlist none of the 572 flops with a clear is gated (the 5,080 gated flops have none), but steps 2 and 3 regroup registers and could change that.
     - low
     - The plan states how a reset and a BIST start reach gated registers and names the checks that prove it on each step's netlist: the sign-off command's rtl check (each register's reset against the RTL) and the bench on the netlists.
     - sign-off ``rtl`` and ``gatesim`` (``reset_clk``, ``bist_ahb``, ``bist_tap`` on the synthesized and final netlists), ``make chip-test-final``
     - passes on the trial layout: rtl 6,830 of 6,830 register resets proved, gatesim 24 of 24; chip test 209 checks with the release 1.0.1 top netlist around the gated lane
   * - L3
     - The plan quoted +37.6 ps setup and +12.8 ps hold for the trial layout without a run, and listed only the sign-off command's own checks. The lane's scan shift simulation of that trial could not run (no netlist at its default path), and no result of the power-up X check or the chip test with the gated lane was recorded. A check that cannot run counts as failed, so step 1 had not shown that it keeps scan shift.
     - medium
     - The plan now gives the trial's sign-off figures (+46.3 ps setup at SS, +11.8 ps hold at FF, gating checks +128.6 ps) and the own checks. Step 1 lands with a run record of its layout and these checks.
     - ``make scan-shift-lane``, ``make x-check-final``, ``make chip-test-final`` on the gated lane's final netlist
     - run on the trial's netlist: scan shift 24 of 24 chains, X CHECK PASS, chip test PASS; no run record yet
   * - L4
     - The plan said the top stays as released and judged each step at the lane alone. The top's chains are composed from the lane's, which are stitched in placement order. With the gated lane, lane chain 0 leaves on ``scan_out[7]`` instead of ``scan_out[12]``, and the released top chain definitions fail 92 of the 96 chains in the scan shift simulation. The top also reads the lane's new Liberty and LEF views, so its hold, flat timing and IR split change.
     - medium
     - A step is kept only after the top is laid out again on the new lane and the top's own checks pass: scan shift, power-up X check, chip test, flat timing and IR split. The hand-off chain definitions come from that layout.
     - ``make signoff`` with its own checks on the release 1.1 build
     - open
   * - L5
     - Equivalence is proved with ``scan_en`` low, so a gate whose test enable is tied low or sits on a working net passes every proof, and its registers do not shift. The scan stage's new check of the test enables had never been seen to fail.
     - low
     - ``make scan-gate-selftest`` plants a gate with its test enable on its own enable net in a copy of the lane floorplan and requires the scan stage to stop on it.
     - ``make scan-gate-selftest``, scan shift simulation of every chain
     - self-test fails the planted copy (``scan: clockgate$_1 has its test enable on _05853_``) on the trial floorplan, where the scan stage moves all 180 gates
   * - L6
     - Removing the HRR in-flight check rests on a reader at d steps entering the five-step queue no sooner than d - 4 cycles after its producer issued, with the write at the end of stage 6 and one issue a cycle. The plan did not state these conditions. With a queue of 8 steps, or of 7 together with the write-back register that the plan allows, a (dd|dd) reader at d = 12 can be chosen 4 or 5 cycles after its producer issued and read the old word.
     - low
     - The plan states the condition d_min >= HQ + 5 + w (now 12 >= 10) and that it holds for every class, any K and FMA_PIPES = 2. The lane's read-before-write-back assertion stays. The bench guide's known-miss entry for this mutant goes with the check.
     - the lane's assertion in the twelve runs, ``classes`` (least d per class)
     - scratch copy with the check removed and FMA_PIPES = 2: workload (62.54%), classes, backpressure, reset_clk, boys_edge and streams pass with no assertion
   * - L7
     - Step 3 cut fields to the ranges that classes up to (dd|dd) reach. The chain number ``seq`` wraps, and at most 32 chains are in flight, so a range count gives 5 bits. The window test compares a 6-bit difference against 32, and with 5 bits it never closes, so a (dd|dd) block can be reused while a chain more than 32 behind still reads it.
     - low
     - Ranges come from the schedule generator's report over all 36 classes, and wrapping numbers keep twice the reuse window.
     - ``workload`` and ``classes`` with the lane's assertion
     - fixed in the plan
   * - L8
     - The plan named three steps but listed four, kept step 4 only if it gained and then dropped it with a gain of 52 cells, and took the savings of steps 2 and 3 from the ungated netlist. After step 1 only 902 of the 3,756 enable multiplexers are left, so a removed register bit saves about one cell. Even the top of both ranges leaves 26,574 cells, above 26,000.
     - low
     - Three steps in order, the mapping trial recorded as not taken, and the savings of steps 2 and 3 derived on the gated netlist. The release states its measured figure against the estimate.
     - the synthesized cell count of each step (sign-off ``size``)
     - fixed in the plan

Findings of the revision 2 review
---------------------------------

Before revision 2 was patched, the top's own units (AHB slave and register
file, TAP, BIST control and status, dispatcher, output FIFO) were read side by
side with the interface document and the bench guide, and a fault was counted
only where a short testbench drove the RTL at its ports and failed. Three were
shown. The AHB timing and map, both resets, every TAP instruction, BIST with
stuck-at faults in four macros and random record traffic on five seeds showed
no difference. The spare cells near each fault decide what revision 2 carries.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - START written over AHB, then BIST_STATUS read in the next address phase, with a quartet parked on ``out_*`` (``out_ready`` low). In the cycle in which busy has risen (``u_bist.busy_q``) and the read returns busy, ``out_valid`` is still 1, and so are ``rec_ready`` and ``rec_space`` (1111), although the interface document's BIST section has them low while a run is in progress. The dispatcher and output FIFO take busy only as a registered clear.
     - medium
     - Revision 2 drops ``out_valid`` with busy at the port (one spare AND2 in the hub, 19.7 um from the port's buffer, setup +15.6 ps through it). The record side would need four more gates at the hub's north edge on a busy net that comes no nearer than 72 um: with a buffer spare as repeater and NOR2 spares the paths to ``rec_ready`` and ``rec_space`` missed setup at SS by up to 68 ps against the 0.44 ns port budget, so it waits for the next all-layer revision, where the clear can act a cycle earlier (on the START commit). The interface document says so.
     - ``bist_edge`` phase after ``reset_jtag``: the three ports must be low from the run's first busy cycle
     - out_valid fixed in revision 2; all three fixed in revision 3, where the dispatcher and output FIFO clear on the START commit. The check fails on the base of release 1.2 and on revision 2 and passes on revision 3
   * - M2
     - START written, then a grid read in the next address phase: the read gets OKAY (it returned the checkerboard the previous run left) in the same slot in which a BIST_STATUS read returns busy through the slave's write overlay. The slave's legal check (``eri_ahb.sv``) uses busy, which is still 0 in the commit cycle.
     - low
     - None in revision 2. No net of the routed top carries the grid-and-busy term, and the term sits inside the slave's transfer decode, which feeds the error, read and write decisions of several registers. The fix (the overlay's start condition in the legal check) waits for the next all-layer revision. The interface document tells software to leave that cycle idle.
     - ``bist_edge`` phase after ``reset_jtag``: a grid read and a grid write right behind START must get ERROR
     - fixed in revision 3, whose legal check takes the start of a run. The check fails on the base of release 1.2 and on revision 2 and passes on revision 3
   * - M3
     - A run with a fault in a lane bank: BIST_FAIL_LO and the fail bit of BIST_STATUS read nonzero over AHB while done is still 0, although the interface document has them read zero until the first run ends. The controller loads the fail bits and hub addresses when the engines finish and raises done after it has collected the lanes' addresses. The TAP shows the words only with done, the AHB slave unqualified.
     - low
     - None in revision 2. Qualifying the words by done needs a gate on each of the 32 read-data bits (or on the 36 fail and 288 address bits), and the four clusters at the west end, where the slave sits, hold four AND2, eight NAND2 and eight NOR2 spares. It waits for the next all-layer revision. The interface document tells software to read the words once done is set.
     - ``bist_tap``: the fail words and BIST_STATUS bit 2 polled over AHB during the TAP's run must read zero until done
     - fixed in revision 3, which qualifies BIST_FAIL_LO/HI, BIST_ADDR n and the fail bit with done as the TAP does. The check fails on the base of release 1.2 and on revision 2 and passes on revision 3

The review read ``eri_ahb.sv``, ``eri_tap.sv``, ``eri_bist_ctrl.sv``,
``eri_dispatch.sv``, ``eri_outfifo.sv``, ``eri_top.sv`` and ``eri_pkg.sv`` in
full, with the BIST engine, synchronizers, clock gate and memory wrappers, and
the grid path of the Boys unit in part. It noted, without a failing case, that
SELECT resets only through the ``tck`` synchronizer, that lane busy ignores an
HRR still issuing, that ``out_valid`` may drop between the beats of one
quartet, and that ``error_second`` in the AHB slave takes no reset, which holds
``ahb_hreadyout`` at X in a four-state simulation that drives transfers from
time 0.

Each of these four notes now has a short bench case (bench guide, section
Runs). Three show no fault. After a short ``trst_n`` pulse SELECT keeps its
value, and the interface document gives it no reset value and lists it among
nothing that ``trst_n`` resets, while the status words stay as the BIST
section requires (``tap_select``). Lane busy stays high while a quartet is
open and falls once its last primitive is taken, while the lane still
computes, which the document now states (``lane_busy``). ``out_valid`` falls
between beats of one quartet, but no beat of another quartet comes between
them, which is what the Integrals section asks (``out_gaps``). The fourth is
a fault of four-state simulation only, listed as N5 below.

Findings of the revision 3 review
---------------------------------

The revised top RTL was read against the interface document in the same way,
by a reader who had not written it, and a fault was counted only where a
short testbench driving the ports failed. Besides the fixes of M1 to M3, the
reader drove the AHB map and wait states, both resets during AHB- and
TAP-started runs, every TAP instruction, TAP requests around resets and with
``tck`` stopped, and random traffic on the ports, with no difference.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - START written over AHB. In the commit cycle a grid access already gets ERROR and a BIST_STATUS read returns busy, while ``rec_ready``, ``rec_space`` and ``out_valid`` still show their old values. The interface document called the cycle after the commit the run's first without saying which cycle commits.
     - low
     - None in the RTL. The ports are registers and cannot fall before the edge that ends the commit cycle without a path from ``ahb_hwdata`` to every port register. The interface document now states the timing (BIST section): the write commits in the cycle after its data phase, the ports are low from the first busy cycle, an access whose data phase starts in the commit cycle sees the run, and a beat taken in the commit cycle belongs to the quartets the run discards.
     - ``bist_edge`` (ports low from the first busy cycle, grid accesses in the commit cycle get ERROR)
     - closed by the document
   * - N2
     - A grid write, then a read of the same word whose data phase coincides with the commit of a TAP-started run. The read waits behind the write, is issued in the first busy cycle when the SRAM already belongs to BIST, and ends with OKAY and the word it returned before.
     - medium
     - A TAP start waits while an AHB read or grid write is under way, and the slave's legal check takes the start of either kind of run.
     - the review's case, which passes on the fixed RTL; no bench run
     - fixed in revision 3
   * - N3
     - A run fails, the TAP sees done, then a new START or a ``clk`` reset clears the status words. For two ``tck`` periods the TAP's BIST_STATUS captures done 1, busy 0 and no fail bit, a passing run that never took place, because the TAP's done is synchronized and lags the words, which clear at once.
     - low
     - Revision 4. The ``clk`` side keeps a copy of the last finished run's results for the TAP, taken only while the TAP shows done low, and lowers the TAP's done only once the TAP has seen it high, by an echo of the TAP's synchronized done. A stopped ``tck`` holds only the TAP's view (interface document, BIST).
     - ``tap_snapshot`` after ``bist_tap``, which fails on revision 3
     - fixed in revision 4
   * - N4
     - Three streams have primitives in flight, so the Boys unit's three threads are full. ``rec_space`` reads 0000, yet a primitive of stream 0 offered then is taken at once.
     - low
     - None in the RTL, which promises a place only while a thread is free, so that a source never offers a primitive that must wait. The interface document now says so (Records).
     - ``streams``, ``workload`` (lanes idle 0.06% with this rule)
     - closed by the document
   * - N5
     - A four-state simulation drives NONSEQ transfers from time 0 with ``rst_n`` low and ``ahb_hready`` taken from ``ahb_hreadyout``. The response flop ``error_second`` has no reset, its X reaches ``ahb_hreadyout``, comes back through ``ahb_hready`` and stays, after the release too.
     - low
     - Revision 4. Every register that decides the response takes the reset, and the slave answers every transfer in reset with a zero-wait OKAY, as AHB asks of a slave in reset. The response is defined from the third rising edge with ``rst_n`` low.
     - ``make ahb-power-up`` (four-state), one of the own checks of ``make signoff``; it fails on revision 3
     - fixed in revision 4

Findings of the revision 4 review
---------------------------------

Revision 4 was read against the interface document in the same way, by a
reader who had written neither its RTL nor its bench, and a fault was counted
only where a short testbench driving the ports failed. The reader also drove
grid reads and writes in every order and around START and resets, the wait
states of every access, transfers from time 0, the ID and IDCODE, TAP requests
across a ``clk`` reset and the record and output ports around a START, with no
difference. Each case below is kept in ``tests/unit/review`` and runs with
``make review-cases``. It failed on the RTL as reviewed (commit 295ef20) and
passes on revision 4 as released.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A run started from the TAP commits in the first data-phase cycle of a register read, which the TAP's hold does not cover yet. The read completes in the first busy cycle and returns BIST_STATUS with busy clear, and the previous run's done and fail bits.
     - low
     - The slave's overlay for the commit cycle takes the start of either kind of run, so a read that completes in the first busy cycle shows the run, as for a START written over AHB. Revision 3 has the same fault.
     - ``tb_tap_start_status_read``
     - fixed in revision 4
   * - P2
     - A grid write whose data phase ends at the second rising edge after ``rst_n`` falls completes with OKAY, but the reset then clears the two request registers on its way, and the grid keeps the old word.
     - medium
     - A request register on the way to the grid loads a committed write also while it is reset, so every write that completed before the reset reaches the grid.
     - ``tb_grid_write_before_reset``
     - fixed in revision 4
   * - P3
     - The TAP's done and busy crossed to ``tck`` as separate bits that changed a ``clk`` cycle apart at a new start, so a ``tck`` edge between them captured done 0 and busy 0 while the run was under way.
     - low
     - The TAP's busy covers a run until its results are copied, rises before the TAP's done falls and falls after it rises, so a capture between them reads both high.
     - ``tb_tap_view_busy_gap``
     - fixed in revision 4

The reader noted without a failing case that the TAP's BIST_CTRL capture shows
busy 0 while the TAP still shows the last run done (as the document defines
the TAP's busy), that a record dropped in the START commit cycle sets no error
bit, that STATUS shows the old lane busy and FIFO bits in the commit cycle,
that the CYCLES and FMA counters are a cycle off where COUNT changes, and that
the TAP's status synchronizer is unknown until ``tck`` runs after power-up,
which had no effect at the ports.

