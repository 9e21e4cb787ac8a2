# Revision 2 of the top: a metal-only ECO on the base's routed database
#
# The patches in eco/rev2 go onto a copy of the RTL and benches under build/rev2/src. Synthesis of
# the copy gives the netlist that equivalence compares with; the patch's logic is mapped onto the
# base's spare cells and rerouted in metal alone. The lanes are the base's.

REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/bench.patch
REV2_DESIGN := designs/eri_top_rev2.json
REV2_RTL = $(shell python3 scripts/design_files.py $(REV2_DESIGN))
REV2_BASE := $(TOP)/eco.odb
REV2_LOGIC := eco/rev2/logic.txt
REV2_ENV = $(call LAYOUT_ENV,top) FLOW_BUILD=$(REV2) FLOW_ECO_BASE=$(REV2_BASE) FLOW_ECO_PLAN=$(REV2)/plan.txt
ECO_LIBS = $(call KIT_LIBS,SS,$(LAYOUT_VTS))
ECO_LOGIC = python3 scripts/eco_logic.py
REV2_PLANT := u_ahb.read_data[5]$$_DFFE_PP_

.PHONY: rev2-src rev2-synth rev2-plan rev2-eco rev2-gds rev2-eco-selftest

# patched copy of release 1.2's RTL and benches; the working tree has moved on to revision 3, whose
# bench judges faults that revision 2 keeps
REV2_RELEASE := 186fcae
$(REV2)/src.hash: FORCE
	@scripts/stage_hash.sh $@ "$(REV2_RELEASE)" $(REV2_PATCHES)
$(REV2)/src.done: $(REV2)/src.hash
	@echo "== revision 2 sources"
	@rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC) && git archive $(REV2_RELEASE) rtl tb | tar -x -C $(REV2_SRC)
	@for patch in $(REV2_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(REV2_SRC) < $$patch || { echo "revision 2: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# synthesis of the patched copy, as the base's top
$(REV2)/synth.hash: FORCE $(REV2)/src.done
	@scripts/stage_hash.sh $@ "$(SOURCE) $(VTS) $(SYNTH_DONT_USE)" $(REV2_RTL) constraints/eri_top.sdc $(SYNTH_SCRIPT) tools/synth_summary.py
$(REV2)/synth.done: $(REV2)/synth.hash
	@echo "== revision 2 synthesis"
	@rm -rf $(REV2)/synth && mkdir -p $(REV2)/synth
	@SYNTH_TOP=eri_top SYNTH_OUT=$(REV2)/synth THREADS=$(THREADS) \
		SYNTH_LIBS="$(call KIT_LIBS,SS) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_BLACKBOX="eri_lane" SYNTH_FILES="$(REV2_RTL)" SYNTH_SDC=constraints/eri_top.sdc \
		$(SYNTH_RUN) > $(REV2)/synth/synth.log 2>&1 || { tail -30 $(REV2)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(REV2)/synth/synth_cells.txt top $(REV2)/synth/summary.tcl $(REV2)/synth/units.txt $(CELL_LEFS)
	@touch $@

# the base's routed netlist, and the gates of the patch with the nets that carry its terms
$(REV2)/plan.hash: FORCE $(TOP)/eco.done
	@scripts/stage_hash.sh $@ "" $(REV2_BASE) $(REV2_LOGIC) scripts/eco_logic.py flow/top/base_netlist.tcl
$(REV2)/plan.done: $(REV2)/plan.hash
	@echo "== revision 2 plan"
	@mkdir -p $(REV2)
	@env $(REV2_ENV) $(LAYOUT_RUN) flow/top/base_netlist.tcl > $(REV2)/base_netlist.log 2>&1 \
		|| { tail -20 $(REV2)/base_netlist.log; exit 1; }
	@$(ECO_LOGIC) plan --netlist $(REV2)/base.v --patch $(REV2_LOGIC) --liberty $(ECO_LIBS) --out $(REV2)/plan.txt
	@touch $@

# map the plan onto spares, reroute in metal, and compare every register input with the copy's netlist
$(REV2)/eco.hash: FORCE $(REV2)/plan.done $(REV2)/synth.done
	@scripts/stage_hash.sh $@ "$(ECO_THREADS)" $(REV2_BASE) $(REV2)/plan.txt $(REV2)/synth/synth.v flow/top/metal_eco.tcl \
		flow/common/eco.tcl flow/common/spare.tcl $(COMMON) constraints/eri_top.sdc $(TOP_LANE_VIEWS)
$(REV2)/eco.done: private THREADS := $(ECO_THREADS)
$(REV2)/eco.done: $(REV2)/eco.hash
	@echo "== revision 2 ECO"
	@start=$$(date +%s); \
	env $(REV2_ENV) $(LAYOUT_RUN) flow/top/metal_eco.tcl > $(REV2)/eco.log 2>&1 \
		|| { tail -30 $(REV2)/eco.log; echo "   revision 2 ECO FAILED ($(REV2)/eco.log)"; exit 1; }; \
	echo "   revision 2 ECO done in $$(( $$(date +%s) - start )) s"
	@grep -v ' setup_ps ' $(REV2)/eco.rpt
	@$(ECO_LOGIC) compare --netlist $(REV2)/eco.v --reference $(REV2)/synth/synth.v --patch $(REV2_LOGIC) --liberty $(ECO_LIBS) \
		--hold scan_en=0 --inserted 'scan_out*'
	@touch $@

$(REV2)/gds.hash: FORCE $(REV2)/eco.done $(LANE)/gds.done
	@scripts/stage_hash.sh $@ "" $(REV2)/eco.def $(LANE)/final.gds scripts/def_to_gds.py
$(REV2)/gds.done: $(REV2)/gds.hash
	@echo "== revision 2 GDS"
	$(GDS_RUN) --def $(REV2)/eco.def --top eri_top --out $(REV2)/final.gds \
		--lef $(GDS_LEFS) $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef \
		$(LANE)/abstract/eri_lane.lef --gds $(CELL_GDS) $(LANE)/final.gds --expect-filled eri_lane > $(REV2)/gds.log 2>&1 \
		|| { tail -20 $(REV2)/gds.log; exit 1; }
	@touch $@

# A reach shorter than any spare's distance, and a cell outside the spares rewired, must each stop
# the ECO before it routes.
REV2_SELFTEST := build/rev2_selftest
rev2-eco-selftest: private THREADS := $(ECO_THREADS)
rev2-eco-selftest: $(REV2)/plan.done
	@rm -rf $(REV2_SELFTEST) && mkdir -p $(REV2_SELFTEST)/reach $(REV2_SELFTEST)/outside
	@if env $(REV2_ENV) FLOW_BUILD=$(REV2_SELFTEST)/reach FLOW_ECO_REACH=2 $(LAYOUT_RUN) flow/top/metal_eco.tcl \
		> $(REV2_SELFTEST)/reach.log 2>&1; then echo "selftest: a 2 um reach was NOT caught"; exit 1; fi
	@grep -q 'eco: FAIL no spare in reach' $(REV2_SELFTEST)/reach.log \
		|| { tail -5 $(REV2_SELFTEST)/reach.log; echo "selftest: the ECO failed, but not on the reach"; exit 1; }
	@echo "selftest: spare out of reach caught: $$(grep -m1 'eco: FAIL no spare in reach' $(REV2_SELFTEST)/reach.log)"
	@if env $(REV2_ENV) FLOW_BUILD=$(REV2_SELFTEST)/outside FLOW_ECO_PLANT_OUTSIDE='$(REV2_PLANT)' $(LAYOUT_RUN) \
		flow/top/metal_eco.tcl > $(REV2_SELFTEST)/outside.log 2>&1; then \
		echo "selftest: a cell outside the spares rewired was NOT caught"; exit 1; fi
	@grep -q 'eco: FAIL cells outside the spares changed their pins' $(REV2_SELFTEST)/outside.log \
		|| { tail -5 $(REV2_SELFTEST)/outside.log; echo "selftest: the ECO failed, but not on the planted cell"; exit 1; }
	@echo "selftest: cell outside the spares caught: $$(grep -m1 'eco: FAIL cells outside' $(REV2_SELFTEST)/outside.log)"
	@echo "rev2-eco-selftest passed"

# The base's own netlist against the copy's must fail on exactly the patched registers and output.
rev2-compare-selftest: $(REV2)/plan.done $(REV2)/synth.done
	@mkdir -p $(REV2_SELFTEST)
	@if $(ECO_LOGIC) compare --netlist $(REV2)/base.v --reference $(REV2)/synth/synth.v --patch $(REV2_LOGIC) \
		--liberty $(ECO_LIBS) --hold scan_en=0 --inserted 'scan_out*' > $(REV2_SELFTEST)/compare.log; then \
		echo "selftest: the unpatched base was NOT caught"; exit 1; fi
	@grep 'FAIL' $(REV2_SELFTEST)/compare.log
	@[ $$(grep -c '^eco_logic: FAIL' $(REV2_SELFTEST)/compare.log) -eq $$(grep -c '^[^#]' $(REV2_LOGIC)) ] \
		|| { echo "selftest: the base failed, but not on each patched register and output"; exit 1; }
	@echo "rev2-compare-selftest passed: the base fails on each of the $$(grep -c '^[^#]' $(REV2_LOGIC)) changes"

rev2-src: $(REV2)/src.done
rev2-synth: $(REV2)/synth.done
rev2-plan: $(REV2)/plan.done
rev2-eco: $(REV2)/eco.done
rev2-gds: $(REV2)/gds.done

# the own checks on revision 2: the lanes are the base's
REV2_SIGNOFF := $(SIGNOFF_OUT)/eri_top_rev2
REV2_NETLIST := $(REV2_SIGNOFF)/layout/final.v
REV2_CHECK_VARS = GATECHECK=build/gatecheck_rev2 TOP_NETLIST=$(REV2_NETLIST) XCHECK_DESIGN=$(REV2_DESIGN) BENCH_TB=$(REV2_SRC)/tb
REV2_CHECKS := final-floorplan-rev2 scan-shift-rev2 x-check-rev2 chip-test-rev2 flat-timing-rev2 ir-split-rev2
.PHONY: $(REV2_CHECKS)

final-floorplan-rev2: $(REV2)/eco.done
	python3 scripts/check_floorplan.py --level top --def $(REV2)/eco.def --chains $(TOP)/scan_chains.txt \
		--settings flow/common/settings.tcl --lef $(LANE)/abstract/eri_lane.lef \
		--lef $(PLATFORM)/lef/fakeram_256x128.lef --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --lane-def $(LANE)/eco.def
scan-shift-rev2:
	$(MAKE) --no-print-directory scan-shift LEVEL=top $(REV2_CHECK_VARS)
x-check-rev2:
	$(MAKE) --no-print-directory x-check NETLIST=$(REV2_NETLIST) LANE_NETLIST=$(LANE_NETLIST) $(REV2_CHECK_VARS)
chip-test-rev2:
	$(MAKE) --no-print-directory chip-test NETLIST=$(REV2_NETLIST) LANE_NETLIST=$(LANE_NETLIST) $(REV2_CHECK_VARS)
flat-timing-rev2:
	$(MAKE) --no-print-directory flat-timing FLAT=build/flat_rev2 FLAT_TOP_NETLIST=$(REV2_NETLIST) \
		FLAT_TOP_SPEF=$(REV2_SIGNOFF)/parasitics/CORNER.spef FLAT_TOP_SIGNOFF=$(REV2_SIGNOFF)
ir-split-rev2:
	python3 scripts/ir_split.py --lane $(SIGNOFF_OUT)/eri_lane/report.json --top $(REV2_SIGNOFF)/report.json --top-name eri_top_rev2

# pictures of the spare clusters of both levels, and of revision 2's patch wiring
MARK_LEFS = $(foreach lef,$(CELL_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
	$(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(LANE)/abstract/eri_lane.lef,--lef $(lef))
spare-pictures: $(LANE)/eco.done $(TOP)/eco.done $(REV2)/eco.done
	python3 scripts/layout_marks.py --def $(LANE)/eco.def $(MARK_LEFS) --width 700 --out runs/lane_spares.png
	python3 scripts/layout_marks.py --def $(TOP)/eco.def $(MARK_LEFS) --width 1400 --out runs/top_spares.png
	python3 scripts/layout_marks.py --def $(REV2)/eco.def $(MARK_LEFS) --width 1400 --nets 'eco_rev2_.*' \
		$$(grep -o 'on spare_[a-z0-9_]*' $(REV2)/eco.rpt | awk '{ print "--used " $$2 }') --out runs/rev2_patch.png
