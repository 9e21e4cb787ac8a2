r15: BIST and TAP on the routed chip netlists
=============================================

Run r15 simulated the whole chip at gate level for the first time. The
netlists are the sign-off command's final netlists of the build of commit
aaa6d8a (the RTL in which a ``clk`` reset clears the BIST status words):
the top's ``layout/final.v`` (29,877 cells of its own and the four hub
macros) with the lane's ``layout/final.v`` (38,208 cells and eight banks)
placed as ``u_lane0`` to ``u_lane3``, so 182,709 cells and 36 macros in all.
The cells run on the kit's models as ``scripts/cell_models.py`` writes them
(all three thresholds, 10 ps clock-to-out on flops and latches, specify
blocks off) and the macros on the project's models. The simulator ran in
four states, so every flop, latch and macro word started unknown. The
first check of each part sees the registered outputs unknown before the
first ``clk`` edge (``hreadyout x rec_ready x out_valid x at 0.278 ns``). ``rst_n`` and ``trst_n`` were held low for 8 ``tck``
cycles with ``clk`` at 1.111 ns and ``tck`` at 20 ns, then released.

The command was ``make chip-test-final`` at commit b6f448b, which runs
``chip_test_tb`` twice (see the bench guide, section "Whole-chip BIST and
TAP test"). Every one of the 209 checks passed:

.. code-block:: text

   == chip test, clean part, on build/signoff/eri_top/layout/final.v with four instances of build/signoff/eri_lane/layout/final.v
      clean part: exit 0 in 13 s
   == chip test, fault part, on build/signoff/eri_top/layout/final.v with four instances of build/signoff/eri_lane/layout/final.v
      fault part: exit 0 in 11 s
   chip test PASS: 209 checks in 2 parts, 0 failed (build/handoff/chip_test.txt)
   chip-test passed in 25 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
     - Read from the netlist
   * - Power-up, both parts
     - 2 x 43
     - IDCODE 0x15E2_1001; BIST_STATUS, BIST_FAIL_LO/HI, all 36 BIST_ADDR words and the TAP's 48-bit BIST_STATUS zero
   * - TAP sequence
     - 14
     - ``tdo_en`` 0 at once on ``trst_n`` in Shift-DR; IDCODE after ``trst_n`` and after five TMS high; BYPASS 0x16B46 for 0xB5A3 in (one bit of delay); BIST_CTRL capture 0x00 after reset and 0x36 with SELECT 27; no run without START
   * - Clean run over the TAP
     - 9
     - done after 6 polls; busy captured as 0x47; fail bits 0; address 0 for macro 35; BIST_STATUS 0xA over AHB
   * - Clean run over AHB
     - 42
     - done 5,196 cycles after START; BIST_STATUS 0x2; STATUS 0x200; fail words 0; all 36 BIST_ADDR words 0
   * - Run with faults, over the TAP
     - 16
     - status bits 0b101; fail bits 0xA_0000_0800 (macros 11, 33 and 35); addresses 0x4D, 0xC8 and 0x2D
   * - The same run, over AHB
     - 40
     - BIST_STATUS 0xE; BIST_FAIL_LO 0x800, BIST_FAIL_HI 0xA; BIST_ADDR 11, 33 and 35 0x14D, 0x1C8 and 0x12D, all others 0
   * - ``tdo_en`` at every TAP step, both parts
     - 2
     - high in the shift states only, never unknown

The planted faults were lane 1 bank 3 (macro 11) address 77 bit 18 stuck at
1, grid SRAM 1 (macro 33) address 200 bit 101 stuck at 0 and the upper FIFO
SRAM (macro 35) address 45 bit 60 stuck at 1. The bench's March C- walk
gives 77, 200 and 45 as the first failing addresses, which the chip
reported. Lines from ``build/handoff/chip_test.txt``:

.. code-block:: text

   PASS clean tap.idcode.after_tms_reset read 15e21001 expected 15e21001
   PASS clean tap.bypass.shift read 16b46 expected 16b46
   PASS clean tap_run.fail_bits read 0 expected 0
   PASS clean ahb_run.done BIST_STATUS 00000002 after 5196 cycles from START
   PASS fault fault_run.tap.fail_bits read a00000800 expected a00000800
   PASS fault fault_run.tap.address.33 read c8 expected c8
   PASS fault fault_run.ahb.bist_fail_hi read a expected a
   PASS fault fault_run.ahb.bist_addr.35 read 12d expected 12d

The four-state X check now also reads the BIST status words after the
power-up reset. On the same final netlists (``make x-check-final``):

.. code-block:: text

   x check: 537 samples of 9 control outputs, 0 failures
   x check: BIST status over AHB (39 registers) and the TAP (48 bits), 0 failures
   X CHECK PASS

Self-tests
----------

Each broken input failed, on the check that it breaks. The chip test's
self-test ran on the same final netlists, the X check's on the RTL:

.. code-block:: text

   selftest: wrong_idcode caught: FAIL tap tap.idcode.after_trst read 15e21001 expected 15e21003
   selftest: missed_fault caught: FAIL fault fault_run.ahb.bist_fail_lo read 80000800 expected 800
   selftest: time_out caught: # problem: clean: no closing line, the run did not finish
   selftest: wall-clock limit caught: # problem: clean: time-out, the simulator was stopped after 1 s
   selftest: a part that never ran caught: # problem: clean: no status file ..., the simulation did not run
   selftest: BIST status without reset caught: x check: FAIL AHB BIST_STATUS reads 0000000X, expected 0
   selftest: and over the TAP: x check: FAIL TAP BIST_STATUS shifts out XxxxxxxxxxxX, expected 0

The missed fault is a fourth stuck bit, in lane 3 bank 7 (macro 31) at
address 100, which the expectation leaves out. It also failed
``fault_run.tap.fail_bits`` and ``fault_run.ahb.bist_addr.31`` (read 0x164).

Run time
--------

A whole ``make chip-test-final`` took 25 s, and the self-test 31 s. The
parts are short: the clean part simulates 20.3 us (18,300 ``clk`` cycles)
and the fault part 13.2 us. The machine carried a load of 17 to 28 on its
15 cores during these runs, so the times below vary by a few seconds from
run to run. More simulator threads do not help at this size.

.. list-table:: Clean part, final netlists
   :header-rows: 1

   * - Threads
     - Wall time, two runs
     - Peak memory
   * - 1
     - 11.3 s, 11.0 s
     - 0.50 GB
   * - 2
     - 10.4 s, 10.4 s
     - 0.55 GB
   * - 4 (the project's setting)
     - 18.9 s, 10.9 s
     - 0.50 GB

The flow's exported netlists of the same build (``build/top/export/top.v``
and ``build/lane/export/lane.v``), which also hold 648,159 and 226,777
filler and tap cells, took 14 to 24 s for the
clean part and 1.0 GB. No simulator option was changed.

Not checked
-----------

- Timing: the cells have no delays but the clock-to-out, and no SDF was
  read, so the run shows the function of the routed netlists, not their
  speed.
- Three of the 36 macros carried a fault, one of each kind. The other 33
  were seen to pass, but a fault in them was not seen to be reported.
  Only single stuck-at bits were planted, and the models apply them to
  reads only.
- The BIST ran with no traffic. A run started during traffic, a ``clk``
  reset during a run or the TAP's handshake, a second START during a run
  and the grid's ERROR responses during a run are left to the RTL bench
  (runs ``bist_ahb`` and ``bist_tap``).
- Of the TAP, the pause states, unused instruction codes and scans of no
  bits were not run.
- Scan mode and functional traffic were not run in this test; the scan
  shift and X checks cover parts of them.
