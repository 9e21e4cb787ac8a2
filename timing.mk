# Flat timing, endpoint figures and clock tree figures

FIGURES := build/figures

# flat timing of the top with its lanes, every mode and corner, on the sign-off's netlists and
# parasitics, ports judged as in the top's sign-off
FLAT := build/flat
FLAT_CORNERS ?= $(SIGNOFF_CORNERS)
FLAT_MODES ?= $(MODES)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/eri_top/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_OUT)/eri_lane/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/eri_top/parasitics/CORNER.spef
FLAT_LANE_SPEF ?= $(SIGNOFF_OUT)/eri_lane/parasitics/CORNER.spef
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/eri_top
FLAT_ENV = $(filter-out FLOW_EXTRA_LIBS=%,$(call LAYOUT_ENV,top)) FLOW_EXTRA_LIBS=

flat-timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		echo "== flat timing $$mode $$corner ($(FLAT)/$${mode}_$$corner.log)"; \
		env FLAT_MODE=$$mode FLOW_CORNER=$$corner FLAT_OUT=$(FLAT)/$${mode}_$$corner \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
			FLAT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) FLAT_LANE_SPEF=$(subst CORNER,$$corner,$(FLAT_LANE_SPEF)) \
			$(FLAT_ENV) \
			$(LAYOUT_RUN) scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(FLAT)/$${mode}_$$corner.log; echo "flat timing FAILED in $$mode $$corner"; exit 1; }; \
		cat $(FLAT)/$${mode}_$$corner.summary; \
	done; done
	@python3 scripts/flat_verdict.py --top-signoff $(FLAT_TOP_SIGNOFF) $(FLAT)/*.summary

# A missing lane SPEF, a negative hold slack inside, a negative port slack and port budgets that
# count from another register than the top's sign-off must each fail.
FLAT_SELFTEST := build/flat_selftest
flat-timing-selftest:
	@if $(MAKE) --no-print-directory flat-timing FLAT=$(FLAT_SELFTEST)/run FLAT_MODES=func FLAT_CORNERS=FF \
		FLAT_LANE_SPEF=$(FLAT_SELFTEST)/no_such.spef > $(FLAT_SELFTEST).log 2>&1; then \
		echo "flat timing selftest FAILED: a missing lane SPEF passed"; exit 1; \
	else echo "flat timing selftest: a missing lane SPEF fails: $$(grep -m1 'does not exist' $(FLAT_SELFTEST).log)"; fi
	@mkdir -p $(FLAT_SELFTEST)
	@echo "flat func SS setup_ps 12.0 hold_ps -0.4 port_setup_ps 80.0 port_hold_ps 20.0 clk_reference a/CLK clk_reference_ps 300.0 tck_reference b/CLK tck_reference_ps 85.0" \
		> $(FLAT_SELFTEST)/negative_hold.summary
	@echo "flat func FF setup_ps 12.0 hold_ps 10.4 port_setup_ps 260.3 port_hold_ps -18.1 clk_reference a/CLK clk_reference_ps 300.0 tck_reference b/CLK tck_reference_ps 85.0" \
		> $(FLAT_SELFTEST)/negative_port.summary
	@for fault in negative_hold negative_port; do \
		if python3 scripts/flat_verdict.py $(FLAT_SELFTEST)/$$fault.summary > $(FLAT_SELFTEST)/$$fault.log; then \
			echo "flat timing selftest FAILED: $$fault passed"; exit 1; fi; \
		echo "flat timing selftest: $$fault fails: $$(grep -m1 '^FAIL' $(FLAT_SELFTEST)/$$fault.log)"; \
	done
	@summary=$$(ls $(FLAT)/func_FF.summary) || { echo "flat timing selftest: run make flat-timing first"; exit 1; }; \
	sed -E 's/clk_reference \S+ clk_reference_ps \S+/clk_reference u_lane1\/bra_top[0]$$_DFFE_PP_\/CLK clk_reference_ps 240.0/' \
		$$summary > $(FLAT_SELFTEST)/lane_reference.summary; \
	if python3 scripts/flat_verdict.py --top-signoff $(FLAT_TOP_SIGNOFF) $(FLAT_SELFTEST)/lane_reference.summary \
		> $(FLAT_SELFTEST)/lane_reference.log; then \
		echo "flat timing selftest FAILED: budgets from a lane register passed"; exit 1; fi; \
	echo "flat timing selftest: budgets from a lane register fail: $$(grep -m1 'inside a lane' $(FLAT_SELFTEST)/lane_reference.log)"

# worst setup slack by endpoint kind at SS, from the sign-off's timing data, and latch borrowing
# from an own timer run on the sign-off's netlist and parasitics; $(1) level
BORROW := $(FIGURES)/borrow
define endpoint_figures
	@rm -rf $(BORROW)/$(1) && mkdir -p $(BORROW)/$(1)
	@for mode in $(MODES); do \
		echo "== latch borrowing $(1) $$mode ($(BORROW)/$(1)/$$mode.log)"; \
		env $(call LAYOUT_ENV,$(1)) FLOW_CORNER=SS BORROW_MODE=$$mode BORROW_OUT=$(BORROW)/$(1)/$$mode \
			BORROW_NETLIST=$(SIGNOFF_OUT)/eri_$(1)/layout/final.v BORROW_SPEF=$(SIGNOFF_OUT)/eri_$(1)/parasitics/SS.spef \
			$(LAYOUT_RUN) scripts/latch_borrow.tcl > $(BORROW)/$(1)/$$mode.log 2>&1 \
			|| { tail -20 $(BORROW)/$(1)/$$mode.log; echo "latch borrowing FAILED in $(1) $$mode"; exit 1; }; \
	done
	@python3 scripts/endpoint_table.py --level eri_$(1) --signoff $(SIGNOFF_OUT)/eri_$(1) --borrow $(BORROW)/$(1) \
		--out $(FIGURES)/eri_$(1)_endpoints.txt
endef

timing-figures:
	$(call endpoint_figures,lane)
	$(call endpoint_figures,top)

# A missing sign-off report and a timing table without its output checks must each fail.
TIMING_SELFTEST := build/figures_selftest
timing-figures-selftest:
	@rm -rf $(TIMING_SELFTEST) && mkdir -p $(TIMING_SELFTEST)/eri_lane/layout
	@if python3 scripts/endpoint_table.py --level eri_lane --signoff $(TIMING_SELFTEST)/eri_lane --borrow $(BORROW)/lane \
		--out $(TIMING_SELFTEST)/missing.txt > $(TIMING_SELFTEST)/missing.log; then \
		echo "timing figures selftest FAILED: a missing report passed"; exit 1; fi
	@echo "timing figures selftest: a missing report fails: $$(cat $(TIMING_SELFTEST)/missing.log)"
	@cp $(SIGNOFF_OUT)/eri_lane/report.json $(TIMING_SELFTEST)/eri_lane/
	@ln -s $(abspath $(SIGNOFF_OUT)/eri_lane/layout/final.v) $(TIMING_SELFTEST)/eri_lane/layout/final.v
	@for mode in $(MODES); do \
		mkdir -p $(TIMING_SELFTEST)/eri_lane/timing/$$mode/SS; \
		grep -v -P '^slack\tmax\toutput setup' $(SIGNOFF_OUT)/eri_lane/timing/$$mode/SS/sta.tsv \
			> $(TIMING_SELFTEST)/eri_lane/timing/$$mode/SS/sta.tsv; \
	done
	@if python3 scripts/endpoint_table.py --level eri_lane --signoff $(TIMING_SELFTEST)/eri_lane --borrow $(BORROW)/lane \
		--out $(TIMING_SELFTEST)/no_outputs.txt > $(TIMING_SELFTEST)/no_outputs.log; then \
		echo "timing figures selftest FAILED: a table without output checks passed"; exit 1; fi
	@echo "timing figures selftest: a table without output checks fails: $$(cat $(TIMING_SELFTEST)/no_outputs.log)"

# clock tree insertion delay and skew: the lane alone, the top with the lanes' views, and flat;
# $(1) view, $(2) its settings
CLOCK := $(FIGURES)/clock
CLOCK_VIEWS := lane top flat
CLOCK_CORNERS ?= $(SIGNOFF_CORNERS)
CLOCK_LANE_SPEF ?= $(FLAT_LANE_SPEF)
define clock_tree
	@for corner in $(CLOCK_CORNERS); do \
		echo "== clock tree $(1) $$corner ($(CLOCK)/$(1)_$$corner.log)"; \
		env $(2) CLOCK_VIEW=$(1) FLOW_CORNER=$$corner CLOCK_OUT=$(CLOCK)/$(1)_$$corner \
			CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
			CLOCK_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) CLOCK_LANE_SPEF=$(subst CORNER,$$corner,$(CLOCK_LANE_SPEF)) \
			$(LAYOUT_RUN) scripts/clock_tree.tcl > $(CLOCK)/$(1)_$$corner.log 2>&1 \
			|| { tail -20 $(CLOCK)/$(1)_$$corner.log; echo "clock tree FAILED in $(1) $$corner"; exit 1; }; \
	done
endef

clock-figures:
	@rm -rf $(CLOCK) && mkdir -p $(CLOCK)
	$(if $(filter lane,$(CLOCK_VIEWS)),$(call clock_tree,lane,$(call LAYOUT_ENV,lane)))
	$(if $(filter top,$(CLOCK_VIEWS)),$(call clock_tree,top,$(call LAYOUT_ENV,top)))
	$(if $(filter flat,$(CLOCK_VIEWS)),$(call clock_tree,flat,$(FLAT_ENV)))
	@python3 scripts/clock_table.py --views $(CLOCK_VIEWS) --corners $(CLOCK_CORNERS) --folder $(CLOCK) \
		--out $(FIGURES)/clock_tree.txt

# A missing lane SPEF and a figures file without the lanes' registers must each fail.
CLOCK_SELFTEST := build/figures_selftest/clock
clock-figures-selftest:
	@rm -rf $(CLOCK_SELFTEST) && mkdir -p $(CLOCK_SELFTEST)
	@if $(MAKE) --no-print-directory clock-figures CLOCK=$(CLOCK_SELFTEST)/run FIGURES=$(CLOCK_SELFTEST) \
		CLOCK_VIEWS=lane CLOCK_CORNERS=SS CLOCK_LANE_SPEF=$(CLOCK_SELFTEST)/no_such.spef > $(CLOCK_SELFTEST)/missing.log 2>&1; then \
		echo "clock figures selftest FAILED: a missing lane SPEF passed"; exit 1; fi
	@echo "clock figures selftest: a missing lane SPEF fails: $$(grep -m1 'does not exist' $(CLOCK_SELFTEST)/missing.log)"
	@mkdir -p $(CLOCK_SELFTEST)/cut
	@cp $(CLOCK)/*.clocks $(CLOCK_SELFTEST)/cut/
	@sed -i '/u_lane2_flops/d' $(CLOCK_SELFTEST)/cut/flat_SS.clocks
	@if python3 scripts/clock_table.py --views $(CLOCK_VIEWS) --corners $(CLOCK_CORNERS) --folder $(CLOCK_SELFTEST)/cut \
		--out $(CLOCK_SELFTEST)/cut.txt > $(CLOCK_SELFTEST)/cut.log; then \
		echo "clock figures selftest FAILED: flat figures without lane 2's flops passed"; exit 1; fi
	@echo "clock figures selftest: flat figures without lane 2's flops fail: $$(grep -m1 FAIL $(CLOCK_SELFTEST)/cut.log)"

.PHONY: flat-timing flat-timing-selftest timing-figures timing-figures-selftest clock-figures clock-figures-selftest

# clock tree cost of a top after its tree: insertion delay at its own flops and the clock group's
# power at SS; CLOCK_COST_BUILD names a copy laid out with other spare settings
CLOCK_COST_BUILD ?= $(TOP)
CLOCK_COST_STAGE ?= cts
clock-cost:
	@env $(filter-out FLOW_BUILD=%,$(call LAYOUT_ENV,top)) FLOW_BUILD=$(CLOCK_COST_BUILD) CLOCK_COST_STAGE=$(CLOCK_COST_STAGE) \
		$(LAYOUT_RUN) scripts/clock_cost.tcl > $(CLOCK_COST_BUILD)/clock_cost_$(CLOCK_COST_STAGE).log 2>&1 \
		|| { tail -20 $(CLOCK_COST_BUILD)/clock_cost_$(CLOCK_COST_STAGE).log; exit 1; }
	@grep -E '^clock cost|^Clock|^Total' $(CLOCK_COST_BUILD)/clock_cost_$(CLOCK_COST_STAGE).log

.PHONY: clock-cost

# Worst paths of the routed top in every mode at SS, each cell's region read from its place: no
# path may run between the west end and the hub more than once. STRIP_SPEF defaults to the
# sign-off command's parasitics; the record of run r31 gives a layout on which it failed.
STRIP_SPEF ?= $(SIGNOFF_OUT)/eri_top/parasitics/SS.spef
STRIP_PATHS ?= 2000
STRIP_BUILD ?= $(TOP)
strip-check:
	@[ -f $(STRIP_SPEF) ] || { echo "strip check: no parasitics $(STRIP_SPEF)"; exit 1; }
	@for mode in $(MODES); do \
		rm -f $(STRIP_BUILD)/strip_$$mode.rpt; \
		env FLOW_MODE=$$mode FLOW_STRIP_SPEF=$(STRIP_SPEF) FLOW_STRIP_PATHS=$(STRIP_PATHS) \
			$(filter-out FLOW_BUILD=%,$(call LAYOUT_ENV,top)) FLOW_BUILD=$(STRIP_BUILD) \
			$(LAYOUT_RUN) flow/top/strip_paths.tcl > $(STRIP_BUILD)/strip_$$mode.log 2>&1 \
			|| { tail -20 $(STRIP_BUILD)/strip_$$mode.log; echo "strip check FAILED to run in $$mode"; exit 1; }; \
		grep -E '^strip: (PASS|FAIL)|paths read' $(STRIP_BUILD)/strip_$$mode.rpt \
			|| { echo "strip check: no verdict in $(STRIP_BUILD)/strip_$$mode.rpt"; exit 1; }; \
	done
	@for mode in $(MODES); do grep -q '^strip: PASS' $(STRIP_BUILD)/strip_$$mode.rpt \
		|| { echo "strip check FAILED in $$mode"; exit 1; }; done
	@echo "strip check passed: no path crosses between the west end and the hub more than once"

.PHONY: strip-check

# The routed top in every mode at SS and FF with a folder of lane views, so that two sets of
# views can be compared on one layout without rebuilding the top
TOP_VIEWS := build/top_views
TOP_VIEWS_DB ?= $(TOP)/eco.odb
TOP_VIEWS_SPEF ?= $(TOP)/eco/after.spef
TOP_VIEWS_LIBS ?= $(LANE)/abstract
TOP_VIEWS_NAME ?= current
top-lane-views:
	@mkdir -p $(TOP_VIEWS)/$(TOP_VIEWS_NAME)
	@echo "== top timing with the lane views in $(TOP_VIEWS_LIBS) ($(TOP_VIEWS)/$(TOP_VIEWS_NAME).log)"
	@env $(filter-out FLOW_BUILD=% FLOW_EXTRA_LIBS=%,$(call LAYOUT_ENV,top)) FLOW_BUILD=$(TOP_VIEWS)/$(TOP_VIEWS_NAME) \
		FLOW_EXTRA_LIBS=$(TOP_VIEWS_LIBS)/eri_lane_SS.lib VIEWS_TOP_DB=$(TOP_VIEWS_DB) VIEWS_TOP_SPEF=$(TOP_VIEWS_SPEF) \
		$(LAYOUT_RUN) scripts/top_lane_views.tcl > $(TOP_VIEWS)/$(TOP_VIEWS_NAME).log 2>&1 \
		|| { tail -20 $(TOP_VIEWS)/$(TOP_VIEWS_NAME).log; echo "top timing with lane views FAILED"; exit 1; }
	@cat $(TOP_VIEWS)/$(TOP_VIEWS_NAME)/eco.rpt

.PHONY: top-lane-views
