# Trial of a metal-only fix on the routed top
#
# eco/trial holds a change of the top's RTL and the same change in register terms. The patch goes
# onto a copy of the RTL under build/trial/src, and synthesis of the copy gives the netlist that
# equivalence compares with. Its logic is mapped onto the spare cells of build/top/eco.odb and
# rerouted in metal alone. The trial is no part of the release's views.

TRIAL := build/trial
TRIAL_SRC := $(TRIAL)/src
TRIAL_PATCHES := eco/trial/rtl.patch
TRIAL_RTL = $(patsubst rtl/%,$(TRIAL_SRC)/rtl/%,$(TOP_RTL))
TRIAL_BASE := $(TOP)/eco.odb
TRIAL_LOGIC := eco/trial/logic.txt
TRIAL_ENV = $(call LAYOUT_ENV,top) FLOW_BUILD=$(TRIAL) FLOW_ECO_BASE=$(TRIAL_BASE) FLOW_ECO_PLAN=$(TRIAL)/plan.txt
ECO_LIBS = $(call KIT_LIBS,SS,$(LAYOUT_VTS))
ECO_LOGIC = python3 scripts/eco_logic.py
TRIAL_PLANT := u_ahb.read_data[5]$$_DFFE_PP_

.PHONY: trial-src trial-synth trial-plan trial-eco trial-gds trial-signoff trial-timing trial-eco-selftest trial-compare-selftest

# patched copy of the RTL
$(TRIAL)/src.hash: FORCE
	@scripts/stage_hash.sh $@ "" $(TRIAL_PATCHES) $(wildcard rtl/*.sv)
$(TRIAL)/src.done: $(TRIAL)/src.hash
	@echo "== trial sources"
	@rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC) && cp -r rtl $(TRIAL_SRC)/
	@for patch in $(TRIAL_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(TRIAL_SRC) < $$patch || { echo "trial: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# synthesis of the patched copy, as the top's
$(TRIAL)/synth.hash: FORCE $(TRIAL)/src.done
	@scripts/stage_hash.sh $@ "$(SOURCE) $(VTS) $(SYNTH_DONT_USE)" $(TRIAL_RTL) constraints/eri_top.sdc $(SYNTH_SCRIPT) tools/synth_summary.py
$(TRIAL)/synth.done: $(TRIAL)/synth.hash
	@echo "== trial synthesis"
	@rm -rf $(TRIAL)/synth && mkdir -p $(TRIAL)/synth
	@SYNTH_TOP=eri_top SYNTH_OUT=$(TRIAL)/synth THREADS=$(THREADS) \
		SYNTH_LIBS="$(call KIT_LIBS,SS) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOX="eri_lane" SYNTH_FILES="$(TRIAL_RTL)" SYNTH_SDC=constraints/eri_top.sdc \
		$(SYNTH_RUN) > $(TRIAL)/synth/synth.log 2>&1 || { tail -30 $(TRIAL)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(TRIAL)/synth/synth_cells.txt top $(TRIAL)/synth/summary.tcl $(TRIAL)/synth/units.txt $(CELL_LEFS)
	@touch $@

# the base's routed netlist, and the gates of the patch with the nets that carry its terms
$(TRIAL)/plan.hash: FORCE $(TOP)/eco.done
	@scripts/stage_hash.sh $@ "" $(TRIAL_BASE) $(TRIAL_LOGIC) scripts/eco_logic.py flow/top/base_netlist.tcl
$(TRIAL)/plan.done: $(TRIAL)/plan.hash
	@echo "== trial plan"
	@mkdir -p $(TRIAL)
	@env $(TRIAL_ENV) $(LAYOUT_RUN) flow/top/base_netlist.tcl > $(TRIAL)/base_netlist.log 2>&1 \
		|| { tail -20 $(TRIAL)/base_netlist.log; exit 1; }
	@$(ECO_LOGIC) plan --netlist $(TRIAL)/base.v --patch $(TRIAL_LOGIC) --liberty $(ECO_LIBS) --out $(TRIAL)/plan.txt
	@touch $@

# map the plan onto spares, reroute in metal, and compare every register input with the copy's netlist
$(TRIAL)/eco.hash: FORCE $(TRIAL)/plan.done $(TRIAL)/synth.done
	@scripts/stage_hash.sh $@ "$(ECO_THREADS)" $(TRIAL_BASE) $(TRIAL)/plan.txt $(TRIAL)/synth/synth.v flow/top/metal_eco.tcl \
		flow/common/eco.tcl flow/top/spare.tcl $(COMMON) constraints/eri_top.sdc $(TOP_LANE_VIEWS)
$(TRIAL)/eco.done: private THREADS := $(ECO_THREADS)
$(TRIAL)/eco.done: $(TRIAL)/eco.hash
	@echo "== trial ECO"
	@start=$$(date +%s); \
	env $(TRIAL_ENV) $(LAYOUT_RUN) flow/top/metal_eco.tcl > $(TRIAL)/eco.log 2>&1 \
		|| { tail -30 $(TRIAL)/eco.log; echo "   trial ECO FAILED ($(TRIAL)/eco.log)"; exit 1; }; \
	echo "   trial ECO done in $$(( $$(date +%s) - start )) s"
	@grep -v ' setup_ps ' $(TRIAL)/eco.rpt
	@$(ECO_LOGIC) compare --netlist $(TRIAL)/eco.v --reference $(TRIAL)/synth/synth.v --patch $(TRIAL_LOGIC) --liberty $(ECO_LIBS) \
		--registers $(TRIAL)/eco_registers.txt --hold scan_en=0 --inserted 'scan_out*'
	@touch $@

$(TRIAL)/gds.hash: FORCE $(TRIAL)/eco.done $(LANE)/gds.done
	@scripts/stage_hash.sh $@ "" $(TRIAL)/eco.def $(LANE)/final.gds scripts/def_to_gds.py
$(TRIAL)/gds.done: $(TRIAL)/gds.hash
	@echo "== trial GDS"
	$(GDS_RUN) --def $(TRIAL)/eco.def --top eri_top --out $(TRIAL)/final.gds \
		--lef $(GDS_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
		$(LANE)/abstract/eri_lane.lef --gds $(CELL_GDS) $(LANE)/final.gds --expect-filled eri_lane > $(TRIAL)/gds.log 2>&1 \
		|| { tail -20 $(TRIAL)/gds.log; exit 1; }
	@touch $@

# A reach shorter than any spare's distance, and a rewired pin outside the spares, must each stop
# the ECO before it routes. Every read-data flop is a target, so the planted pin is one of its
# pins other than D.
TRIAL_SELFTEST := build/trial_selftest
trial-eco-selftest: private THREADS := $(ECO_THREADS)
trial-eco-selftest: $(TRIAL)/plan.done
	@rm -rf $(TRIAL_SELFTEST) && mkdir -p $(TRIAL_SELFTEST)/reach $(TRIAL_SELFTEST)/outside
	@if env $(TRIAL_ENV) FLOW_BUILD=$(TRIAL_SELFTEST)/reach FLOW_ECO_REACH=2 $(LAYOUT_RUN) flow/top/metal_eco.tcl \
		> $(TRIAL_SELFTEST)/reach.log 2>&1; then echo "selftest: a 2 um reach was NOT caught"; exit 1; fi
	@grep -q 'eco: FAIL no spare in reach' $(TRIAL_SELFTEST)/reach.log \
		|| { tail -5 $(TRIAL_SELFTEST)/reach.log; echo "selftest: the ECO failed, but not on the reach"; exit 1; }
	@echo "selftest: spare out of reach caught: $$(grep -m1 'eco: FAIL no spare in reach' $(TRIAL_SELFTEST)/reach.log)"
	@if env $(TRIAL_ENV) FLOW_BUILD=$(TRIAL_SELFTEST)/outside FLOW_ECO_PLANT_OUTSIDE='$(TRIAL_PLANT)' $(LAYOUT_RUN) \
		flow/top/metal_eco.tcl > $(TRIAL_SELFTEST)/outside.log 2>&1; then \
		echo "selftest: a cell outside the spares rewired was NOT caught"; exit 1; fi
	@grep -q 'eco: FAIL cells outside the spares changed their pins' $(TRIAL_SELFTEST)/outside.log \
		|| { tail -5 $(TRIAL_SELFTEST)/outside.log; echo "selftest: the ECO failed, but not on the planted cell"; exit 1; }
	@echo "selftest: cell outside the spares caught: $$(grep -m1 'eco: FAIL cells outside' $(TRIAL_SELFTEST)/outside.log)"
	@echo "trial-eco-selftest passed"

# The base's own netlist against the copy's must fail on exactly the patched registers and output.
trial-compare-selftest: $(TRIAL)/plan.done $(TRIAL)/synth.done
	@mkdir -p $(TRIAL_SELFTEST)
	@if $(ECO_LOGIC) compare --netlist $(TRIAL)/base.v --reference $(TRIAL)/synth/synth.v --patch $(TRIAL_LOGIC) \
		--liberty $(ECO_LIBS) --hold scan_en=0 --inserted 'scan_out*' > $(TRIAL_SELFTEST)/compare.log; then \
		echo "selftest: the unpatched base was NOT caught"; exit 1; fi
	@grep 'FAIL' $(TRIAL_SELFTEST)/compare.log
	@[ $$(grep -c '^eco_logic: FAIL' $(TRIAL_SELFTEST)/compare.log) -eq $$(grep -c '^[^#]' $(TRIAL_LOGIC)) ] \
		|| { echo "selftest: the base failed, but not on each patched register and output"; exit 1; }
	@echo "trial-compare-selftest passed: the base fails on each of the $$(grep -c '^[^#]' $(TRIAL_LOGIC)) changes"

trial-src: $(TRIAL)/src.done
trial-synth: $(TRIAL)/synth.done
trial-plan: $(TRIAL)/plan.done
trial-eco: $(TRIAL)/eco.done
trial-gds: $(TRIAL)/gds.done

# the sign-off command on the trial's layout: its frozen layers, placement and clock tree, and
# equivalence with the patched copy
TRIAL_CHECKS ?= frozen,equiv,goals
trial-signoff: $(TRIAL)/gds.done
	signoff run signoff/eri_top_trial.toml --only $(TRIAL_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eri_top_trial

# the trial's slack and electrical checks, in an output of their own
trial-timing: $(TRIAL)/gds.done
	signoff run signoff/eri_top_trial.toml --only slack,electrical -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eri_top_trial_timing

# pictures of the spare clusters of both levels, and of the trial's patch wiring
MARK_LEFS = $(foreach lef,$(CELL_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(LANE)/abstract/eri_lane.lef,--lef $(lef))
spare-pictures: $(LANE)/eco.done $(TOP)/eco.done $(TRIAL)/eco.done
	python3 scripts/layout_marks.py --def $(LANE)/eco.def $(MARK_LEFS) --width 700 --out runs/lane_spares.png
	python3 scripts/layout_marks.py --def $(TOP)/eco.def $(MARK_LEFS) --width 1400 --regions $(TOP)/spares.txt \
		--out runs/top_spares.png
	python3 scripts/layout_marks.py --def $(TRIAL)/eco.def $(MARK_LEFS) --width 1400 --nets 'eco_.*' \
		$$(grep -o 'on spare_[a-z0-9_]*' $(TRIAL)/eco.rpt | awk '{ print "--used " $$2 }') --out runs/trial_patch.png
