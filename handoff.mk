# Hand-off views of the routed levels

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

# The database that the views are written from; the GDS comes from the levels' GDS merge.
HANDOFF_STAGE ?= eco

# The chip takes revision 4 of the top, an all-layer revision, on release 1.2's lanes.
HANDOFF_REVISION := 4
HANDOFF_TOP_BUILD = $(TOP)
HANDOFF_TOP_CONFIG = eri_top
HANDOFF_BENCH_VARS =

HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := lane top
HANDOFF_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_SS_LIBS = $(call KIT_LIBS,SS,$(LAYOUT_VTS))

# The top's views read the lane's hand-off models, which carry the lane's extracted wires, those of
# the open extractor.
HANDOFF_ENV = HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF) \
	$(filter-out FLOW_EXTRA_LIBS=%,$(call LAYOUT_ENV,$(1))) \
	FLOW_EXTRA_LIBS="$(if $(filter top,$(1)),$(HANDOFF)/eri_lane_SS.lib)" \
	$(if $(filter top,$(1)),FLOW_BUILD=$(HANDOFF_TOP_BUILD))

# test results, each naming the hand-off netlists that it ran on
HANDOFF_TEST_FILES := $(HANDOFF)/eri_lane_scan_chains.txt $(HANDOFF)/eri_top_scan_chains.txt $(HANDOFF)/chip_test.txt
HANDOFF_NETLISTS := --netlist top=$(HANDOFF)/eri_top.v --netlist lane=$(HANDOFF)/eri_lane.v

# run one hand-off script with its log in the work folder; $(1) level, $(2) step, $(3) script, $(4) settings
handoff_step = start=$$(date +%s); \
	if env $(4) $(call HANDOFF_ENV,$(1)) $(LAYOUT_RUN) $(3) > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1; then \
		echo "   $(1) $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 $(HANDOFF_WORK)/$(1)_$(2).log; echo "   $(1) $(2) FAILED ($(HANDOFF_WORK)/$(1)_$(2).log)"; exit 1; \
	fi

.PHONY: handoff handoff-views handoff-readback handoff-tests handoff-manifest handoff-selftest handoff-manifest-selftest handoff-compare handoff-compare-selftest

# netlists, parasitics, abstract and one model a corner, the slow corner first
$(HANDOFF_WORK)/lane_views.done: $(LANE)/$(HANDOFF_STAGE).done $(LANE)/extract.done flow/common/handoff_views.tcl $(COMMON) \
		constraints/eri_lane.sdc
	@echo "== lane hand-off views"
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_step,lane,views_$$corner,flow/common/handoff_views.tcl,FLOW_CORNER=$$corner); \
	done
	@touch $@

$(HANDOFF_WORK)/top_views.done: $(HANDOFF_TOP_BUILD)/$(HANDOFF_STAGE).done $(HANDOFF_WORK)/lane_views.done flow/common/handoff_views.tcl \
		$(COMMON) constraints/eri_top.sdc
	@echo "== top hand-off views"
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_step,top,views_$$corner,flow/common/handoff_views.tcl,FLOW_CORNER=$$corner); \
	done
	@touch $@

# constraints of every mode, written out by the timer
$(HANDOFF_WORK)/%_sdc.done: $(HANDOFF_WORK)/%_views.done flow/common/handoff_sdc.tcl constraints/eri_%.sdc
	@echo "== $* hand-off constraints"
	@for mode in $(MODES); do \
		$(call handoff_step,$*,sdc_$$mode,flow/common/handoff_sdc.tcl,FLOW_MODE=$$mode); \
	done
	@touch $@

# layouts
$(HANDOFF)/eri_lane.gds: $(LANE)/gds.done
	@mkdir -p $(HANDOFF)
	cp $(LANE)/final.gds $@
$(HANDOFF)/eri_top.gds: $(HANDOFF_TOP_BUILD)/gds.done
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP_BUILD)/final.gds $@

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level)_views.done $(HANDOFF_WORK)/$(level)_sdc.done \
	$(HANDOFF)/eri_$(level).gds)
handoff-views: $(HANDOFF_VIEWS)

# read every view back with the open tools
HANDOFF_JOBS ?= 4
HANDOFF_READBACK = python3 scripts/handoff_readback.py --stage $(HANDOFF_STAGE) --tech-lef $(HANDOFF_TECH_LEF) \
	--libs $(HANDOFF_SS_LIBS) --lane-macro-libs $(LANE_MACRO_LIBS) --top-macro-libs $(TOP_MACRO_LIBS) \
	--settings flow/common/settings.tcl --klayout-python $(PYTHON_EXE) --threads $(THREADS) --jobs $(HANDOFF_JOBS)
$(HANDOFF_WORK)/readback.done: $(HANDOFF_VIEWS) scripts/handoff_readback.py scripts/handoff_read_views.tcl \
		scripts/handoff_read_sdc.tcl scripts/handoff_read_netlist.tcl scripts/handoff_gds.py
	@echo "== hand-off read-back"
	@$(HANDOFF_READBACK) --dir $(HANDOFF) --work $(HANDOFF_WORK)/readback --report $(HANDOFF)/READBACK.txt \
		--top-build $(HANDOFF_TOP_BUILD)
	@touch $@
handoff-readback: $(HANDOFF_WORK)/readback.done

# Run the scan shift and the chip test again on the hand-off netlists, because these hold the fill and
# tap cells and order their wires otherwise, so they are not the files that the sign-off command wrote.
$(HANDOFF)/eri_%_scan_chains.txt: $(HANDOFF_WORK)/%_views.done build/%/scan_chains.txt $(LANE)/scan_chains.txt \
		scripts/scan_shift.py $(CELL_MODELS)
	@echo "== $* scan shift on the hand-off netlist ($(HANDOFF_WORK)/scan_$*.log)"
	@start=$$(date +%s); \
	if $(call scan_shift,$*,build/$*/scan_chains.txt,$(HANDOFF)/eri_$*.v $(if $(filter top,$*),$(HANDOFF)/eri_lane.v),$(HANDOFF_WORK)/scan_$*) \
		> $(HANDOFF_WORK)/scan_$*.log 2>&1; then \
		echo "   $* scan shift passed in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 $(HANDOFF_WORK)/scan_$*.log; echo "   $* scan shift FAILED ($(HANDOFF_WORK)/scan_$*.log)"; exit 1; \
	fi
	@cp $(HANDOFF_WORK)/scan_$*/scan_chains.txt $@

# The result is copied only after a pass, so that a failed run leaves no result to hand off.
$(HANDOFF)/chip_test.txt: $(HANDOFF_WORK)/top_views.done scripts/chip_test.py tb/chip_test_tb.sv $(CELL_MODELS)
	@$(MAKE) --no-print-directory chip-test NETLIST=$(HANDOFF)/eri_top.v LANE_NETLIST=$(HANDOFF)/eri_lane.v \
		CHIP_TEST_DIR=$(HANDOFF_WORK)/chip_test $(HANDOFF_BENCH_VARS)
	@cp $(HANDOFF_WORK)/chip_test/chip_test.txt $@

handoff-tests: $(HANDOFF_TEST_FILES)

handoff-manifest:
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --stage $(HANDOFF_STAGE) --revision $(HANDOFF_REVISION) \
		--require $(HANDOFF_TEST_FILES) \
		$(HANDOFF_NETLISTS)

handoff: $(HANDOFF_WORK)/readback.done $(HANDOFF_TEST_FILES)
	@$(MAKE) --no-print-directory handoff-compare
	@$(MAKE) --no-print-directory handoff-manifest

# Compare the hand-off netlists cell by cell with the netlists that the sign-off command proved
# equal to the RTL, so run make signoff first. Fill and tap cells appear in the hand-off only.
handoff-compare: $(HANDOFF_WORK)/lane_views.done $(HANDOFF_WORK)/top_views.done
	@echo "== eri_lane hand-off netlist against the sign-off netlist"
	@python3 scripts/netlist_compare.py $(SIGNOFF_OUT)/eri_lane/layout/final.v $(HANDOFF)/eri_lane.v
	@echo "== eri_top hand-off netlist (revision $(HANDOFF_REVISION)) against the sign-off netlist of $(HANDOFF_TOP_CONFIG)"
	@python3 scripts/netlist_compare.py $(SIGNOFF_OUT)/$(HANDOFF_TOP_CONFIG)/layout/final.v $(HANDOFF)/eri_top.v

# A moved pin, a missing cell and a cut file must each fail the comparison.
handoff_compare_case = \
	if python3 scripts/netlist_compare.py $(SIGNOFF_OUT)/eri_lane/layout/final.v $(HANDOFF_SELFTEST)/$(1).v \
		> $(HANDOFF_SELFTEST)/$(1).log 2>&1; then echo "selftest: $(2) was NOT caught"; exit 1; fi; \
	grep -q '$(3)' $(HANDOFF_SELFTEST)/$(1).log \
		|| { echo "selftest: the comparison failed, but not on $(2)"; tail $(HANDOFF_SELFTEST)/$(1).log; exit 1; }; \
	echo "selftest: $(2) caught: $$(grep -m1 '$(3)' $(HANDOFF_SELFTEST)/$(1).log | cut -c1-140)"
handoff-compare-selftest: $(HANDOFF_WORK)/lane_views.done
	@mkdir -p $(HANDOFF_SELFTEST)
	@awk '!done && /\.CLK\(/ { sub(/\.CLK\(/, ".CLK(moved_"); done = 1 } { print }' $(HANDOFF)/eri_lane.v > $(HANDOFF_SELFTEST)/moved_pin.v
	@$(call handoff_compare_case,moved_pin,a moved pin,^FAIL .*: pin CLK on)
	@awk '!done && /^ [A-Za-z0-9_]+ .*\(\./ && !/FILLER|TAPCELL|DECAP/ { skip = 1; done = 1 } skip { if (/;/) skip = 0; next } { print }' \
		$(HANDOFF)/eri_lane.v > $(HANDOFF_SELFTEST)/missing_cell.v
	@$(call handoff_compare_case,missing_cell,a missing cell,only in $(SIGNOFF_OUT))
	@head -c 3000000 $(HANDOFF)/eri_lane.v > $(HANDOFF_SELFTEST)/cut_file.v
	@$(call handoff_compare_case,cut_file,a cut file,^FAIL netlist compare:)
	@echo "handoff-compare-selftest passed: every broken netlist failed"

# An SDC that sources an installed file, a truncated abstract and a missing test result must each fail.
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff_copy = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) && \
	for file in $(HANDOFF)/*; do [ $${file\#\#*/} = MANIFEST.txt ] || ln -s $(CURDIR)/$$file $(HANDOFF_SELFTEST)/$(1)/; done
handoff-selftest: $(HANDOFF_WORK)/readback.done
	@$(call handoff_copy,installed)
	@rm $(HANDOFF_SELFTEST)/installed/eri_lane_func.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/eri_lane_func.sdc; } > $(HANDOFF_SELFTEST)/installed/eri_lane_func.sdc
	@if $(HANDOFF_READBACK) --dir $(HANDOFF_SELFTEST)/installed --work $(HANDOFF_SELFTEST)/installed_work --only sdc \
		--levels lane --modes func --report $(HANDOFF_SELFTEST)/installed.txt > $(HANDOFF_SELFTEST)/installed.log 2>&1; then \
		echo "selftest: an SDC that sources an installed file was NOT caught"; exit 1; fi
	@grep -q '^FAIL eri_lane_func.sdc names installed files' $(HANDOFF_SELFTEST)/installed.txt \
		|| { echo "selftest: the SDC failed the read-back, but not on the installed file"; exit 1; }
	@echo "selftest: installed file caught: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/installed.txt | cut -c1-140)"
	@$(call handoff_copy,truncated)
	@rm $(HANDOFF_SELFTEST)/truncated/eri_top.lef
	@head -c 60000 $(HANDOFF)/eri_top.lef > $(HANDOFF_SELFTEST)/truncated/eri_top.lef
	@if $(HANDOFF_READBACK) --dir $(HANDOFF_SELFTEST)/truncated --work $(HANDOFF_SELFTEST)/truncated_work --only lef \
		--report $(HANDOFF_SELFTEST)/truncated.txt > $(HANDOFF_SELFTEST)/truncated.log 2>&1; then \
		echo "selftest: a truncated abstract was NOT caught"; exit 1; fi
	@grep -q '^FAIL openroad read the abstracts' $(HANDOFF_SELFTEST)/truncated.txt \
		|| { echo "selftest: the truncated abstract failed the read-back, but not on reading"; exit 1; }
	@echo "selftest: truncated abstract caught: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/truncated.txt | cut -c1-140)"
	@$(call handoff_copy,unfed)
	@rm $(HANDOFF_SELFTEST)/unfed/eri_top.lef
	@awk '/^  PIN /{pin=$$2} pin=="VSS" && /RECT/ && ($$2+$$4)/2 > 138 && ($$2+$$4)/2 < 164 {next} {print}' \
		$(HANDOFF)/eri_top.lef > $(HANDOFF_SELFTEST)/unfed/eri_top.lef
	@if $(HANDOFF_READBACK) --dir $(HANDOFF_SELFTEST)/unfed --work $(HANDOFF_SELFTEST)/unfed_work --only lef \
		--report $(HANDOFF_SELFTEST)/unfed.txt > $(HANDOFF_SELFTEST)/unfed.log 2>&1; then \
		echo "selftest: a bump column without VSS straps was NOT caught"; exit 1; fi
	@grep -q '^FAIL eri_top.lef: M9 supply straps miss' $(HANDOFF_SELFTEST)/unfed.txt \
		|| { echo "selftest: the abstract failed the read-back, but not on the bump column"; exit 1; }
	@echo "selftest: bump column without VSS straps caught: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/unfed.txt | cut -c1-140)"
	@$(call handoff_copy,untested)
	@rm -f $(HANDOFF_SELFTEST)/untested/chip_test.txt
	@if python3 scripts/handoff_manifest.py --dir $(HANDOFF_SELFTEST)/untested --stage $(HANDOFF_STAGE) \
		--require $(HANDOFF_SELFTEST)/untested/chip_test.txt > $(HANDOFF_SELFTEST)/untested.log 2>&1; then \
		echo "selftest: a missing chip test result was NOT caught"; exit 1; fi
	@grep -q '^FAIL missing chip_test.txt' $(HANDOFF_SELFTEST)/untested.log \
		|| { echo "selftest: the manifest failed, but not on the missing result"; exit 1; }
	@echo "selftest: missing chip test result caught: $$(grep -m1 '^FAIL' $(HANDOFF_SELFTEST)/untested.log)"
	@echo "handoff-selftest passed: every bad input failed"
	@$(MAKE) --no-print-directory handoff-manifest-selftest
	@$(MAKE) --no-print-directory handoff-compare-selftest

# A result from a lane netlist one line longer, a chip test result without its netlist lines, with a
# cut hash or with a failed verdict, and a hand-off without its top netlist must each fail the manifest.
HANDOFF_MANIFEST_CHECK = python3 scripts/handoff_manifest.py --stage $(HANDOFF_STAGE)
handoff_manifest_case = \
	if $(HANDOFF_MANIFEST_CHECK) --dir $(HANDOFF_SELFTEST)/$(1) --require $(foreach file,$(HANDOFF_TEST_FILES),$(HANDOFF_SELFTEST)/$(1)/$(notdir $(file))) \
		--netlist top=$(HANDOFF_SELFTEST)/$(1)/eri_top.v --netlist lane=$(HANDOFF_SELFTEST)/$(1)/eri_lane.v \
		> $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
		echo "selftest: $(2) was NOT caught"; exit 1; fi; \
	grep -q '$(3)' $(HANDOFF_SELFTEST)/$(1).log \
		|| { echo "selftest: the manifest failed, but not on $(2)"; tail $(HANDOFF_SELFTEST)/$(1).log; exit 1; }; \
	echo "selftest: $(2) caught: $$(grep -m1 '$(3)' $(HANDOFF_SELFTEST)/$(1).log | cut -c1-140)"
handoff-manifest-selftest: $(HANDOFF_WORK)/readback.done $(HANDOFF_TEST_FILES)
	@$(call handoff_copy,other)
	@{ cat $(HANDOFF)/eri_lane.v; echo '// one line more'; } > $(HANDOFF_SELFTEST)/other_lane.v
	@$(call scan_shift,lane,$(LANE)/scan_chains.txt,$(HANDOFF_SELFTEST)/other_lane.v,$(HANDOFF_SELFTEST)/other_scan) \
		> $(HANDOFF_SELFTEST)/other_scan.log 2>&1 || { tail $(HANDOFF_SELFTEST)/other_scan.log; exit 1; }
	@rm $(HANDOFF_SELFTEST)/other/eri_lane_scan_chains.txt
	@cp $(HANDOFF_SELFTEST)/other_scan/scan_chains.txt $(HANDOFF_SELFTEST)/other/eri_lane_scan_chains.txt
	@$(call handoff_manifest_case,other,a result from another lane netlist,^FAIL eri_lane_scan_chains.txt: ran on a lane netlist)
	@$(call handoff_copy,unnamed)
	@rm $(HANDOFF_SELFTEST)/unnamed/chip_test.txt
	@grep -v '^# netlist' $(HANDOFF)/chip_test.txt > $(HANDOFF_SELFTEST)/unnamed/chip_test.txt
	@$(call handoff_manifest_case,unnamed,a result without its netlist lines,^FAIL chip_test.txt: names no top netlist)
	@$(call handoff_copy,cut)
	@rm $(HANDOFF_SELFTEST)/cut/chip_test.txt
	@sed -E 's/^(# netlist top sha256 [0-9a-f]{16})[0-9a-f]*/\1/' $(HANDOFF)/chip_test.txt > $(HANDOFF_SELFTEST)/cut/chip_test.txt
	@$(call handoff_manifest_case,cut,a cut hash,^FAIL chip_test.txt: unparsed netlist line)
	@$(call handoff_copy,failed)
	@rm $(HANDOFF_SELFTEST)/failed/chip_test.txt
	@sed '$$s/^chip test PASS: \([0-9]*\) checks in 2 parts, 0 failed/chip test FAIL: \1 checks in 2 parts, 1 failed/' \
		$(HANDOFF)/chip_test.txt > $(HANDOFF_SELFTEST)/failed/chip_test.txt
	@$(call handoff_manifest_case,failed,a failed chip test,^FAIL chip_test.txt: the last line is no chip test PASS)
	@$(call handoff_copy,no_netlist)
	@rm $(HANDOFF_SELFTEST)/no_netlist/eri_top.v
	@$(call handoff_manifest_case,no_netlist,a missing hand-off netlist,^FAIL chip_test.txt: cannot compare)
	@echo "handoff-manifest-selftest passed: every result that names other netlists failed"
