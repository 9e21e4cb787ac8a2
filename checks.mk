# Gate-level scan shift, power-up X and whole-chip BIST and TAP checks

# Keep the including makefile's default goal.
GATECHECK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ifndef SIM_RUN
include tools/sim.mk
endif

GATECHECK := build/gatecheck
GATECHECK_TIMEOUT ?= 600
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(GATECHECK)/cells.v
MACRO_MODELS = $(wildcard rtl/macros/*.v)

# netlists: routed ones by default, NETLIST= and LANE_NETLIST= for others
LANE_NETLIST ?= build/signoff/eri_lane/layout/final.v
TOP_NETLIST ?= build/signoff/eri_top/layout/final.v
LANE_SCAN_CHAINS ?= build/lane/scan_chains.txt
SCAN_CHAINS ?= build/$(LEVEL)/scan_chains.txt
SCAN_NETLIST = $(or $(NETLIST),$(if $(filter lane,$(LEVEL)),$(LANE_NETLIST),$(TOP_NETLIST)))
SCAN_NETLISTS = $(SCAN_NETLIST) $(if $(filter top,$(LEVEL)),$(LANE_NETLIST))

.PHONY: scan-shift scan-shift-selftest x-check x-check-selftest chip-test chip-test-selftest chip-test-final

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(GATECHECK)
	python3 scripts/cell_models.py --kit $(CELL_MODEL_DIR) --out $@

# scan shift: prepare, simulate, compare; $(1) level, $(2) chain file, $(3) netlists, $(4) folder
define scan_shift
	( rm -rf $(4) && mkdir -p $(4) && \
	python3 scripts/scan_shift.py prepare --level $(1) --chains $(2) \
		$(if $(filter top,$(1)),--lane-chains $(LANE_SCAN_CHAINS)) $(foreach netlist,$(3),--netlist $(netlist)) \
		--out $(4) && \
	echo "== scan shift simulation of $(1) ($(4)/sim.log)" && \
	{ timeout $(GATECHECK_TIMEOUT) $(SIM_GATE_RUN) --top scan_shift_tb $(4)/scan_shift_tb.sv $(CELL_MODELS) \
		$(3) $(MACRO_MODELS) > $(4)/sim.log 2>&1 || { tail -20 $(4)/sim.log; echo "scan shift: simulation FAILED"; false; }; } && \
	python3 scripts/scan_shift.py check --out $(4) )
endef

scan-shift: $(CELL_MODELS)
	@if [ "$(LEVEL)" != lane ] && [ "$(LEVEL)" != top ]; then echo "scan-shift: give LEVEL=lane or LEVEL=top"; exit 1; fi
	@start=$$(date +%s); \
	if $(call scan_shift,$(LEVEL),$(SCAN_CHAINS),$(SCAN_NETLISTS),$(GATECHECK)/scan_$(LEVEL)); then \
		echo "scan-shift $(LEVEL) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "scan-shift $(LEVEL) FAILED in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# Each broken input must fail the lane's scan shift on the chain that it breaks.
SCAN_SELFTEST := $(GATECHECK)/scan_selftest
scan-shift-selftest: $(CELL_MODELS)
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	@python3 scripts/scan_shift.py drop-flop --chains $(LANE_SCAN_CHAINS) --chain 5 --position 100 \
		--output $(SCAN_SELFTEST)/dropped_chains.txt
	@if $(call scan_shift,lane,$(SCAN_SELFTEST)/dropped_chains.txt,$(LANE_NETLIST),$(SCAN_SELFTEST)/dropped) \
		> $(SCAN_SELFTEST)/dropped.log 2>&1; then \
		echo "selftest: a dropped flop was NOT caught"; exit 1; fi
	@grep -E '^ +5 .*FAIL' $(SCAN_SELFTEST)/dropped/report.txt \
		|| { echo "selftest: the dropped flop failed the run but not chain 5"; tail $(SCAN_SELFTEST)/dropped.log; exit 1; }
	@echo "selftest: dropped flop caught"
	@python3 scripts/scan_shift.py swap-flops --chains $(LANE_SCAN_CHAINS) --netlist $(LANE_NETLIST) \
		--chain 3 --position 50 --distance 1 --output $(SCAN_SELFTEST)/swapped.v
	@if $(call scan_shift,lane,$(LANE_SCAN_CHAINS),$(SCAN_SELFTEST)/swapped.v,$(SCAN_SELFTEST)/swapped) \
		> $(SCAN_SELFTEST)/swapped.log 2>&1; then \
		echo "selftest: two swapped flops were NOT caught"; exit 1; fi
	@grep -E '^ +3 .*FAIL' $(SCAN_SELFTEST)/swapped/report.txt \
		|| { echo "selftest: the swap failed the run but not chain 3"; tail $(SCAN_SELFTEST)/swapped.log; exit 1; }
	@echo "selftest: swapped flops caught"
	@if $(call scan_shift,lane,$(SCAN_SELFTEST)/no_such_chains.txt,$(LANE_NETLIST),$(SCAN_SELFTEST)/missing) \
		> $(SCAN_SELFTEST)/missing.log 2>&1; then \
		echo "selftest: a missing chain file was NOT caught"; exit 1; fi
	@echo "selftest: missing chain file caught: $$(grep -m1 FAIL $(SCAN_SELFTEST)/missing.log)"
	@echo "scan-shift-selftest passed: every broken input failed"

# power-up X check of the top, on the RTL or on NETLIST with LANE_NETLIST
XCHECK_DESIGN ?= designs/eri_top.json
XCHECK_RTL = $(shell python3 scripts/design_files.py $(XCHECK_DESIGN))
BENCH_TB ?= tb
XCHECK_DIR = $(GATECHECK)/xcheck_$(if $(NETLIST),netlist,rtl)
XCHECK_FILES = $(if $(NETLIST),$(NETLIST) $(LANE_NETLIST),$(XCHECK_RTL)) $(MACRO_MODELS) $(CELL_MODELS)
XCHECK_SIM = $(if $(NETLIST),$(SIM_GATE_RUN),$(SIM_RUN))

# $(1) simulator command, $(2) files, $(3) folder
define x_check
	( mkdir -p $(3) && \
	timeout $(GATECHECK_TIMEOUT) $(1) --top x_check_tb $(BENCH_TB)/x_check_tb.sv $(2) > $(3)/sim.log 2>&1; status=$$?; \
	grep -E '^(x check|X CHECK|ERROR)' $(3)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^X CHECK PASS' $(3)/sim.log )
endef

x-check: $(CELL_MODELS)
	@for file in $(if $(NETLIST),$(NETLIST) $(LANE_NETLIST)); do \
		[ -f $$file ] || { echo "x-check: no netlist $$file"; exit 1; }; done
	@echo "== x check on $(if $(NETLIST),$(NETLIST) with $(LANE_NETLIST),the RTL) ($(XCHECK_DIR)/sim.log)"
	@start=$$(date +%s); \
	if $(call x_check,$(XCHECK_SIM),$(XCHECK_FILES),$(XCHECK_DIR)); then \
		echo "x-check passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "x-check FAILED in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# The RTL with the reset of out_valid removed must fail, and so must the RTL
# with the reset of the BIST status words removed.
XCHECK_SELFTEST := $(GATECHECK)/xcheck_selftest
x-check-selftest: $(CELL_MODELS)
	@rm -rf $(XCHECK_SELFTEST) && mkdir -p $(XCHECK_SELFTEST)
	@python3 scripts/x_check.py --file rtl/eri_outfifo.sv --register out_valid_q --output $(XCHECK_SELFTEST)/eri_outfifo.sv
	@if $(call x_check,$(SIM_RUN),$(patsubst rtl/eri_outfifo.sv,$(XCHECK_SELFTEST)/eri_outfifo.sv,$(XCHECK_RTL)) \
		$(MACRO_MODELS) $(CELL_MODELS),$(XCHECK_SELFTEST)/out_valid) > $(XCHECK_SELFTEST)/out_valid.log 2>&1; then \
		echo "selftest: out_valid without reset was NOT caught"; exit 1; fi
	@grep -q 'FAIL out_valid is x' $(XCHECK_SELFTEST)/out_valid/sim.log \
		|| { echo "selftest: the run failed, but not on out_valid"; tail $(XCHECK_SELFTEST)/out_valid/sim.log; exit 1; }
	@echo "selftest: out_valid without reset caught: $$(grep -m1 'FAIL out_valid' $(XCHECK_SELFTEST)/out_valid/sim.log)"
	@python3 scripts/x_check.py --file rtl/eri_bist_ctrl.sv --register done_q --register tap_q --register fail_q \
		--register address_q --output $(XCHECK_SELFTEST)/eri_bist_ctrl.sv
	@if $(call x_check,$(SIM_RUN),$(patsubst rtl/eri_bist_ctrl.sv,$(XCHECK_SELFTEST)/eri_bist_ctrl.sv,$(XCHECK_RTL)) \
		$(MACRO_MODELS) $(CELL_MODELS),$(XCHECK_SELFTEST)/bist_status) > $(XCHECK_SELFTEST)/bist_status.log 2>&1; then \
		echo "selftest: BIST status words without reset were NOT caught"; exit 1; fi
	@grep -q 'FAIL AHB BIST_STATUS reads' $(XCHECK_SELFTEST)/bist_status/sim.log \
		&& grep -q 'FAIL TAP BIST_STATUS' $(XCHECK_SELFTEST)/bist_status/sim.log \
		|| { echo "selftest: the run failed, but not on BIST_STATUS over AHB and the TAP"; \
			tail $(XCHECK_SELFTEST)/bist_status/sim.log; exit 1; }
	@echo "selftest: BIST status without reset caught: $$(grep -m1 'FAIL AHB BIST_STATUS' $(XCHECK_SELFTEST)/bist_status/sim.log)"
	@echo "selftest: and over the TAP: $$(grep -m1 'FAIL TAP BIST_STATUS' $(XCHECK_SELFTEST)/bist_status/sim.log)"
	@echo "x-check-selftest passed"

# AHB transfers from time 0 with rst_n low, four-state, on the RTL; +id= in AHB_POWER_UP_ARGS for an
# older revision
AHB_POWER_UP_DIR := $(GATECHECK)/ahb_power_up
AHB_POWER_UP_ARGS ?=
.PHONY: ahb-power-up ahb-power-up-selftest

# $(1) design files, $(2) folder
define ahb_power_up
	( mkdir -p $(2) && \
	timeout $(GATECHECK_TIMEOUT) $(SIM_RUN) --top ahb_power_up_tb $(BENCH_TB)/ahb_power_up_tb.sv $(1) \
		$(MACRO_MODELS) $(CELL_MODELS) $(AHB_POWER_UP_ARGS) > $(2)/sim.log 2>&1; status=$$?; \
	grep -E '^(ahb power-up|AHB POWER-UP|ERROR)' $(2)/sim.log; \
	[ $$status -eq 0 ] && grep -q '^AHB POWER-UP PASS' $(2)/sim.log )
endef

ahb-power-up: $(CELL_MODELS)
	@echo "== AHB from power-up on the RTL ($(AHB_POWER_UP_DIR)/sim.log)"
	@start=$$(date +%s); \
	if $(call ahb_power_up,$(XCHECK_RTL),$(AHB_POWER_UP_DIR)); then \
		echo "ahb-power-up passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "ahb-power-up FAILED in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# A slave whose reset leaves it in the second ERROR cycle must fail. Removing the reset of one
# response flop is not enough on revision 4: the slave ignores transfers while in reset, and the
# response decode's conditions take their else branch on X, so no X reaches the port.
AHB_POWER_UP_SELFTEST := $(GATECHECK)/ahb_power_up_selftest
ahb-power-up-selftest: $(CELL_MODELS)
	@rm -rf $(AHB_POWER_UP_SELFTEST) && mkdir -p $(AHB_POWER_UP_SELFTEST)
	@sed 's/^\( *\)error_second <= 1'"'"'b0;/\1error_second <= 1'"'"'b1;/' rtl/eri_ahb.sv > $(AHB_POWER_UP_SELFTEST)/eri_ahb.sv
	@! cmp -s rtl/eri_ahb.sv $(AHB_POWER_UP_SELFTEST)/eri_ahb.sv || { echo "selftest: the slave copy is unchanged"; exit 1; }
	@if $(call ahb_power_up,$(patsubst rtl/eri_ahb.sv,$(AHB_POWER_UP_SELFTEST)/eri_ahb.sv,$(XCHECK_RTL)),$(AHB_POWER_UP_SELFTEST)/broken) \
		> $(AHB_POWER_UP_SELFTEST)/broken.log 2>&1; then \
		echo "selftest: ERROR in reset was NOT caught"; exit 1; fi
	@grep -q 'FAIL in reset after edge' $(AHB_POWER_UP_SELFTEST)/broken/sim.log \
		|| { echo "selftest: the run failed, but not on the response in reset"; tail $(AHB_POWER_UP_SELFTEST)/broken/sim.log; exit 1; }
	@echo "selftest: ERROR in reset caught: $$(grep -m1 'FAIL in reset' $(AHB_POWER_UP_SELFTEST)/broken/sim.log)"
	@echo "ahb-power-up-selftest passed"

# whole-chip BIST and TAP test of the top, on the RTL or on NETLIST with LANE_NETLIST
CHIP_TEST_DIR = $(GATECHECK)/chip_test_$(if $(NETLIST),netlist,rtl)
CHIP_TEST_OUT = $(CHIP_TEST_DIR)/chip_test.txt
CHIP_TEST_DESIGN = $(if $(NETLIST),$(NETLIST) with four instances of $(LANE_NETLIST),the RTL)
CHIP_TEST_TIMEOUT ?= $(GATECHECK_TIMEOUT)

# Planted stuck-at faults (instance, address, bit, value) in lane 1 bank 3, grid SRAM 1
# and the upper FIFO SRAM, and what the bench expects (macro, address, bit, value).
CHIP_TEST_FAULTS := u_lane1.g_bank[3].u_bank.u_macro,77,18,1:u_boys.g_grid[1].u_sram.u_macro,200,101,0:u_outfifo.u_high.u_macro,45,60,1
CHIP_TEST_EXPECT := 11,77,18,1:33,200,101,0:35,45,60,1

# one simulation: $(1) folder, $(2) part, $(3) plusargs; writes PART.status, PART.txt and PART.log
define chip_test_part
	( mkdir -p $(1) && rm -f $(1)/$(2).status $(1)/$(2).txt && \
	echo "== chip test, $(2) part, on $(CHIP_TEST_DESIGN) ($(1)/$(2).log)" && \
	start=$$(date +%s); \
	timeout $(CHIP_TEST_TIMEOUT) $(XCHECK_SIM) --top chip_test_tb $(BENCH_TB)/chip_test_tb.sv $(XCHECK_FILES) \
		+part=$(2) +results=$(1)/$(2).txt $(3) > $(1)/$(2).log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(1)/$(2).status; \
	echo "   $(2) part: exit $$(cut -d' ' -f1 $(1)/$(2).status) in $$(cut -d' ' -f2 $(1)/$(2).status) s" )
endef

# the verdict of the parts: $(1) folder, $(2) parts, $(3) hand-off file
define chip_test_verdict
	python3 scripts/chip_test.py --folder $(1) $(foreach part,$(2),--part $(part)) \
		--design "$(CHIP_TEST_DESIGN)" $(if $(NETLIST),--netlist top=$(NETLIST) --netlist lane=$(LANE_NETLIST)) --out $(3)
endef

chip-test: $(CELL_MODELS)
	@for file in $(if $(NETLIST),$(NETLIST) $(LANE_NETLIST)); do \
		[ -f $$file ] || { echo "chip-test: no netlist $$file"; exit 1; }; done
	@rm -rf $(CHIP_TEST_DIR)
	@start=$$(date +%s); \
	$(call chip_test_part,$(CHIP_TEST_DIR),clean,); \
	$(call chip_test_part,$(CHIP_TEST_DIR),fault,'+fault=$(CHIP_TEST_FAULTS)' +expect_faults=$(CHIP_TEST_EXPECT)); \
	if $(call chip_test_verdict,$(CHIP_TEST_DIR),clean fault,$(CHIP_TEST_OUT)); then \
		echo "chip-test passed in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "chip-test FAILED in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

chip-test-final:
	$(MAKE) --no-print-directory chip-test NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST)

# A wrong IDCODE, a planted fault that the expectation misses, a hung run, a
# run past the wall-clock limit and a part that never ran must each fail, on
# the check that they break.
CHIP_SELFTEST = $(GATECHECK)/chip_test_selftest_$(if $(NETLIST),netlist,rtl)
CHIP_SELFTEST_EXTRA := u_lane3.g_bank[7].u_bank.u_macro,100,5,1

# $(1) case, $(2) part, $(3) plusargs, $(4) pattern that the hand-off must hold
define chip_selftest_case
	$(call chip_test_part,$(CHIP_SELFTEST)/$(1),$(2),$(3)) > $(CHIP_SELFTEST)/$(1).log 2>&1; \
	if $(call chip_test_verdict,$(CHIP_SELFTEST)/$(1),$(2),$(CHIP_SELFTEST)/$(1)/chip_test.txt) \
		>> $(CHIP_SELFTEST)/$(1).log 2>&1; then \
		echo "selftest: $(1) was NOT caught"; exit 1; fi; \
	grep -q -E '$(4)' $(CHIP_SELFTEST)/$(1)/chip_test.txt \
		|| { echo "selftest: $(1) failed the test, but not on $(4)"; tail $(CHIP_SELFTEST)/$(1).log; exit 1; }; \
	echo "selftest: $(1) caught: $$(grep -m1 -E '$(4)' $(CHIP_SELFTEST)/$(1)/chip_test.txt)"
endef

chip-test-selftest: $(CELL_MODELS)
	@rm -rf $(CHIP_SELFTEST) && mkdir -p $(CHIP_SELFTEST)
	@$(call chip_selftest_case,wrong_idcode,tap,+idcode=15E21003,^FAIL tap tap.idcode.after_trst read [0-9a-f]* expected 15e21003)
	@$(call chip_selftest_case,missed_fault,fault,'+fault=$(CHIP_TEST_FAULTS):$(CHIP_SELFTEST_EXTRA)' \
		+expect_faults=$(CHIP_TEST_EXPECT),^FAIL fault fault_run.ahb.bist_fail_lo read 80000800 expected 800)
	@$(call chip_selftest_case,time_out,clean,+limit_us=5,^# problem: clean: no closing line)
	@if $(MAKE) --no-print-directory chip-test CHIP_TEST_TIMEOUT=0.001 CHIP_TEST_DIR=$(CHIP_SELFTEST)/wall_clock \
		CHIP_TEST_OUT=$(CHIP_SELFTEST)/wall_clock/chip_test.txt > $(CHIP_SELFTEST)/wall_clock.log 2>&1; then \
		echo "selftest: a run past the wall-clock limit was NOT caught"; exit 1; fi
	@grep -q '^# problem: clean: time-out' $(CHIP_SELFTEST)/wall_clock/chip_test.txt \
		|| { echo "selftest: the limited run failed, but not on its time-out"; tail $(CHIP_SELFTEST)/wall_clock.log; exit 1; }
	@echo "selftest: wall-clock limit caught: $$(grep -m1 'time-out' $(CHIP_SELFTEST)/wall_clock/chip_test.txt)"
	@mkdir -p $(CHIP_SELFTEST)/not_run
	@if $(call chip_test_verdict,$(CHIP_SELFTEST)/not_run,clean,$(CHIP_SELFTEST)/not_run/chip_test.txt) \
		> $(CHIP_SELFTEST)/not_run.log 2>&1; then echo "selftest: a part that never ran was NOT caught"; exit 1; fi
	@echo "selftest: a part that never ran caught: $$(grep -m1 'problem' $(CHIP_SELFTEST)/not_run/chip_test.txt)"
	@echo "chip-test-selftest passed: every broken input failed"

# bank checker: every bench run of the design description on the RTL, with the checker bound into
# every lane bank wrapper, which the sign-off bench cannot hold
BANK_CHECK := $(GATECHECK)/bank_check
BANK_CHECK_RTL ?= $(XCHECK_RTL)
BANK_CHECK_FILES = tb/eri_ahb_monitor.sv tb/eri_tb.sv tb/eri_bank_check.sv $(BANK_CHECK_RTL) $(MACRO_MODELS) $(CELL_MODELS)

# $(1) folder, $(2) design files
define bank_check
	( rm -rf $(1) && mkdir -p $(1) && \
	python3 -c 'import json; [print(p) for p in json.load(open("designs/eri_top.json"))["bench"]["plusargs"]]' > $(1)/runs.txt && \
	[ -s $(1)/runs.txt ] && status=0 && \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+test=//; s/ .*//'); \
		timeout $(GATECHECK_TIMEOUT) $(SIM_RUN) --top eri_tb tb/eri_ahb_monitor.sv tb/eri_tb.sv tb/eri_bank_check.sv \
			$(2) $(MACRO_MODELS) $(CELL_MODELS) $$args > $(1)/$$name.log 2>&1; code=$$?; \
		line=$$(grep -a '^bank checkers:' $(1)/$$name.log | tail -1); \
		if [ $$code -eq 0 ] && grep -aq '^BENCH PASS' $(1)/$$name.log && echo "$$line" | grep -q ' 32 bound, [1-9][0-9]* chip enable cycles checked, .* 0 failed$$'; then \
			echo "  $$name: pass, $${line#bank checkers: }"; \
		else \
			echo "  $$name: FAIL (exit $$code) $${line:-no checker line} $$(grep -a -m1 -E 'FAIL|rror' $(1)/$$name.log | cut -c1-120)"; status=1; \
		fi; \
	done < $(1)/runs.txt && \
	exit $$status )
endef

bank-check: $(CELL_MODELS)
	@echo "== bank checker on every bench run ($(BANK_CHECK))"
	@start=$$(date +%s); \
	if $(call bank_check,$(BANK_CHECK),$(BANK_CHECK_RTL)) | tee $(BANK_CHECK).txt; then \
		if grep -q '^  capture: pass, .* [1-9][0-9]* captured words compared' $(BANK_CHECK).txt; then \
			echo "bank-check passed in $$(( $$(date +%s) - start )) s"; \
		else echo "bank-check FAILED: the capture run compared no captured word"; exit 1; fi; \
	else \
		echo "bank-check FAILED in $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

# A bank wrapper whose macro chip enable follows BIST's on every BIST cycle must fail.
BANK_SELFTEST := $(GATECHECK)/bank_check_selftest
bank-check-selftest: $(CELL_MODELS)
	@rm -rf $(BANK_SELFTEST) && mkdir -p $(BANK_SELFTEST)
	@sed 's/assign macro_ce = bist_active ? bist_ce : ce;/assign macro_ce = bist_active ? 1'"'"'b1 : ce;/' rtl/eri_sram_256x32.sv \
		> $(BANK_SELFTEST)/eri_sram_256x32.sv
	@! cmp -s rtl/eri_sram_256x32.sv $(BANK_SELFTEST)/eri_sram_256x32.sv || { echo "selftest: the wrapper copy is unchanged"; exit 1; }
	@if $(call bank_check,$(BANK_SELFTEST)/runs,$(patsubst rtl/eri_sram_256x32.sv,$(BANK_SELFTEST)/eri_sram_256x32.sv,$(BANK_CHECK_RTL))) \
		> $(BANK_SELFTEST)/check.log 2>&1; then echo "selftest: an extra chip enable was NOT caught"; exit 1; fi
	@grep -q '^  bist_ahb: FAIL' $(BANK_SELFTEST)/check.log \
		|| { echo "selftest: the run failed, but not in bist_ahb"; cat $(BANK_SELFTEST)/check.log; exit 1; }
	@echo "selftest: an extra chip enable caught: $$(grep -m1 '^  bist_ahb: FAIL' $(BANK_SELFTEST)/check.log | cut -c1-140)"

.PHONY: bank-check bank-check-selftest

# area by unit and by register array, from the synthesized netlists
AREA := build/area
AREA_LANE ?= $(LANE)
AREA_TOP ?= $(TOP)
AREA_LANE_CELLS ?= 36523
AREA_TOP_CELLS ?= 18077
AREA_LANE_LEFS = $(CELL_LEFS) $(PLATFORM)/lef/fakeram7_256x32.lef
AREA_TOP_LEFS = $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
	$(AREA_LANE)/abstract/eri_lane.lef
area_lane = python3 scripts/register_area.py --netlist $(1) --lef $(AREA_LANE_LEFS) --rtl rtl \
	--units $(AREA_LANE)/synth/units.txt --def $(AREA_LANE)/eco.def --expect-cells $(AREA_LANE_CELLS) --out $(2)

.PHONY: register-area register-area-selftest

register-area:
	@mkdir -p $(AREA)
	@echo "== lane ($(AREA_LANE))"
	@$(call area_lane,$(AREA_LANE)/synth/synth.v,$(AREA)/lane.rst)
	@echo "== top ($(AREA_TOP))"
	@python3 scripts/register_area.py --netlist $(AREA_TOP)/synth/synth.v --lef $(AREA_TOP_LEFS) --rtl rtl \
		--units $(AREA_TOP)/synth/units.txt --def $(AREA_TOP)/eco.def --expect-cells $(AREA_TOP_CELLS) --out $(AREA)/top.rst

# A cut netlist, an instance without pins and a missing cell must each fail.
AREA_SELFTEST := $(AREA)/selftest
register-area-selftest:
	@rm -rf $(AREA_SELFTEST) && mkdir -p $(AREA_SELFTEST)
	@$(call area_lane,$(AREA_LANE)/synth/synth.v,$(AREA_SELFTEST)/good.rst) > $(AREA_SELFTEST)/good.log \
		|| { echo "selftest: the lane's own netlist failed"; cat $(AREA_SELFTEST)/good.log; exit 1; }
	@echo "selftest: the lane's own netlist passes"
	@head -c 3000000 $(AREA_LANE)/synth/synth.v > $(AREA_SELFTEST)/cut.v
	@if $(call area_lane,$(AREA_SELFTEST)/cut.v,$(AREA_SELFTEST)/cut.rst) > $(AREA_SELFTEST)/cut.log; then \
		echo "selftest: a cut netlist was NOT caught"; exit 1; fi
	@echo "selftest: cut netlist caught: $$(grep -m1 FAIL $(AREA_SELFTEST)/cut.log)"
	@sed '/ \\bist_address\[0\]\$$_DFF_P_  ($$/,/^  );/{/^    \./d}' $(AREA_LANE)/synth/synth.v > $(AREA_SELFTEST)/no_pins.v
	@if $(call area_lane,$(AREA_SELFTEST)/no_pins.v,$(AREA_SELFTEST)/no_pins.rst) > $(AREA_SELFTEST)/no_pins.log; then \
		echo "selftest: an instance without pins was NOT caught"; exit 1; fi
	@grep -q 'FAIL.*has no pins' $(AREA_SELFTEST)/no_pins.log \
		|| { echo "selftest: the run failed, but not on the instance without pins"; cat $(AREA_SELFTEST)/no_pins.log; exit 1; }
	@echo "selftest: instance without pins caught: $$(grep -m1 FAIL $(AREA_SELFTEST)/no_pins.log)"
	@sed '/ \\bist_address\[0\]\$$_DFF_P_  ($$/,/^  );/d' $(AREA_LANE)/synth/synth.v > $(AREA_SELFTEST)/missing.v
	@if $(call area_lane,$(AREA_SELFTEST)/missing.v,$(AREA_SELFTEST)/missing.rst) > $(AREA_SELFTEST)/missing.log; then \
		echo "selftest: a missing cell was NOT caught"; exit 1; fi
	@echo "selftest: missing cell caught: $$(grep -m1 FAIL $(AREA_SELFTEST)/missing.log)"
	@echo "register-area-selftest passed: every broken netlist failed"

.DEFAULT_GOAL := $(GATECHECK_DEFAULT_GOAL)

# The revision 4 review's cases, each a short bench at the top's ports that failed on the RTL
# before its fix (design review, section Findings of the revision 4 review)
REVIEW_CASES := tb_tap_start_status_read tb_grid_write_before_reset tb_tap_view_busy_gap
REVIEW_DIR := $(GATECHECK)/review
.PHONY: review-cases
review-cases: $(CELL_MODELS)
	@mkdir -p $(REVIEW_DIR) && rm -f $(REVIEW_DIR)/failed
	@for case in $(REVIEW_CASES); do \
		echo "== review case $$case ($(REVIEW_DIR)/$$case.log)"; \
		if timeout $(GATECHECK_TIMEOUT) $(SIM_RUN) --top $$case tests/unit/review/$$case.sv $(XCHECK_RTL) \
			$(MACRO_MODELS) $(CELL_MODELS) > $(REVIEW_DIR)/$$case.log 2>&1; then \
			echo "   $$case passed"; \
		else \
			grep -m3 -E 'ERROR|FATAL|[Ee]rror' $(REVIEW_DIR)/$$case.log; echo "   $$case FAILED"; echo $$case >> $(REVIEW_DIR)/failed; \
		fi; \
	done
	@[ ! -s $(REVIEW_DIR)/failed ] || { echo "review cases failed: $$(cat $(REVIEW_DIR)/failed)"; exit 1; }
	@echo "review cases passed"

# the bench's runs on a copy of the RTL with FMA_PIPES = 2 and the assertions on; the self-test
# plants the room bound of 2 x FMA_PIPES, which overflows the lane accumulator's queue, and must fail
bench-pipes2: $(CELL_MODELS)
	BENCH_SIM="$(BENCH_SIM)" scripts/bench_pipes2.sh build/pipes2
bench-pipes2-selftest: $(CELL_MODELS)
	@if BENCH_SIM="$(BENCH_SIM)" scripts/bench_pipes2.sh build/pipes2_selftest --plant-old-room \
			> build/pipes2_selftest.log 2>&1; then \
		echo "selftest: the old room bound was NOT caught"; tail build/pipes2_selftest.log; exit 1; fi
	@grep -q 'Assertion failed' build/pipes2_selftest.log \
		|| { echo "selftest: the old room bound failed, but not on the lane's assertion"; tail build/pipes2_selftest.log; exit 1; }
	@echo "bench-pipes2-selftest passed: $$(grep -m1 'bench-pipes2: FAIL' build/pipes2_selftest.log)"
