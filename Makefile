# Sungazer-ERI layout flow

THREADS ?= 8
SOURCE ?= rtl

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
LANE := build/lane
TOP := build/top
LANE_SPEF := $(LANE)/extract/eco.spef
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# sources
ifeq ($(SOURCE),standin)
LANE_RTL := build/flow_standin/eri_lane.sv
TOP_RTL := build/flow_standin/eri_lane.sv build/flow_standin/eri_top.sv
else
LANE_RTL := $(shell python3 scripts/design_files.py designs/eri_lane.json)
TOP_RTL := $(shell python3 scripts/design_files.py designs/eri_top.json)
endif

# slow-corner libraries for synthesis, macros last
VTS := LVT RVT
LAYOUT_VTS := LVT RVT SLVT
KIT_LIBS = $(foreach vt,$(if $(2),$(2),$(VTS)),$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
LANE_MACRO_LIBS := $(NLDM)/fakeram7_256x32.lib
TOP_MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeregfile_128x64.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DLL* DHL* ICGx*DC*

# lane register enables of 32 bits or more become clock gates
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
LANE_CLOCK_GATE_BITS := 32

# the spare, ECO, extraction and hand-off scripts are no input of the layout stages before them
COMMON := $(filter-out flow/common/eco.tcl flow/common/spare.tcl flow/common/extract.tcl flow/common/handoff%.tcl,$(wildcard flow/common/*.tcl))
MODES := func shift capture bist
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) \
	FLOW_SDC=constraints/eri_$(1).sdc FLOW_NETLIST=build/$(1)/synth/synth.v \
	FLOW_LANE_SUMMARY=$(LANE)/synth/summary.tcl FLOW_TOP_SUMMARY=$(TOP)/synth/summary.tcl \
	FLOW_LANE_CHAINS=$(LANE)/scan_chains.txt FLOW_TOP_PINS=$(TOP_PINS) FLOW_EXTRACT_RUN="$(EXTRACT_RUN)" FLOW_LANE_SPEF=$(LANE_SPEF) \
	FLOW_EXTRA_LEFS="$(if $(filter top,$(1)),$(LANE)/abstract/eri_lane.lef)" \
	FLOW_EXTRA_LIBS="$(if $(filter top,$(1)),$(LANE)/abstract/eri_lane_SS.lib)"

# run one layout script, keep its log, and show the end of it on failure
define run_layout
	@echo "== $(1) $(2)"
	@mkdir -p build/$(1)
	@start=$$(date +%s); \
	if env $(call LAYOUT_ENV,$(1)) $(LAYOUT_RUN) $(3) > build/$(1)/$(2).log 2>&1; then \
		echo "   $(1) $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -40 build/$(1)/$(2).log; echo "   $(1) $(2) FAILED (build/$(1)/$(2).log)"; exit 1; \
	fi
endef

.PHONY: FORCE all lane lane-ci lane-unit bench-pipes2 bench-pipes2-selftest lane-synth lane-floorplan lane-scan scan-gate-selftest lane-pdn lane-gpl lane-dpl lane-extract lane-abstract lane-eco-check \
	lane-timing lane-equiv top top-synth top-floorplan top-scan top-pdn top-gpl top-dpl top-timing \
	top-ci lane-ci-selftest check check-floorplan early images picture status clean-lane clean-top ci ci-bench vectors-check

all: lane top

# ---------------------------------------------------------------- synthesis
$(LANE)/synth.hash: FORCE
	@scripts/stage_hash.sh $@ "$(SOURCE) $(VTS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(LANE_CLOCK_GATE_BITS)" $(LANE_RTL) constraints/eri_lane.sdc $(SYNTH_SCRIPT) tools/synth_summary.py

$(LANE)/synth.done: $(LANE)/synth.hash
	@echo "== lane synthesis"
	@rm -rf $(LANE)/synth && mkdir -p $(LANE)/synth
	@SYNTH_TOP=eri_lane SYNTH_OUT=$(LANE)/synth THREADS=$(THREADS) \
		SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS=$(LANE_CLOCK_GATE_BITS) \
		SYNTH_LIBS="$(call KIT_LIBS,SS) $(LANE_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOX="" SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=constraints/eri_lane.sdc \
		$(SYNTH_RUN) > $(LANE)/synth/synth.log 2>&1 || { tail -30 $(LANE)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LANE)/synth/synth_cells.txt lane $(LANE)/synth/summary.tcl $(LANE)/synth/units.txt $(CELL_LEFS)
	@touch $@

$(TOP)/synth.hash: FORCE
	@scripts/stage_hash.sh $@ "$(SOURCE) $(VTS) $(SYNTH_DONT_USE)" $(TOP_RTL) constraints/eri_top.sdc $(SYNTH_SCRIPT) tools/synth_summary.py

$(TOP)/synth.done: $(TOP)/synth.hash
	@echo "== top synthesis"
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	@SYNTH_TOP=eri_top SYNTH_OUT=$(TOP)/synth THREADS=$(THREADS) \
		SYNTH_LIBS="$(call KIT_LIBS,SS) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOX="eri_lane" SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/eri_top.sdc \
		$(SYNTH_RUN) > $(TOP)/synth/synth.log 2>&1 || { tail -30 $(TOP)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TOP)/synth/synth_cells.txt top $(TOP)/synth/summary.tcl $(TOP)/synth/units.txt $(CELL_LEFS)
	@touch $@

lane-synth: $(LANE)/synth.done
top-synth: $(TOP)/synth.done

# ---------------------------------------------------------------- lane layout
$(LANE)/floorplan.hash: FORCE $(LANE)/synth.done
	@scripts/stage_hash.sh $@ "" $(LANE)/synth/synth.v $(LANE)/synth/summary.tcl \
		flow/lane/floorplan.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/floorplan.done: $(LANE)/floorplan.hash
	$(call run_layout,lane,floorplan,flow/lane/floorplan.tcl)
	@touch $@

$(LANE)/scan.hash: FORCE $(LANE)/floorplan.done
	@scripts/stage_hash.sh $@ "" $(LANE)/floorplan.odb flow/lane/scan.tcl $(COMMON)
$(LANE)/scan.done: $(LANE)/scan.hash
	$(call run_layout,lane,scan,flow/lane/scan.tcl)
	@touch $@

# A clock gate whose test enable sits on a working net must stop the lane's scan stage, because
# equivalence is proved with scan_en low and cannot see it. The gate is planted in a copy.
SCAN_GATE_SELFTEST := build/scan_gate_selftest
SCAN_GATE_SOURCE ?= $(LANE)/floorplan.odb
scan-gate-selftest:
	@[ -f $(SCAN_GATE_SOURCE) ] || { echo "scan-gate-selftest: no floorplan $(SCAN_GATE_SOURCE)"; exit 1; }
	@rm -rf $(SCAN_GATE_SELFTEST) && mkdir -p $(SCAN_GATE_SELFTEST)
	@echo "== plant a clock gate with its test enable on its own enable net"
	@env $(call LAYOUT_ENV,lane) FLOW_BUILD=$(SCAN_GATE_SELFTEST) SCAN_GATE_SOURCE=$(SCAN_GATE_SOURCE) \
		$(LAYOUT_RUN) scripts/scan_gate_plant.tcl > $(SCAN_GATE_SELFTEST)/plant.log 2>&1 \
		|| { tail -20 $(SCAN_GATE_SELFTEST)/plant.log; echo "scan-gate-selftest: planting FAILED"; exit 1; }
	@grep '^plant:' $(SCAN_GATE_SELFTEST)/plant.log
	@echo "== lane scan stage on the planted copy"
	@if env $(call LAYOUT_ENV,lane) FLOW_BUILD=$(SCAN_GATE_SELFTEST) $(LAYOUT_RUN) flow/lane/scan.tcl \
		> $(SCAN_GATE_SELFTEST)/scan.log 2>&1; then \
		echo "selftest: the planted gate was NOT caught"; exit 1; fi
	@grep -q 'has its test enable on' $(SCAN_GATE_SELFTEST)/scan.log \
		|| { tail -20 $(SCAN_GATE_SELFTEST)/scan.log; echo "selftest: the scan stage failed, but not on the planted gate"; exit 1; }
	@echo "selftest: planted gate caught: $$(grep -m1 'has its test enable on' $(SCAN_GATE_SELFTEST)/scan.log)"
	@echo "scan-gate-selftest passed"

$(LANE)/pdn.hash: FORCE $(LANE)/scan.done
	@scripts/stage_hash.sh $@ "" $(LANE)/scan.odb flow/lane/pdn.tcl $(COMMON)
$(LANE)/pdn.done: $(LANE)/pdn.hash
	$(call run_layout,lane,pdn,flow/lane/pdn.tcl)
	@touch $@

$(LANE)/gpl.hash: FORCE $(LANE)/pdn.done
	@scripts/stage_hash.sh $@ "" $(LANE)/pdn.odb flow/lane/gpl.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/gpl.done: $(LANE)/gpl.hash
	$(call run_layout,lane,gpl,flow/lane/gpl.tcl)
	@touch $@

# spare cell clusters among the placed logic
$(LANE)/spare.hash: FORCE $(LANE)/gpl.done
	@scripts/stage_hash.sh $@ "" $(LANE)/gpl.odb flow/common/spare.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/spare.done: $(LANE)/spare.hash
	$(call run_layout,lane,spare,flow/common/spare.tcl)
	@grep '^spare:' $(LANE)/spare.log
	@touch $@

$(LANE)/dpl.hash: FORCE $(LANE)/spare.done
	@scripts/stage_hash.sh $@ "" $(LANE)/spare.odb flow/lane/dpl.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/dpl.done: $(LANE)/dpl.hash
	$(call run_layout,lane,dpl,flow/lane/dpl.tcl)
	@touch $@

# Parasitics of the routed lane from the open extractor, which the views, the hand-off and the
# export read. The router's own extraction read long nets 3 to 5% lighter than sign-off's.
$(LANE)/extract.hash: FORCE $(LANE)/eco.done
	@scripts/stage_hash.sh $@ "$(EXTRACT_TOOL)" $(LANE)/eco.def flow/common/extract.tcl flow/common/settings.tcl
$(LANE)/extract.done: $(LANE)/extract.hash
	@echo "== lane extract"
	@mkdir -p $(LANE)/extract && rm -f $(LANE_SPEF)
	@start=$$(date +%s); \
	env $(call LAYOUT_ENV,lane) FLOW_EXTRACT_DEF=$(LANE)/eco.def FLOW_EXTRACT_SPEF=$(LANE_SPEF) \
		$(EXTRACT_RUN) flow/common/extract.tcl > $(LANE)/extract.log 2>&1 \
		&& grep -q '^extract: wrote $(LANE_SPEF)$$' $(LANE)/extract.log && [ -s $(LANE_SPEF) ] \
		|| { tail -20 $(LANE)/extract.log; echo "   lane extract FAILED ($(LANE)/extract.log)"; exit 1; }; \
	echo "   lane extract done in $$(( $$(date +%s) - start )) s"
	@touch $@

$(LANE)/abstract.hash: FORCE $(LANE)/eco.done $(LANE)/extract.done
	@scripts/stage_hash.sh $@ "" $(LANE)/eco.odb $(LANE_SPEF) flow/lane/abstract.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/abstract.done: $(LANE)/abstract.hash
	@mkdir -p $(LANE)/abstract
	$(call run_layout,lane,abstract_SS,flow/lane/abstract.tcl)
	@echo "== lane abstract FF"; env FLOW_CORNER=FF $(call LAYOUT_ENV,lane) $(LAYOUT_RUN) flow/lane/abstract.tcl > $(LANE)/abstract_FF.log 2>&1 || { tail -20 $(LANE)/abstract_FF.log; exit 1; }
	@echo "== lane abstract TT"; env FLOW_CORNER=TT $(call LAYOUT_ENV,lane) $(LAYOUT_RUN) flow/lane/abstract.tcl > $(LANE)/abstract_TT.log 2>&1 || { tail -20 $(LANE)/abstract_TT.log; exit 1; }
	@touch $@

$(LANE)/timing.hash: FORCE $(LANE)/dpl.done
	@scripts/stage_hash.sh $@ "$(MODES)" $(LANE)/dpl.odb flow/common/timing.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/timing.done: $(LANE)/timing.hash
	@for mode in $(MODES); do \
		env FLOW_MODE=$$mode $(call LAYOUT_ENV,lane) $(LAYOUT_RUN) flow/common/timing.tcl > $(LANE)/timing_$$mode.log 2>&1 \
			|| { tail -20 $(LANE)/timing_$$mode.log; exit 1; }; \
		cat $(LANE)/timing_$$mode.summary; \
	done
	@touch $@

# ---------------------------------------------------------------- lane clock tree, routing and GDS
SIGNOFF_CORNERS := SS FF
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The GDS merge needs a Python with klayout's module.
PYTHON_EXE ?= python3
GDS_RUN = $(PYTHON_EXE) scripts/def_to_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt

$(LANE)/cts.hash: FORCE $(LANE)/dpl.done
	@scripts/stage_hash.sh $@ "$(SIGNOFF_CORNERS)" $(LANE)/dpl.odb flow/lane/cts.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/cts.done: $(LANE)/cts.hash
	$(call run_layout,lane,cts,flow/lane/cts.tcl)
	@touch $@

$(LANE)/route.hash: FORCE $(LANE)/cts.done
	@scripts/stage_hash.sh $@ "$(SIGNOFF_CORNERS)" $(LANE)/cts.odb flow/lane/route.tcl $(COMMON) constraints/eri_lane.sdc
$(LANE)/route.done: $(LANE)/route.hash
	$(call run_layout,lane,route,flow/lane/route.tcl)
	@touch $@

# ECO after routing, on its own pinned thread count so that its result repeats
ECO_THREADS := 4
ECO_SETTINGS = $(SIGNOFF_CORNERS) $(MODES) $(ECO_THREADS) $(FLOW_ECO_SETUP_GUARD) $(FLOW_ECO_HOLD_GUARD)
$(LANE)/eco.hash: FORCE $(LANE)/route.done
	@scripts/stage_hash.sh $@ "$(ECO_SETTINGS)" $(LANE)/route.odb $(LANE)/route.def flow/lane/eco.tcl flow/common/eco.tcl \
		$(COMMON) constraints/eri_lane.sdc
$(LANE)/eco.done: private THREADS := $(ECO_THREADS)
$(LANE)/eco.done: $(LANE)/eco.hash
	$(call run_layout,lane,eco,flow/lane/eco.tcl)
	@grep -v ' setup_ps ' $(LANE)/eco.rpt
	@touch $@

$(LANE)/gds.hash: FORCE $(LANE)/eco.done
	@scripts/stage_hash.sh $@ "" $(LANE)/eco.def scripts/def_to_gds.py
$(LANE)/gds.done: $(LANE)/gds.hash
	@echo "== lane GDS"
	$(GDS_RUN) --def $(LANE)/eco.def --top eri_lane --out $(LANE)/final.gds \
		--lef $(GDS_LEFS) $(PLATFORM)/lef/fakeram7_256x32.lef --gds $(CELL_GDS) > $(LANE)/gds.log 2>&1 \
		|| { tail -20 $(LANE)/gds.log; exit 1; }
	@touch $@

lane-cts: $(LANE)/cts.done
lane-route: $(LANE)/route.done
lane-eco: $(LANE)/eco.done
lane-extract: $(LANE)/extract.done
lane-gds: $(LANE)/gds.done

# Run the ECO stage on a copy of the routed lane with weak drivers planted, in a folder of its
# own, so that its repair_design branch acts. The macro takes the folder, the number of drivers
# and any setting of the plant (FLOW_PLANT_LOCKED=N marks the first N drivers and their nets
# do-not-touch).
ECO_DEMO := build/eco_demo
ECO_DEMO_ENV = $(filter-out FLOW_BUILD=%,$(call LAYOUT_ENV,lane)) FLOW_BUILD=$(1)
ECO_DEMO_REAL := $(LANE)/route.odb $(LANE)/route.def $(LANE)/eco.odb $(LANE)/eco.def $(LANE)/eco.rpt
define eco_demo
	rm -rf $(1) && mkdir -p $(1) && \
	sha256sum $(ECO_DEMO_REAL) > $(1)/real_lane.sha256 && \
	cp $(LANE)/route.odb $(LANE)/route.def $(1)/ && \
	echo "== plant $(2) weak drivers in the copy ($(1)/plant.log)" && \
	start=$$(date +%s) && \
	{ env FLOW_PLANT_COUNT=$(2) $(3) $(call ECO_DEMO_ENV,$(1)) $(LAYOUT_RUN) flow/lane/eco_plant.tcl > $(1)/plant.log 2>&1 \
		|| { tail -20 $(1)/plant.log; echo "eco demo: plant FAILED"; false; }; } && \
	grep '^plant' $(1)/plant.log && \
	echo "   plant done in $$(( $$(date +%s) - start )) s" && \
	echo "== ECO stage on the planted copy ($(1)/eco.log)" && \
	start=$$(date +%s) && \
	{ env $(call ECO_DEMO_ENV,$(1)) $(LAYOUT_RUN) flow/lane/eco.tcl > $(1)/eco.log 2>&1 \
		|| { tail -40 $(1)/eco.log; echo "eco demo: ECO stage FAILED"; false; }; } && \
	echo "   ECO stage done in $$(( $$(date +%s) - start )) s" && \
	grep -v ' setup_ps ' $(1)/eco.rpt && \
	{ sha256sum --quiet -c $(1)/real_lane.sha256 || { echo "eco demo: FAIL: the real lane's files changed"; false; }; } && \
	echo "eco demo: the real lane's routed and ECO files are unchanged" && \
	python3 scripts/check_eco_demo.py --report $(1)/eco.rpt
endef

eco-repair-demo: private THREADS := $(ECO_THREADS)
eco-repair-demo: $(LANE)/eco.done
	@$(call eco_demo,$(ECO_DEMO)/lane,4)

# A copy with nothing planted, and reports whose repair did nothing or left misses, must each
# fail the demonstration. Drivers planted do-not-touch, which repair cannot clear, must stop the
# ECO stage itself: all four, where the repair changes nothing, and two, where it repairs the
# others and reroutes.
ECO_DEMO_SELFTEST := $(ECO_DEMO)/selftest
eco-repair-demo-selftest: private THREADS := $(ECO_THREADS)
eco-repair-demo-selftest: eco-repair-demo
	@rm -rf $(ECO_DEMO_SELFTEST) && mkdir -p $(ECO_DEMO_SELFTEST)
	@if ( $(call eco_demo,$(ECO_DEMO_SELFTEST)/unplanted,0) ) > $(ECO_DEMO_SELFTEST)/unplanted.log 2>&1; then \
		echo "selftest: a copy with nothing planted was NOT caught"; exit 1; fi
	@grep -q 'FAIL: the planted limit violations were not seen' $(ECO_DEMO_SELFTEST)/unplanted.log \
		|| { echo "selftest: the unplanted copy failed, but not on the missing violations"; tail $(ECO_DEMO_SELFTEST)/unplanted.log; exit 1; }
	@echo "selftest: unplanted copy caught: $$(grep -m1 FAIL $(ECO_DEMO_SELFTEST)/unplanted.log)"
	@sed -E 's/^(eco cells:) [0-9]+ added, ([0-9]+) removed, [0-9]+ resized/\1 0 added, \2 removed, 0 resized/' \
		$(ECO_DEMO)/lane/eco.rpt > $(ECO_DEMO_SELFTEST)/idle.rpt
	@if python3 scripts/check_eco_demo.py --report $(ECO_DEMO_SELFTEST)/idle.rpt > $(ECO_DEMO_SELFTEST)/idle.log; then \
		echo "selftest: a repair that changed no cell was NOT caught"; exit 1; fi
	@echo "selftest: idle repair caught: $$(grep -m1 FAIL $(ECO_DEMO_SELFTEST)/idle.log)"
	@sed -E 's/^(eco after .*) slew 0 /\1 slew 12 /; s/^(eco after misses: limits) 0,/\1 12,/' \
		$(ECO_DEMO)/lane/eco.rpt > $(ECO_DEMO_SELFTEST)/left.rpt
	@if python3 scripts/check_eco_demo.py --report $(ECO_DEMO_SELFTEST)/left.rpt > $(ECO_DEMO_SELFTEST)/left.log; then \
		echo "selftest: misses left after the repair were NOT caught"; exit 1; fi
	@echo "selftest: misses left caught: $$(grep -m1 FAIL $(ECO_DEMO_SELFTEST)/left.log)"
	@for locked in 4 2; do \
		if ( $(call eco_demo,$(ECO_DEMO_SELFTEST)/locked$$locked,4,FLOW_PLANT_LOCKED=$$locked) ) \
			> $(ECO_DEMO_SELFTEST)/locked$$locked.log 2>&1; then \
			echo "selftest: $$locked drivers that repair cannot clear did NOT stop the ECO stage"; exit 1; fi; \
		grep -q 'eco demo: ECO stage FAILED' $(ECO_DEMO_SELFTEST)/locked$$locked.log \
			&& grep -q '^eco misses left after the repair: ' $(ECO_DEMO_SELFTEST)/locked$$locked/eco.rpt \
			|| { echo "selftest: $$locked locked drivers failed, but not in the ECO stage on misses left"; \
				tail $(ECO_DEMO_SELFTEST)/locked$$locked.log; exit 1; }; \
		echo "selftest: $$locked locked drivers stopped the ECO stage: $$(grep -m1 '^eco cells' $(ECO_DEMO_SELFTEST)/locked$$locked/eco.rpt);" \
			"$$(grep -m1 '^eco misses left' $(ECO_DEMO_SELFTEST)/locked$$locked/eco.rpt)"; \
	done
	@echo "eco-repair-demo-selftest passed: every bad outcome failed"

# The lane's ECO analysis timed with the open extractor's parasitics, on a copy of the routed lane
# in a folder of its own: what its repair would change, cell by cell in its eco.rpt. The real lane's
# files must not change.
ECO_CHECK := build/eco_check
lane-eco-check: private THREADS := $(ECO_THREADS)
lane-eco-check: $(LANE)/eco.done $(LANE)/extract.done
	@rm -rf $(ECO_CHECK) && mkdir -p $(ECO_CHECK)
	@cmp -s $(LANE)/route.def $(LANE)/eco.def || { echo "lane eco check: eco.def is no copy of route.def"; exit 1; }
	@sha256sum $(ECO_DEMO_REAL) $(LANE_SPEF) > $(ECO_CHECK)/real_lane.sha256
	@cp $(LANE)/route.odb $(LANE)/route.def $(ECO_CHECK)/
	@echo "== lane ECO analysis on a copy ($(ECO_CHECK)/check.log)"
	@env $(call ECO_DEMO_ENV,$(ECO_CHECK)) $(LAYOUT_RUN) scripts/lane_eco_check.tcl > $(ECO_CHECK)/check.log 2>&1 \
		|| { tail -30 $(ECO_CHECK)/check.log; echo "lane eco check FAILED"; exit 1; }
	@grep -v -e ' setup_ps .* hold_ps ' -e '^eco check would have ' $(ECO_CHECK)/eco.rpt
	@sha256sum --quiet -c $(ECO_CHECK)/real_lane.sha256 || { echo "lane eco check: FAIL: the real lane's files changed"; exit 1; }
	@echo "lane eco check: the real lane's routed and ECO files are unchanged"

# hand-off netlists and parasitics
%/export.done: %/eco.done flow/common/export.tcl
	$(call run_layout,$(notdir $*),export,flow/common/export.tcl)
	@touch $@

# The lane's SPEF is replaced by the open extractor's, which its views read. The script itself
# stays as it is, because it is an input of every layout stage.
$(LANE)/export.done: $(LANE)/eco.done $(LANE)/extract.done flow/common/export.tcl
	$(call run_layout,lane,export,flow/common/export.tcl)
	cp $(LANE_SPEF) $(LANE)/export/lane.spef
	@touch $@

lane-floorplan: $(LANE)/floorplan.done
lane-scan: $(LANE)/scan.done
lane-pdn: $(LANE)/pdn.done
lane-gpl: $(LANE)/gpl.done
lane-spare: $(LANE)/spare.done
lane-dpl: $(LANE)/dpl.done
lane-abstract: $(LANE)/abstract.done
lane-timing: $(LANE)/timing.done
lane: lane-abstract lane-timing

# ---------------------------------------------------------------- top layout
TOP_LANE_VIEWS := $(LANE)/abstract/eri_lane.lef $(LANE)/abstract/eri_lane_SS.lib $(LANE)/scan_chains.txt

# the chip's floorplan fixes the top's pins at release 1.2's
TOP_PINS := signoff/frozen/eri_top_release_1_2.def

$(TOP)/floorplan.hash: FORCE $(TOP)/synth.done $(LANE)/abstract.done
	@scripts/stage_hash.sh $@ "" $(TOP)/synth/synth.v $(TOP_LANE_VIEWS) $(TOP_PINS) flow/top/floorplan.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/floorplan.done: $(TOP)/floorplan.hash
	$(call run_layout,top,floorplan,flow/top/floorplan.tcl)
	@touch $@

$(TOP)/scan.hash: FORCE $(TOP)/floorplan.done
	@scripts/stage_hash.sh $@ "" $(TOP)/floorplan.odb flow/top/scan.tcl $(COMMON)
$(TOP)/scan.done: $(TOP)/scan.hash
	$(call run_layout,top,scan,flow/top/scan.tcl)
	@touch $@

$(TOP)/pdn.hash: FORCE $(TOP)/scan.done
	@scripts/stage_hash.sh $@ "" $(TOP)/scan.odb flow/top/pdn.tcl $(COMMON)
$(TOP)/pdn.done: $(TOP)/pdn.hash
	$(call run_layout,top,pdn,flow/top/pdn.tcl)
	@touch $@

$(TOP)/gpl.hash: FORCE $(TOP)/pdn.done
	@scripts/stage_hash.sh $@ "" $(TOP)/pdn.odb $(TOP_LANE_VIEWS) flow/top/gpl.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/gpl.done: $(TOP)/gpl.hash
	$(call run_layout,top,gpl,flow/top/gpl.tcl)
	@touch $@

$(TOP)/spare.hash: FORCE $(TOP)/gpl.done
	@scripts/stage_hash.sh $@ "" $(TOP)/gpl.odb flow/top/spare.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/spare.done: $(TOP)/spare.hash
	$(call run_layout,top,spare,flow/top/spare.tcl)
	@grep '^spare:' $(TOP)/spare.log
	@touch $@

$(TOP)/dpl.hash: FORCE $(TOP)/spare.done
	@scripts/stage_hash.sh $@ "" $(TOP)/spare.odb flow/top/dpl.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/dpl.done: $(TOP)/dpl.hash
	$(call run_layout,top,dpl,flow/top/dpl.tcl)
	@touch $@

$(TOP)/timing.hash: FORCE $(TOP)/dpl.done
	@scripts/stage_hash.sh $@ "$(MODES)" $(TOP)/dpl.odb flow/common/timing.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/timing.done: $(TOP)/timing.hash
	@for mode in $(MODES); do \
		env FLOW_MODE=$$mode $(call LAYOUT_ENV,top) $(LAYOUT_RUN) flow/common/timing.tcl > $(TOP)/timing_$$mode.log 2>&1 \
			|| { tail -20 $(TOP)/timing_$$mode.log; exit 1; }; \
		cat $(TOP)/timing_$$mode.summary; \
	done
	@touch $@

$(TOP)/cts.hash: FORCE $(TOP)/dpl.done
	@scripts/stage_hash.sh $@ "$(SIGNOFF_CORNERS)" $(TOP)/dpl.odb $(TOP_LANE_VIEWS) flow/top/cts.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/cts.done: $(TOP)/cts.hash
	$(call run_layout,top,cts,flow/top/cts.tcl)
	@touch $@

$(TOP)/route.hash: FORCE $(TOP)/cts.done
	@scripts/stage_hash.sh $@ "$(SIGNOFF_CORNERS)" $(TOP)/cts.odb flow/top/route.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/route.done: $(TOP)/route.hash
	$(call run_layout,top,route,flow/top/route.tcl)
	@touch $@

$(TOP)/eco.hash: FORCE $(TOP)/route.done
	@scripts/stage_hash.sh $@ "$(ECO_SETTINGS)" $(TOP)/route.odb $(TOP)/route.def $(TOP_LANE_VIEWS) flow/top/eco.tcl \
		flow/common/extract.tcl flow/common/eco.tcl $(COMMON) constraints/eri_top.sdc
$(TOP)/eco.done: private THREADS := $(ECO_THREADS)
$(TOP)/eco.done: $(TOP)/eco.hash
	$(call run_layout,top,eco,flow/top/eco.tcl)
	@grep -v ' setup_ps ' $(TOP)/eco.rpt
	@touch $@

$(TOP)/gds.hash: FORCE $(TOP)/eco.done $(LANE)/gds.done
	@scripts/stage_hash.sh $@ "" $(TOP)/eco.def $(LANE)/final.gds scripts/def_to_gds.py
$(TOP)/gds.done: $(TOP)/gds.hash
	@echo "== top GDS"
	$(GDS_RUN) --def $(TOP)/eco.def --top eri_top --out $(TOP)/final.gds \
		--lef $(GDS_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
		$(LANE)/abstract/eri_lane.lef --gds $(CELL_GDS) $(LANE)/final.gds --expect-filled eri_lane > $(TOP)/gds.log 2>&1 \
		|| { tail -20 $(TOP)/gds.log; exit 1; }
	@touch $@

top-cts: $(TOP)/cts.done
top-route: $(TOP)/route.done
top-eco: $(TOP)/eco.done
top-gds: $(TOP)/gds.done

top-floorplan: $(TOP)/floorplan.done
top-scan: $(TOP)/scan.done
top-pdn: $(TOP)/pdn.done
top-gpl: $(TOP)/gpl.done
top-spare: $(TOP)/spare.done
top-dpl: $(TOP)/dpl.done
top-timing: $(TOP)/timing.done
top: top-dpl top-timing

FORCE:

# ---------------------------------------------------------------- checks
# constraints, macros and supplies of the lane after global placement, in every mode
$(LANE)/ci.done: $(LANE)/gpl.done flow/common/ci_checks.tcl
	@for mode in $(MODES); do \
		env FLOW_MODE=$$mode FLOW_CHECK_STAGE=gpl $(call LAYOUT_ENV,lane) $(LAYOUT_RUN) flow/common/ci_checks.tcl \
			> $(LANE)/ci_$$mode.log 2>&1; status=$$?; \
		grep -E '^(CHECK FAIL|checks of)' $(LANE)/ci_$$mode.log; \
		[ $$status -eq 0 ] || { echo "lane checks FAILED in mode $$mode ($(LANE)/ci_$$mode.log)"; exit 1; }; \
	done
	@touch $@

$(TOP)/ci.done: $(TOP)/gpl.done flow/common/ci_checks.tcl
	@for mode in $(MODES); do \
		env FLOW_MODE=$$mode FLOW_CHECK_STAGE=gpl $(call LAYOUT_ENV,top) $(LAYOUT_RUN) flow/common/ci_checks.tcl \
			> $(TOP)/ci_$$mode.log 2>&1; status=$$?; \
		grep -E '^(CHECK FAIL|checks of)' $(TOP)/ci_$$mode.log; \
		[ $$status -eq 0 ] || { echo "top checks FAILED in mode $$mode ($(TOP)/ci_$$mode.log)"; exit 1; }; \
	done
	@touch $@

lane-ci: $(LANE)/ci.done
	@echo "lane-ci passed"
top-ci: $(TOP)/ci.done
	@echo "top-ci passed"

# equivalence of the lane's last netlist with the RTL, scan held off
EQ_NETLIST ?= $(LANE)/gpl.v
lane-equiv: $(LANE)/gpl.done
	@EQ_DIR=$(LANE)/eq EQ_TOP=eri_lane EQ_LIBS="$(call KIT_LIBS,SS,$(LAYOUT_VTS)) $(LANE_MACRO_LIBS)" EQ_REMOVE=scan_out \
		EQ_FILES="$(LANE_RTL)" EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(LANE)/synth/stages EQ_CLOCKS="'clk'" \
		THREADS=$(THREADS) $(EQUIV_RUN)

# sign-off's early checks: constraints in every mode and corner, and taps
early: $(LANE)/dpl.done $(TOP)/synth.done
	signoff run signoff/eri_lane.toml --early $(LANE)/dpl.def
	signoff run signoff/eri_top.toml --early $(if $(wildcard $(TOP)/dpl.done),$(TOP)/dpl.def,$(TOP)/synth/synth.v)

# floorplan and scan targets held against the placed levels
check-floorplan: $(LANE)/dpl.done
	python3 scripts/check_floorplan.py --level lane --def $(LANE)/dpl.def --chains $(LANE)/scan_chains.txt \
		--settings flow/common/settings.tcl --lef $(PLATFORM)/lef/fakeram7_256x32.lef
	@if [ -f $(TOP)/dpl.done ]; then \
		$(TOP_FLOORPLAN_CHECK) --def $(TOP)/dpl.def --chains $(TOP)/scan_chains.txt --lane-def $(LANE)/dpl.def; \
	fi

TOP_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level top --settings flow/common/settings.tcl \
	--spare-settings flow/top/spare.tcl --lef $(LANE)/abstract/eri_lane.lef \
	--lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(PLATFORM)/lef/fakeregfile_128x64.lef

# The west end's AND2 and AO22 spares turned into OR2 must leave the nets of a fix at the slave's
# read-data register without a gate, and a spare flop in a top chain must fail as in the lane.
TOP_FLOORPLAN_SELFTEST := $(TOP)/floorplan_selftest
check-floorplan-top-selftest: $(TOP)/dpl.done
	@rm -rf $(TOP_FLOORPLAN_SELFTEST) && mkdir -p $(TOP_FLOORPLAN_SELFTEST)
	@echo "== top floorplan check on a copy without the west end's gate spares"
	@sed -E 's/^( *- spare_w[0-9]+_(and2x2|ao22x1|nor2x1)_[0-9]+ )[A-Z0-9]+x[0-9]+_ASAP7_75t_L/\1OR2x2_ASAP7_75t_L/' \
		$(TOP)/dpl.def > $(TOP_FLOORPLAN_SELFTEST)/no_west_gates.def
	@if $(TOP_FLOORPLAN_CHECK) --def $(TOP_FLOORPLAN_SELFTEST)/no_west_gates.def --chains $(TOP)/scan_chains.txt \
		> $(TOP_FLOORPLAN_SELFTEST)/no_west_gates.log; then echo "selftest: a west end without gate spares was NOT caught"; exit 1; fi
	@grep -q '^FAIL spares for a fix at u_ahb.read_data .*, [1-9][0-9]* nets without a spare' $(TOP_FLOORPLAN_SELFTEST)/no_west_gates.log \
		|| { echo "selftest: the copy failed the check, but not on nets of a fix without a spare"; exit 1; }
	@echo "selftest: west end without gate spares caught: $$(grep -m1 '^FAIL spares for a fix' $(TOP_FLOORPLAN_SELFTEST)/no_west_gates.log)"
	@echo "== top floorplan check with a spare flop in chain 0"
	@spare=$$(awk '$$3 ~ /^DFFHQN/ && $$2 ~ /^spare_w/ { print $$2; exit }' $(TOP)/dpl.def); \
		[ -n "$$spare" ] || { echo "selftest: no spare flop in $(TOP)/dpl.def"; exit 1; }; \
		awk -v spare="$$spare" '{ print } $$1 == "chain" && $$2 == "0" { print "  " spare }' $(TOP)/scan_chains.txt \
			> $(TOP_FLOORPLAN_SELFTEST)/spare_chain.txt
	@if $(TOP_FLOORPLAN_CHECK) --def $(TOP)/dpl.def --chains $(TOP_FLOORPLAN_SELFTEST)/spare_chain.txt \
		> $(TOP_FLOORPLAN_SELFTEST)/spare_chain.log; then echo "selftest: a spare flop in a top chain was NOT caught"; exit 1; fi
	@grep -q '^FAIL no spare cell in a chain' $(TOP_FLOORPLAN_SELFTEST)/spare_chain.log \
		|| { echo "selftest: the chain with a spare failed the check, but not on the spare"; exit 1; }
	@echo "selftest: spare flop in a top chain caught: $$(grep -m1 '^FAIL no spare' $(TOP_FLOORPLAN_SELFTEST)/spare_chain.log)"
	@echo "check-floorplan-top-selftest passed"

# A chain over its length and out of balance, and a turned bank, must each fail the check.
FLOORPLAN_SELFTEST := $(LANE)/floorplan_selftest
LANE_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --level lane --settings flow/common/settings.tcl \
	--lef $(PLATFORM)/lef/fakeram7_256x32.lef
check-floorplan-selftest: $(LANE)/dpl.done
	@rm -rf $(FLOORPLAN_SELFTEST) && mkdir -p $(FLOORPLAN_SELFTEST)
	@awk '$$1 == "chain" && $$2 == "0" { $$5 = 420 } { print }' $(LANE)/scan_chains.txt > $(FLOORPLAN_SELFTEST)/long_chain.txt
	@if $(LANE_FLOORPLAN_CHECK) --def $(LANE)/dpl.def --chains $(FLOORPLAN_SELFTEST)/long_chain.txt \
		> $(FLOORPLAN_SELFTEST)/long_chain.log; then echo "selftest: a chain of 420 flops was NOT caught"; exit 1; fi
	@grep -q '^FAIL longest chain 420' $(FLOORPLAN_SELFTEST)/long_chain.log \
		|| { echo "selftest: the long chain failed the check, but not on its length"; exit 1; }
	@echo "selftest: long chain caught: $$(grep -m1 '^FAIL chains' $(FLOORPLAN_SELFTEST)/long_chain.log)"
	@spare=$$(awk '$$3 ~ /^DFFHQN/ && $$2 ~ /^spare_/ { print $$2; exit }' $(LANE)/dpl.def); \
		[ -n "$$spare" ] || { echo "selftest: no spare flop in $(LANE)/dpl.def"; exit 1; }; \
		awk -v spare="$$spare" '{ print } $$1 == "chain" && $$2 == "0" { print "  " spare }' $(LANE)/scan_chains.txt \
			> $(FLOORPLAN_SELFTEST)/spare_chain.txt
	@if $(LANE_FLOORPLAN_CHECK) --def $(LANE)/dpl.def --chains $(FLOORPLAN_SELFTEST)/spare_chain.txt \
		> $(FLOORPLAN_SELFTEST)/spare_chain.log; then echo "selftest: a spare flop in a chain was NOT caught"; exit 1; fi
	@grep -q '^FAIL no spare cell in a chain' $(FLOORPLAN_SELFTEST)/spare_chain.log \
		|| { echo "selftest: the chain with a spare failed the check, but not on the spare"; exit 1; }
	@echo "selftest: spare flop in a chain caught: $$(grep -m1 '^FAIL no spare' $(FLOORPLAN_SELFTEST)/spare_chain.log)"
	@awk '!(/^  / && !dropped) { print } /^  / && !dropped { dropped = 1 }' $(LANE)/scan_chains.txt > $(FLOORPLAN_SELFTEST)/short_chain.txt
	@if $(LANE_FLOORPLAN_CHECK) --def $(LANE)/dpl.def --chains $(FLOORPLAN_SELFTEST)/short_chain.txt \
		> $(FLOORPLAN_SELFTEST)/short_chain.log; then echo "selftest: a scan flop left out of every chain was NOT caught"; exit 1; fi
	@echo "selftest: scan flop outside the chains caught: $$(grep -m1 '^FAIL each of the' $(FLOORPLAN_SELFTEST)/short_chain.log)"
	@sed -E '0,/fakeram7_256x32 \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) [A-Z]+/s//fakeram7_256x32 + \1 ( \2 \3 ) E/' \
		$(LANE)/dpl.def > $(FLOORPLAN_SELFTEST)/turned.def
	@if $(LANE_FLOORPLAN_CHECK) --def $(FLOORPLAN_SELFTEST)/turned.def --chains $(LANE)/scan_chains.txt \
		> $(FLOORPLAN_SELFTEST)/turned.log; then echo "selftest: a turned bank was NOT caught"; exit 1; fi
	@echo "selftest: turned bank caught: $$(grep -m1 '^FAIL no macro is turned' $(FLOORPLAN_SELFTEST)/turned.log)"

check: lane-ci lane-ci-selftest check-floorplan

# continuous integration: both benches with coverage and the top's mutants, the lane through global
# placement with its checks, equivalence with the RTL, early sign-off, the floorplan check, the bank
# checker and the AHB power-up check
CI := build/ci
SIGNOFF_JOBS ?= 12
ci-bench:
	signoff run signoff/eri_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out $(CI)/lane_bench
	signoff run signoff/eri_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/top_bench

# the committed vectors, cycle bounds and measured counts against their generators
vectors-check:
	python3 model/gen_cases.py --check
	python3 model/quartet_cycles.py --check
	python3 model/lane_cycles.py --check

# the lane's own testbench with one and two FMA pipes, cases from the reference model compared bit for bit
lane-unit:
	LANE_SIM="$(BENCH_SIM)" bash tests/unit/lane/run.sh

ci: vectors-check ci-bench lane-unit bench-pipes2 bench-pipes2-selftest
	$(MAKE) lane-ci lane-ci-selftest
	$(MAKE) lane-equiv
	$(MAKE) check-floorplan check-floorplan-selftest early
	$(MAKE) bank-check bank-check-selftest
	$(MAKE) ahb-power-up ahb-power-up-selftest review-cases
	@echo "ci passed"

# pictures of the placed levels
IMAGE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_IMAGE_DEF=build/$(1)/eco.def \
	FLOW_IMAGE=build/$(1)/placed.png FLOW_IMAGE_RESOLUTION=$(2) \
	FLOW_EXTRA_LEFS="$(if $(filter top,$(1)),$(LANE)/abstract/eri_lane.lef)"
images: $(LANE)/eco.done $(TOP)/eco.done
	@mkdir -p runs
	env $(call IMAGE_ENV,lane,0.22) $(VIEWER_RUN) flow/common/image.tcl > $(LANE)/image.log 2>&1
	env $(call IMAGE_ENV,top,0.22) $(VIEWER_RUN) flow/common/image.tcl > $(TOP)/image.log 2>&1
	python3 scripts/shrink_png.py $(LANE)/placed.png runs/lane_placed.png
	python3 scripts/shrink_png.py $(TOP)/placed.png runs/top_placed.png
	@ls -la runs/*.png

# the README's picture: the routed top with the lanes' layouts and the M9 bands
PICTURE_LEFS := $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeregfile_128x64,--lef $(PLATFORM)/lef/$(macro).lef)
picture: $(TOP)/gds.done $(LANE)/eco.done
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py --gds $(TOP)/final.gds --width 1400 \
		--def eri_top=$(TOP)/eco.def --def eri_lane=$(LANE)/eco.def $(PICTURE_LEFS) --out runs/top_routed.png

status:
	@cat build/flow/STATUS.txt

clean-lane:
	rm -rf $(LANE)
clean-top:
	rm -rf $(TOP)

# the checks' own test: each broken input must fail lane-ci's checks
CI_FAULTS := turned_macro overlapping_macros unconnected_supply
lane-ci-selftest: $(LANE)/gpl.done
	@rm -rf $(LANE)/selftest && mkdir -p $(LANE)/selftest
	@for fault in $(CI_FAULTS); do \
		mkdir -p $(LANE)/selftest/$$fault; \
		env FLOW_FAULT=$$fault FLOW_FAULT_DIR=$(LANE)/selftest/$$fault $(call LAYOUT_ENV,lane) \
			$(LAYOUT_RUN) flow/common/ci_faults.tcl > $(LANE)/selftest/$$fault.log 2>&1 || exit 1; \
		if env FLOW_MODE=func FLOW_BUILD=$(LANE)/selftest/$$fault $(filter-out FLOW_BUILD=%,$(call LAYOUT_ENV,lane)) \
			$(LAYOUT_RUN) flow/common/ci_checks.tcl > $(LANE)/selftest/$$fault.check.log 2>&1; then \
			echo "selftest: $$fault was NOT caught"; exit 1; \
		fi; \
		echo "selftest: $$fault caught: $$(grep -m1 '^CHECK FAIL' $(LANE)/selftest/$$fault.check.log)"; \
	done
	@sed 's/^set_output_delay {\*}$$outside -max $$output_outside $$lane_outputs/set_output_delay {*}$$outside -max $$output_outside [get_ports {feed_credit res_valid res_last fma_issue* bist_* scan_out*}]/' \
		constraints/eri_lane.sdc > $(LANE)/selftest/unconstrained.sdc
	@echo 'set_false_path -hold -to [get_ports no_such_port]' | cat constraints/eri_lane.sdc - > $(LANE)/selftest/unmatched.sdc
	@for sdc in unconstrained unmatched; do \
		if env FLOW_MODE=func FLOW_SDC=$(LANE)/selftest/$$sdc.sdc $(filter-out FLOW_SDC=%,$(call LAYOUT_ENV,lane)) \
			$(LAYOUT_RUN) flow/common/ci_checks.tcl > $(LANE)/selftest/$$sdc.check.log 2>&1; then \
			echo "selftest: $$sdc constraints were NOT caught"; exit 1; \
		fi; \
		echo "selftest: $$sdc constraints caught: $$(grep -m1 '^CHECK FAIL' $(LANE)/selftest/$$sdc.check.log | cut -c1-120)"; \
	done
	@sed -E '0,/(fakeram7_256x32 \+ (FIRM|PLACED|FIXED) \( [0-9]+ [0-9]+ \)) N/s//\1 E/' $(LANE)/gpl.def > $(LANE)/selftest/turned.def
	@if python3 scripts/check_floorplan.py --level lane --def $(LANE)/selftest/turned.def --chains $(LANE)/scan_chains.txt \
		--settings flow/common/settings.tcl --lef $(PLATFORM)/lef/fakeram7_256x32.lef > $(LANE)/selftest/turned.check.log 2>&1; then \
		echo "selftest: a turned bank was NOT caught by the floorplan check"; exit 1; \
	fi
	@echo "selftest: turned bank caught by the floorplan check: $$(grep -m1 '^FAIL' $(LANE)/selftest/turned.check.log)"
	@echo "lane-ci-selftest passed: every fault was caught"

include checks.mk

# ---------------------------------------------------------------- full sign-off

# Every level to GDS, the sign-off command on the lane and then the top, and the project's own
# checks on the final layouts. Every step runs, so that one report shows all that fails.
SIGNOFF_OUT := build/signoff
OWN_CHECKS := final-floorplan scan-shift-lane scan-shift-top x-check-final ahb-power-up review-cases chip-test-final bank-check flat-timing timing-figures clock-figures ir-split strip-check
SIGNOFF_LEVELS := eri_lane eri_top
signoff:
	$(MAKE) lane-gds top-gds $(LANE)/export.done $(TOP)/export.done
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_OUT)/failed
	@for level in $(SIGNOFF_LEVELS); do \
		echo "== sign-off of $$level ($(SIGNOFF_OUT)/$$level)"; \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT)/$$level \
			| tee $(SIGNOFF_OUT)/$$level.txt || echo "sign-off of $$level" >> $(SIGNOFF_OUT)/failed; \
		grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.txt || echo "sign-off of $$level not PASS" >> $(SIGNOFF_OUT)/failed; \
	done
	@for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || echo "$$check" >> $(SIGNOFF_OUT)/failed; \
	done
	@if [ -s $(SIGNOFF_OUT)/failed ]; then echo "make signoff: open:"; sed 's/^/  /' $(SIGNOFF_OUT)/failed; exit 1; fi
	@echo "make signoff: every level signed off and every own check passed"

# The release bars on the layouts that make signoff built: nothing may be open. The command
# refuses --record with --release, so record the figures in make signoff (SIGNOFF_RECORD=1).
RELEASE_OUT := build/release
release-bars:
	@mkdir -p $(RELEASE_OUT) && rm -f $(RELEASE_OUT)/failed
	@for level in $(SIGNOFF_LEVELS); do \
		echo "== release bars of $$level ($(RELEASE_OUT)/$$level)"; \
		signoff run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$$level \
			| tee $(RELEASE_OUT)/$$level.txt || echo "release bars of $$level" >> $(RELEASE_OUT)/failed; \
		grep -q '^SIGNOFF PASS' $(RELEASE_OUT)/$$level.txt || echo "release bars of $$level not PASS" >> $(RELEASE_OUT)/failed; \
	done
	@if [ -s $(RELEASE_OUT)/failed ]; then echo "make release-bars: open:"; sed 's/^/  /' $(RELEASE_OUT)/failed; exit 1; fi
	@echo "make release-bars: every level passes the release bars"

final-floorplan: $(LANE)/eco.done $(TOP)/eco.done
	python3 scripts/check_floorplan.py --level lane --def $(LANE)/eco.def --chains $(LANE)/scan_chains.txt \
		--settings flow/common/settings.tcl --lef $(PLATFORM)/lef/fakeram7_256x32.lef
	$(TOP_FLOORPLAN_CHECK) --def $(TOP)/eco.def --chains $(TOP)/scan_chains.txt --lane-def $(LANE)/eco.def

# scan shift and the X check on the sign-off command's netlists
scan-shift-lane:
	$(MAKE) --no-print-directory scan-shift LEVEL=lane
scan-shift-top:
	$(MAKE) --no-print-directory scan-shift LEVEL=top
x-check-final:
	$(MAKE) --no-print-directory x-check NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST)

ir-split:
	python3 scripts/ir_split.py --lane $(SIGNOFF_OUT)/eri_lane/report.json --top $(SIGNOFF_OUT)/eri_top/report.json

# The top's IR feed points at the chip's bumps, written from the floorplan and the power grid so
# that they follow the outline. Run it after any change of either and commit the result.
BUMP_ROWS := 2
BUMP_LANDING := 25.0
BUMP_SOURCES = python3 scripts/bump_sources.py --floorplan $(TOP)/floorplan.txt --def $(TOP)/pdn.def \
	--settings flow/common/settings.tcl --rows $(BUMP_ROWS) --landing $(BUMP_LANDING)
BUMP_FILE ?= signoff/eri_top.bumps.toml
BUMP_CHECK := build/bump_sources
bump-sources: $(TOP)/pdn.done
	$(BUMP_SOURCES) --out signoff/eri_top.bumps.toml

# the committed feed points must be those of the current floorplan and grid
bump-sources-check: $(TOP)/pdn.done
	@mkdir -p $(BUMP_CHECK)
	@$(BUMP_SOURCES) --out $(BUMP_CHECK)/eri_top.bumps.toml > $(BUMP_CHECK)/check.log || { cat $(BUMP_CHECK)/check.log; exit 1; }
	@tail -1 $(BUMP_CHECK)/check.log
	@cmp -s $(BUMP_CHECK)/eri_top.bumps.toml $(BUMP_FILE) \
		|| { echo "bump sources: FAIL: $(BUMP_FILE) is not that of the current floorplan and grid (make bump-sources)"; exit 1; }
	@echo "bump sources: $(BUMP_FILE) matches the current floorplan and grid"

# A landing wider than half the bump pitch, a missing floorplan and a stale file must each fail.
bump-sources-selftest: $(TOP)/pdn.done
	@mkdir -p $(BUMP_CHECK)/selftest
	@if $(subst --landing $(BUMP_LANDING),--landing 60,$(BUMP_SOURCES)) --out $(BUMP_CHECK)/selftest/wide.toml \
		> $(BUMP_CHECK)/selftest/wide.log; then echo "selftest: a 60 um landing was NOT caught"; exit 1; fi
	@echo "selftest: wide landing caught: $$(grep -m1 FAIL $(BUMP_CHECK)/selftest/wide.log)"
	@if $(subst $(TOP)/floorplan.txt,$(BUMP_CHECK)/selftest/none.txt,$(BUMP_SOURCES)) --out $(BUMP_CHECK)/selftest/none.toml \
		> $(BUMP_CHECK)/selftest/none.log; then echo "selftest: a missing floorplan was NOT caught"; exit 1; fi
	@echo "selftest: missing floorplan caught: $$(grep -m1 FAIL $(BUMP_CHECK)/selftest/none.log)"
	@sed '0,/"M9", /s/"M9", \([0-9.]*\), /"M9", \1, 1/' signoff/eri_top.bumps.toml > $(BUMP_CHECK)/selftest/stale.toml
	@if $(MAKE) --no-print-directory bump-sources-check BUMP_FILE=$(BUMP_CHECK)/selftest/stale.toml \
		> $(BUMP_CHECK)/selftest/stale.log 2>&1; then echo "selftest: a stale file was NOT caught"; exit 1; fi
	@echo "selftest: stale file caught: $$(grep -m1 FAIL $(BUMP_CHECK)/selftest/stale.log)"
	@echo "bump-sources-selftest passed: every bad input failed"

# A missing report and a lane over its share must each fail.
ir-split-selftest:
	@mkdir -p build/ir_selftest
	@if python3 scripts/ir_split.py --lane build/ir_selftest/none.json --top build/ir_selftest/none.json > /dev/null; then \
		echo "ir split selftest FAILED: missing reports passed"; exit 1; fi
	@echo "ir split selftest: missing reports fail"
	@python3 -c 'import json; [json.dump({"name": n, "checks": {"ir": {"status": "pass"}}, "figures": {"ir_drop_pct": d}}, open(f"build/ir_selftest/{n}.json", "w")) for n, d in (("eri_lane", 0.95), ("eri_top", 1.2))]'
	@if python3 scripts/ir_split.py --lane build/ir_selftest/eri_lane.json --top build/ir_selftest/eri_top.json > /dev/null; then \
		echo "ir split selftest FAILED: a lane over its share passed"; exit 1; fi
	@echo "ir split selftest: a lane over its share fails"

.PHONY: bump-sources bump-sources-check bump-sources-selftest lane-eco top-eco eco-repair-demo eco-repair-demo-selftest check-floorplan-selftest check-floorplan-top-selftest signoff release-bars final-floorplan scan-shift-lane scan-shift-top x-check-final ir-split ir-split-selftest

include timing.mk
include trial.mk
include handoff.mk
