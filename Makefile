# Pathankot-ULC build

include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/reset_width.mk
.DEFAULT_GOAL := ci

LANE := build/ulc_lane
TOP := build/ulc_top
RTL := $(sort $(wildcard rtl/*.sv))
# The lane's own sources, as its design file lists them, so that a change at the top alone leaves the lane as it is
LANE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ulc_lane.json'))['files']))")
LANE_SDC := constraints/ulc_lane_func.sdc
LANE_CONSTRAINTS := $(LANE_SDC) constraints/ulc_lane_shift.sdc constraints/ulc_ports.tcl
TOP_CONSTRAINTS := constraints/ulc_top_func.sdc constraints/ulc_top_shift.sdc constraints/ulc_ports.tcl
LANE_FLOW := flow/lane/settings.tcl $(sort $(wildcard flow/common/*.tcl))
LANE_LIB := $(LANE)/abstract/ulc_lane_SS.lib
TAPS_RANGE := 3 4 5 6

# The routed top that the own checks judge: $(TOP) by default, or an ECO'd copy of it such as build/ulc_top_eco, which
# keeps the floorplan, the scan chain list and the lane of $(TOP) and $(LANE). Its proof reads the RTL folder and the
# synthesis stages named below, for an ECO its patched RTL and the synthesis of that.
TOP_SHIPPED ?= $(TOP)
TOP_SHIPPED_RTL ?= rtl
TOP_SHIPPED_STAGES ?= $(TOP)/synth/stages
# A sed script that renames registers in the proof's copy of the shipped netlist, for an ECO'd top
TOP_SHIPPED_NAMES ?=
SHIPPED_RTL := $(sort $(wildcard $(TOP_SHIPPED_RTL)/*.sv))

# Keep the simulator checks of an ECO'd top and its RTL beside its reports, apart from the release's
ifneq ($(TOP_SHIPPED),$(TOP))
SCAN_TOP_WORK := $(TOP_SHIPPED)/reports/scan
FOURSTATE_WORK := $(TOP_SHIPPED)/reports/fourstate
endif

# Rewrite a stamp only when the content of its inputs changes, so that stages redo on content, not dates
# The candidate file carries the shell's process number, since the own checks and the sign-off runs of make signoff
# judge the same stamps at once
stamp = @mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Settings that the layout scripts read
export LANE_BUILD := $(LANE)
export LANE_NETLIST := $(LANE)/synth/synth.v
export LANE_SDC
export LANE_SHIFT_SDC := constraints/ulc_lane_shift.sdc

.PHONY: FORCE ci ci-steps test check-function check-function-top check-function-lane \
	synth-lane synth-top lane-floorplan lane-place lane-cts lane-global-route lane-route lane-recover lane-final \
	lane-gds lane-handoff signoff-lane lane-reports lane-reports-fault lane-final-picture lane-picture lane-abstract \
	early early-lane early-top \
	check-floorplan check-floorplan-top check-floorplan-fault eq-lane eq-final eq-lane-final eq-top-final \
	eq-final-fault taps clean-lane

# Continuous integration: lane through placement, its equivalence, early sign-off of both levels, floorplan check, side
# by side. The top's early run waits for the lane's routed views, so the lane is routed beside the other steps.
CI_JOBS ?= 3
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps
	@echo "ci: layout flow, equivalence, early sign-off and floorplan check passed"
ci-steps: lane-place eq-lane early-lane early-top check-floorplan

# Function checks: lock, design, bench, coverage and mutants over every module through the top's bench, and the lane where it
# stands in that bench. The mutants take most of the time, so the top gets most of the jobs.
SIGNOFF_JOBS ?= 12
SIGNOFF_LANE_JOBS ?= 4
check-function:
	$(MAKE) --no-print-directory -j 2 --output-sync=target check-function-top check-function-lane
check-function-top:
	signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_function_top
check-function-lane:
	signoff run signoff/ulc_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_LANE_JOBS) --out build/signoff_function_lane

# What CI runs: both function checks beside the layout steps
TEST_JOBS ?= 3
test:
	@echo "test: start $$(date -u +%T)"
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target check-function-top check-function-lane ci-steps
	@echo "test: function checks, layout flow, equivalence, early sign-off and floorplan check passed $$(date -u +%T)"

# Synthesize the lane alone
synth-lane: $(LANE)/synth/synth.v
# The design file's bench list leaves the netlist as it is, so only its other keys count
LANE_DESIGN_KEYS := python3 -c "import json; d = json.load(open('designs/ulc_lane.json')); d.pop('bench'); \
	print(json.dumps(d, sort_keys=True))"
$(LANE)/stamps/synth: $(LANE_RTL) designs/ulc_lane.json tools/synth.tcl $(LANE_CONSTRAINTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_RTL) tools/synth.tcl $(LANE_CONSTRAINTS); $(LANE_DESIGN_KEYS) | sha256sum; } > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(LANE)/synth/synth.v: $(LANE)/stamps/synth
	@echo "synthesis: ulc_lane"
	@mkdir -p $(@D)
	$(call synthesize,lane,$(@D))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

# Synthesize the top, with the lane as its timing view
synth-top: $(TOP)/synth/synth.v
$(TOP)/stamps/synth: $(RTL) tools/synth.tcl $(TOP_CONSTRAINTS) $(LANE_LIB) FORCE ; $(stamp)
$(TOP)/synth/synth.v: $(TOP)/stamps/synth
	@echo "synthesis: ulc_top"
	@mkdir -p $(@D)
	$(call synthesize,top,$(@D))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

# Floorplan the lane: outline from the utilization, pins, taps, power grid, scan flops
lane-floorplan: $(LANE)/floorplan.odb
$(LANE)/stamps/floorplan: $(LANE)/synth/synth.v flow/lane/floorplan.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/floorplan.odb: $(LANE)/stamps/floorplan
	@echo "layout: lane floorplan"
	$(call layout,flow/lane/floorplan.tcl,$(LANE)/floorplan.log)
	@grep -E "^(floorplan|scan_swap|pins):" $(LANE)/floorplan.log

# Place the lane at the SS corner and check it
lane-place: $(LANE)/place.odb
$(LANE)/stamps/place: $(LANE)/floorplan.odb flow/lane/place.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/place.odb: $(LANE)/stamps/place
	@echo "layout: lane placement"
	$(call layout,flow/lane/place.tcl,$(LANE)/place.log)
	@grep -E "^(place|check):" $(LANE)/place.log

# Build the lane's clock trees and repair setup and hold at both corners
lane-cts: $(LANE)/cts.odb
$(LANE)/stamps/cts: $(LANE)/place.odb flow/lane/cts.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/cts.odb: $(LANE)/stamps/cts
	@echo "layout: lane clock trees"
	$(call layout,flow/lane/cts.tcl,$(LANE)/cts.log)
	@grep -E "^(cts|check):" $(LANE)/cts.log

# Route the lane globally and repair timing on its wires
lane-global-route: $(LANE)/global_route.odb
$(LANE)/stamps/global_route: $(LANE)/cts.odb flow/lane/global_route.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/global_route.odb: $(LANE)/stamps/global_route
	@echo "layout: lane global route"
	$(call layout,flow/lane/global_route.tcl,$(LANE)/global_route.log)
	@grep -E "^(global_route|check):" $(LANE)/global_route.log

# Route the lane in detail and fill its rows
lane-route: $(LANE)/route.odb
$(LANE)/stamps/route: $(LANE)/global_route.odb flow/lane/route.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/route.odb: $(LANE)/stamps/route
	@echo "layout: lane detailed route"
	$(call layout,flow/lane/route.tcl,$(LANE)/route.log)
	@grep -E "^(route|check):" $(LANE)/route.log

# Recover power on the routed lane: cells with spare setup slack go from SLVT to LVT, judged on the extracted wires
lane-recover: $(LANE)/recover.odb
$(LANE)/stamps/recover: $(LANE)/route.odb flow/lane/recover.tcl flow/recover.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/recover.odb: $(LANE)/stamps/recover
	@echo "layout: lane power and area recovery"
	$(call layout,flow/lane/recover.tcl,$(LANE)/recover.log)
	@grep -E "^recover:" $(LANE)/recover.log

# Write the lane's netlist, DEF and parasitics, and report its timing at both corners
LANE_SPEF := $(foreach corner,SS TT FF,$(LANE)/final_$(corner).spef)
lane-final: $(LANE)/final.def
$(LANE)/stamps/final: $(LANE)/recover.odb flow/lane/final.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/final.def $(LANE)/final.v $(LANE_SPEF) &: $(LANE)/stamps/final
	@echo "layout: lane hand-off netlist, DEF and parasitics"
	$(call layout,flow/lane/final.tcl,$(LANE)/final.log)
	@grep -E "^final:" $(LANE)/final.log

# Stream the lane's GDS: the routed DEF with the kit's cells, merged by KLayout with the flow's LEF paths counted from
# the DEF's folder, since the merge otherwise loses the vias with only a warning
KIT_LEFS := $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,$(PLATFORM_DIR)/lef/$(lef).lef)
KIT_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lane-gds: $(LANE)/final.gds
$(LANE)/final.gds: $(LANE)/final.def
	@echo "layout: lane GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(LANE)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(LANE)
	klayout -zz -rd design_name=ulc_lane -rd in_def=$(LANE)/final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(LANE)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(LANE)/gds.log 2>&1 || { tail -20 $(LANE)/gds.log; rm -f $@; false; }
	@grep -E "ERROR|WARN" $(LANE)/gds.log || true

# Hand-off views of the lane: netlist, DEF, SPEF per corner, GDS, LEF and Liberty per corner; the SDC are the
# committed constraints
lane-handoff: lane-final lane-gds lane-abstract

# Sign off the routed lane whole; a run takes about 40 minutes on 6 cores
# SIGNOFF_FLAGS adds options to both levels' whole runs, such as --release
SIGNOFF_FLAGS ?=
signoff-lane: $(LANE)/final.gds $(LANE)/synth/synth.v
	signoff run signoff/ulc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulc_lane

# Build both levels from RTL to GDS with their hand-off views, then sign off the lane and the top, the
# top after the lane, whose report it reads, beside the project's own checks. Every step runs even when an earlier one
# fails, and the target fails at the end if any did.
OWN_STEPS := check-sources lane-reports top-reports check-floorplan check-floorplan-top check-fourstate \
	check-shift-enable check-shift-enable-top eq-final check-scan-lane check-scan-top hold-classes-lane \
	hold-classes-top check-spares sim-late-start sim-lanes-joined sim-lanes-joined-mutants sim-reset-width sim-repairs
.PHONY: signoff signoff-levels signoff-own
signoff:
	@echo "signoff: start $$(date -u '+%F %T') UTC, commit $$(git rev-parse --short HEAD), THREADS=$(THREADS), SIGNOFF_JOBS=$(SIGNOFF_JOBS)"
	$(MAKE) --no-print-directory lane-handoff top-handoff
	@echo "signoff: layout of both levels done $$(date -u '+%T') UTC"
	@status=0; $(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-levels signoff-own || status=1; \
		echo "signoff: end $$(date -u '+%F %T') UTC"; \
		if [ $$status -ne 0 ]; then echo "signoff: a level's run or an own check failed"; exit 1; fi; \
		echo "signoff: every step passed"

signoff-levels:
	@failed=""; for step in signoff-lane signoff-top; do \
		echo "levels: make $$step, $$(date -u '+%T') UTC"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
		if [ -n "$$failed" ]; then echo "levels: failed:$$failed"; exit 1; fi; echo "levels: both runs passed"

# The project's own checks on the routed levels, each run even when another fails
signoff-own:
	@failed=""; for step in $(OWN_STEPS); do \
		echo "own: make $$step, $$(date -u '+%T') UTC"; $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; done; \
		if [ -n "$$failed" ]; then echo "own: failed:$$failed"; exit 1; fi; echo "own: every check passed"

# Hold the sources to release 1.4 as signed off: rtl/, tb/, model/ and tests/boot/ must equal, file for file, the copy
# that its make patched. The lane is release 1.3's: its synthesized netlist must equal the one that release 1.3's make
# writes in a tree of its own, and its routed DEF and netlist the sums of release 1.3's release run (make-signoff-4).
# The top's netlist is not compared, since it carries release 1.4's change from synthesis on and reads the lane's
# timing view; it is proved equal to the RTL instead (eq-final). The comparisons read git history and fail without it.
SOURCES_RELEASE := 29eb4d9
SOURCES_PATCHES := eco/rtl_1.4.patch eco/test_1.4.patch
SOURCES_LANE_RELEASE := 4135594
SOURCES_LANE_SUMS := eco/release_1.3.sha256
# Files that a later reviewed change may alter, each with its reason. Release 1.6 repairs three faults of the top
# (review rows V1 to V3): the register handshake (top_ahb), the history store's lap (top_hist) and the block count of
# both lap windows (top_sched, top_chain, ulc_top). Its bench gains the runs reset_read, early_errors and idle_lap, and
# its reference follows the repaired lap windows. Release 1.7 repairs two more (review rows V4 and V5): the handshake's
# reset (top_ahb, ulc_top) and the history store's error window (top_hist). Its bench gains the runs short_reset_read
# and late_errors, and its reference follows the new window.
SOURCES_ALLOWED := rtl/top_ahb.sv rtl/top_hist.sv rtl/top_sched.sv rtl/top_chain.sv rtl/ulc_top.sv \
	tb/ulc_tb.sv tb/tb_pkg.sv tb/tb_reference_pkg.sv tb/tb_upstream.sv tb/tb_error_source.sv tb/tb_sum_checker.sv \
	tb/README.rst
SOURCES_WORK := build/check_sources
check_sources = scripts/check_sources.sh --release $(SOURCES_RELEASE) --checkout $(1) --work $(2) \
	$(foreach file,$(SOURCES_ALLOWED),--allow $(file)) $(SOURCES_PATCHES)
lane_same = if cmp -s $(1) $(2); then echo "check-sources: $(1) equals $(2), $$(wc -l < $(1)) lines"; \
	else echo "check-sources: FAIL $(1) differs from $(2):"; diff $(2) $(1) | head -20; false; fi
# Compare the routed lane's DEF and netlist with a list of sums, which must name both: $(call lane_sums,SUMS,LOG)
LANE_VIEWS := $(LANE)/final.def $(LANE)/final.v
lane_sums = for view in $(LANE_VIEWS); do grep -q "^[0-9a-f]\{64\}  $$view$$" $(1) \
		|| { echo "check-sources: FAIL $(1) has no sum of $$view"; exit 1; }; done; \
	sha256sum $(LANE_VIEWS) | sed 's/^/check-sources: built /'; \
	sha256sum --strict -c $(1) > $(2) 2>&1; status=$$?; sed 's/^/check-sources: /' $(2); \
	if [ $$status -eq 0 ]; then echo "check-sources: the routed lane's DEF and netlist equal release 1.3's, byte for byte"; \
	else echo "check-sources: FAIL the routed lane differs from release 1.3's"; false; fi

.PHONY: check-sources check-sources-files check-sources-lane check-sources-lane-views check-sources-fault
check-sources: check-sources-files check-sources-lane check-sources-lane-views
check-sources-files:
	@$(call check_sources,.,$(SOURCES_WORK)/patched)

# Synthesize release 1.3's lane with its own make in an extracted tree, on the same number of threads
SOURCES_LANE_TREE := $(SOURCES_WORK)/lane_$(SOURCES_LANE_RELEASE)
check-sources-lane: $(LANE)/synth/synth.v
	@git rev-parse --verify -q $(SOURCES_LANE_RELEASE)^{commit} > /dev/null \
		|| { echo "check-sources: FAIL git history is missing: commit $(SOURCES_LANE_RELEASE) is not in this clone"; exit 1; }
	@rm -rf $(SOURCES_LANE_TREE)
	@mkdir -p $(SOURCES_LANE_TREE)
	@git archive $(SOURCES_LANE_RELEASE) | tar -x -C $(SOURCES_LANE_TREE)
	@echo "check-sources: synthesis of $(SOURCES_LANE_RELEASE)'s lane in $(SOURCES_LANE_TREE), start $$(date -u +%T)"
	@cd $(SOURCES_LANE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory synth-lane THREADS=$(THREADS) \
		> ../lane_$(SOURCES_LANE_RELEASE).log 2>&1 || { tail -20 ../lane_$(SOURCES_LANE_RELEASE).log; exit 1; }
	@$(call lane_same,$(LANE)/synth/synth.v,$(SOURCES_LANE_TREE)/$(LANE)/synth/synth.v)

# Hold the routed lane to release 1.3's sums
check-sources-lane-views: $(LANE_VIEWS)
	@mkdir -p $(SOURCES_WORK)
	@$(call lane_sums,$(SOURCES_LANE_SUMS),$(SOURCES_WORK)/lane_views.log)

# Show the three comparisons failing: a scratch copy of the sources with one line of rtl/top_ahb.sv changed, a copy of
# the lane's netlist with one cell's drive strength changed, and a copy of the sums with one digit of the lane's DEF
# changed
check-sources-fault: check-sources-lane $(LANE_VIEWS)
	@rm -rf $(SOURCES_WORK)/fault
	@mkdir -p $(SOURCES_WORK)/fault/checkout/tests
	@cp -r rtl tb model $(SOURCES_WORK)/fault/checkout/
	@cp -r tests/boot $(SOURCES_WORK)/fault/checkout/tests/
	@sed -i '0,/^endmodule/s//\/\/ changed\n&/' $(SOURCES_WORK)/fault/checkout/rtl/top_ahb.sv
	@! $(call check_sources,$(SOURCES_WORK)/fault/checkout,$(SOURCES_WORK)/fault/patched) > $(SOURCES_WORK)/fault/files.log 2>&1
	@grep "FAIL" $(SOURCES_WORK)/fault/files.log
	@grep -q "^check_sources: FAIL rtl/top_ahb.sv differs" $(SOURCES_WORK)/fault/files.log
	@echo "check-sources-fault: the file comparison failed on the changed line, as it must"
	@sed '0,/^ *INVx1_ASAP7_75t_L /s//  INVx2_ASAP7_75t_L /' $(LANE)/synth/synth.v > $(SOURCES_WORK)/fault/synth.v
	@! cmp -s $(LANE)/synth/synth.v $(SOURCES_WORK)/fault/synth.v || { echo "check-sources-fault: no cell to change"; exit 1; }
	@! ( $(call lane_same,$(SOURCES_WORK)/fault/synth.v,$(SOURCES_LANE_TREE)/$(LANE)/synth/synth.v) )
	@echo "check-sources-fault: the lane comparison failed on the changed cell, as it must"
	@sed '\# $(LANE)/final.def$$#{s/^a/b/;t;s/^./a/}' $(SOURCES_LANE_SUMS) > $(SOURCES_WORK)/fault/lane.sha256
	@! cmp -s $(SOURCES_LANE_SUMS) $(SOURCES_WORK)/fault/lane.sha256 || { echo "check-sources-fault: no sum to change"; exit 1; }
	@! ( $(call lane_sums,$(SOURCES_WORK)/fault/lane.sha256,$(SOURCES_WORK)/fault/lane_views.log) ) > $(SOURCES_WORK)/fault/lane_views.txt
	@grep "FAIL" $(SOURCES_WORK)/fault/lane_views.txt
	@echo "check-sources-fault: the comparison with release 1.3's sums failed on the changed digit, as it must"

# Own reports of the routed lane with its parasitics: converter clock and capture window, core clock, cells and layers.
# A report is kept only when it passes; the log beside it holds what a failing one printed.
LANE_REPORTS := $(foreach corner,SS FF,$(LANE)/reports/converter_$(corner).txt $(LANE)/reports/core_clock_$(corner).txt) \
	$(LANE)/reports/layout.txt
lane_timing_report = REPORT_DEF=$(LANE)/final.def REPORT_SPEF=$(3) REPORT_SDC=$(LANE_SDC) REPORT_CORNER=$(2) \
	openroad -no_splash -exit scripts/lane_$(1).tcl
lane_layout_report = REPORT_DEF=$(1) REPORT_FLOORPLAN_DEF=$(LANE)/floorplan.def openroad -no_splash -exit scripts/lane_layout.tcl
keep_report = @mkdir -p $(@D); $(1) > $@.log 2>&1; status=$$?; grep "^lane_" $@.log; \
	if [ $$status -eq 0 ]; then grep "^lane_" $@.log > $@; else false; fi
expect_failure = @mkdir -p $(LANE)/reports; $(1) > $(LANE)/reports/fault_$(2).log 2>&1; status=$$?; \
	grep "^lane_" $(LANE)/reports/fault_$(2).log; test $$status -ne 0 && grep -q "$(3)" $(LANE)/reports/fault_$(2).log \
	&& echo "lane-reports-fault: $(2) failed as it must"

lane-reports: $(LANE_REPORTS)
$(LANE)/reports/converter_%.txt: $(LANE)/final.def $(LANE)/final_%.spef scripts/lane_converter.tcl scripts/lane_session.tcl
	$(call keep_report,$(call lane_timing_report,converter,$*,$(LANE)/final_$*.spef))
$(LANE)/reports/core_clock_%.txt: $(LANE)/final.def $(LANE)/final_%.spef scripts/lane_core_clock.tcl scripts/lane_session.tcl
	$(call keep_report,$(call lane_timing_report,core_clock,$*,$(LANE)/final_$*.spef))
$(LANE)/reports/layout.txt: $(LANE)/final.def $(LANE)/floorplan.def scripts/lane_layout.tcl
	$(call keep_report,$(call lane_layout_report,$(LANE)/final.def))

# Show each report failing on a missing input and on a bad one: a converter input wire and a core_clk leaf net with
# a hundred times their capacitance, and every cell made SLVT
lane-reports-fault: $(LANE)/final.def $(LANE_SPEF)
	$(call expect_failure,$(call lane_timing_report,converter,SS,$(LANE)/missing.spef),converter_missing,missing input)
	$(call expect_failure,$(call lane_timing_report,core_clock,SS,$(LANE)/missing.spef),core_clock_missing,missing input)
	$(call expect_failure,$(call lane_layout_report,$(LANE)/missing.def),layout_missing,missing input)
	tclsh scripts/lane_spef_fault.tcl $(LANE)/final_SS.spef $(LANE)/reports/fault_converter.spef "u_rx.rise_data*3*:D" 100
	$(call expect_failure,$(call lane_timing_report,converter,SS,$(LANE)/reports/fault_converter.spef),converter,FAIL data delay spread)
	tclsh scripts/lane_spef_fault.tcl $(LANE)/final_SS.spef $(LANE)/reports/fault_core_clock.spef "u_nlms.in_step*:CLK" 100
	$(call expect_failure,$(call lane_timing_report,core_clock,SS,$(LANE)/reports/fault_core_clock.spef),core_clock,FAIL core_clk skew)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LANE)/final.def > $(LANE)/reports/fault_layout.def
	$(call expect_failure,$(call lane_layout_report,$(LANE)/reports/fault_layout.def),layout,FAIL SLVT share)

# Report the spares of both routed levels: count by kind and clock, farthest distance to each kind, ties, scan chains,
# share of the cells, and at the top release 1.2's change mapped onto spares. A report is kept only when it passes.
.PHONY: check-spares spare-report-lane spare-report-top spare-report-fault
spare_report = SPARE_LEVEL=$(1) SPARE_DEF=$(2) SPARE_LANE_LEF=$(3) openroad -no_splash -exit scripts/spare_report.tcl
keep_spare_report = @mkdir -p $(@D); rm -f $@; $(1) > $@.log 2>&1; status=$$?; grep "^spares:" $@.log; \
	if [ $$status -eq 0 ]; then grep "^spares:" $@.log > $@; else false; fi
check-spares: spare-report-lane spare-report-top
spare-report-lane: $(LANE)/reports/spares.txt
$(LANE)/reports/spares.txt: $(LANE)/final.def scripts/spare_report.tcl
	$(call keep_spare_report,$(call spare_report,lane,$(LANE)/final.def))
spare-report-top: $(TOP_SHIPPED)/reports/spares.txt
$(TOP_SHIPPED)/reports/spares.txt: $(TOP_SHIPPED)/final.def $(LANE)/abstract/ulc_lane.lef scripts/spare_report.tcl
	$(call keep_spare_report,$(call spare_report,top,$(TOP_SHIPPED)/final.def,$(LANE)/abstract/ulc_lane.lef))

# Show the spare report failing on a missing layout, on a copy of the routed lane with the tie taken off one AOI22's
# input, and on a copy of the routed top with the spares within 40 um of the CTRL.lane_en registers moved away
SPARE_FAULT := $(LANE)/reports/spare_fault
SPARE_FAULT_TOP := $(TOP)/reports/spare_fault
spare-report-fault: $(LANE)/final.def $(TOP)/final.def $(LANE)/abstract/ulc_lane.lef scripts/spare_report.tcl \
	scripts/spare_fault.py
	@mkdir -p $(SPARE_FAULT)
	! $(call spare_report,lane,$(LANE)/missing.def) > $(SPARE_FAULT)/missing.log 2>&1
	grep -q "^spares: missing input" $(SPARE_FAULT)/missing.log && echo "spare-report-fault: missing layout failed as it must"
	sed -E '/^NETS /,/^END NETS/{0,/\( spare_[0-9]+_aoi22_?[0-9]+ A1 \)/s///}' $(LANE)/final.def > $(SPARE_FAULT)/untied.def
	! cmp -s $(LANE)/final.def $(SPARE_FAULT)/untied.def
	! $(call spare_report,lane,$(SPARE_FAULT)/untied.def) > $(SPARE_FAULT)/untied.log 2>&1
	@grep -E "^spares: (FAIL|untied)" $(SPARE_FAULT)/untied.log
	grep -q "^spares: FAIL spare inputs on a tie cell" $(SPARE_FAULT)/untied.log \
		&& echo "spare-report-fault: untied AOI22 input failed as it must"
	@mkdir -p $(SPARE_FAULT_TOP)
	python3 scripts/spare_fault.py $(TOP)/final.def $(SPARE_FAULT_TOP)/moved.def
	! $(call spare_report,top,$(SPARE_FAULT_TOP)/moved.def,$(LANE)/abstract/ulc_lane.lef) > $(SPARE_FAULT_TOP)/moved.log 2>&1
	@grep -E "^spares: (FAIL|reference)" $(SPARE_FAULT_TOP)/moved.log
	grep -q "^spares: FAIL reference change" $(SPARE_FAULT_TOP)/moved.log \
		&& echo "spare-report-fault: the reference change without its spares failed as it must"

# Count the scan links of both routed levels by clock leaf, with the hold buffers on them
.PHONY: scan-links scan-links-fault
scan_links_report = LINKS_DEF=$(1) LINKS_LEF="$(2)" openroad -no_splash -exit scripts/scan_links.tcl
scan-links: $(LANE)/reports/scan_links.txt $(TOP)/reports/scan_links.txt
$(LANE)/reports/scan_links.txt: $(LANE)/final.def scripts/scan_links.tcl
	@mkdir -p $(@D)
	$(call scan_links_report,$<,) > $@.log 2>&1 && grep "^scan_links:" $@.log > $@ && cat $@
$(TOP)/reports/scan_links.txt: $(TOP)/final.def $(LANE)/abstract/ulc_lane.lef scripts/scan_links.tcl
	@mkdir -p $(@D)
	$(call scan_links_report,$<,$(LANE)/abstract/ulc_lane.lef) > $@.log 2>&1 && grep "^scan_links:" $@.log > $@ && cat $@

# Show the count failing on a missing layout
scan-links-fault:
	@mkdir -p build/checks
	! $(call scan_links_report,$(LANE)/missing.def,) > build/checks/scan_links_fault.log 2>&1
	grep -q "^scan_links: missing input" build/checks/scan_links_fault.log && echo "scan-links-fault: failed as it must"

# Check that scan_en reaches SE at every scan flop of the routed lane in shift, where the shift constraints leave D
# pins out of the hold checks, and show the check failing on a flop whose SE is taken off its net
SHIFT_ENABLE := $(LANE)/reports/shift_enable
shift_enable_check = CHECK_DEF=$(1) CHECK_SDC=$(LANE_SHIFT_SDC) openroad -no_splash -exit scripts/shift_enable.tcl > $(2) 2>&1
.PHONY: check-shift-enable check-shift-enable-fault
check-shift-enable: $(LANE)/final.def $(LANE_SHIFT_SDC) scripts/shift_enable.tcl
	@mkdir -p $(SHIFT_ENABLE)
	@$(call shift_enable_check,$(LANE)/final.def,$(SHIFT_ENABLE)/check.log); status=$$?; \
		grep "^shift_enable" $(SHIFT_ENABLE)/check.log; test $$status -eq 0 && grep -qx "shift_enable: PASS" $(SHIFT_ENABLE)/check.log
check-shift-enable-fault: $(LANE)/final.def $(LANE_SHIFT_SDC) scripts/shift_enable.tcl
	@mkdir -p $(SHIFT_ENABLE)
	sed -E '0,/^ *- .* SE \)/s/\( ([^ ]+) SE \)//' $(LANE)/final.def > $(SHIFT_ENABLE)/fault.def
	@$(call shift_enable_check,$(SHIFT_ENABLE)/fault.def,$(SHIFT_ENABLE)/fault.log); status=$$?; \
		grep "^shift_enable" $(SHIFT_ENABLE)/fault.log; \
		test $$status -ne 0 && grep -q "without SE at 1" $(SHIFT_ENABLE)/fault.log \
		&& echo "check-shift-enable-fault: the check failed on the loose SE pin, as it must"

# The same on the routed top, with the SRAMs' and the lane's views
SRAM_NAMES := fakeram7_2048x39 fakeram_256x128 fakeram7_128x64
.PHONY: check-shift-enable-top
check-shift-enable-top: $(TOP_SHIPPED)/final.def constraints/ulc_top_shift.sdc scripts/shift_enable.tcl
	@mkdir -p $(TOP_SHIPPED)/reports
	@CHECK_LEFS="$(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef) $(TOP_LANE_LEF)" \
		CHECK_LIBS="$(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TOP_LANE_ABSTRACT)/ulc_lane_FF.lib" \
		CHECK_DEF=$(TOP_SHIPPED)/final.def CHECK_SDC=constraints/ulc_top_shift.sdc openroad -no_splash -exit scripts/shift_enable.tcl \
		> $(TOP_SHIPPED)/reports/shift_enable.log 2>&1; status=$$?; \
		grep "^shift_enable" $(TOP_SHIPPED)/reports/shift_enable.log; test $$status -eq 0 && grep -qx "shift_enable: PASS" $(TOP_SHIPPED)/reports/shift_enable.log

# Count the hold buffers of a routed level by class, from each buffer's worst hold path in both modes at SS and FF
HOLD_CLASSES_LANE := $(LANE)/reports/hold_classes.txt
HOLD_CLASSES_TOP := $(TOP_SHIPPED)/reports/hold_classes.txt
.PHONY: hold-classes-lane hold-classes-top
hold-classes-lane: $(LANE)/final.def $(LANE_SPEF) $(LANE_CONSTRAINTS) scripts/hold_classes.tcl flow/hold_class.tcl
	@mkdir -p $(dir $(HOLD_CLASSES_LANE))
	HOLD_LEVEL=lane HOLD_DEF=$(LANE)/final.def HOLD_SPEF_SS=$(LANE)/final_SS.spef HOLD_SPEF_FF=$(LANE)/final_FF.spef \
		HOLD_SDC=$(LANE_SDC) HOLD_SHIFT_SDC=$(LANE_SHIFT_SDC) HOLD_OUT=$(HOLD_CLASSES_LANE:.txt=.tsv) \
		$(call layout,scripts/hold_classes.tcl,$(HOLD_CLASSES_LANE).log)
	@grep "^hold_classes" $(HOLD_CLASSES_LANE).log | tee $(HOLD_CLASSES_LANE)
hold-classes-top: $(TOP_SHIPPED)/final.def $(foreach corner,SS FF,$(TOP_SHIPPED)/final_$(corner).spef) $(TOP_CONSTRAINTS) \
	scripts/hold_classes.tcl flow/hold_class.tcl
	@mkdir -p $(dir $(HOLD_CLASSES_TOP))
	HOLD_LEVEL=top LANE_LEF=$(TOP_LANE_LEF) HOLD_DEF=$(TOP_SHIPPED)/final.def HOLD_SPEF_SS=$(TOP_SHIPPED)/final_SS.spef \
		HOLD_SPEF_FF=$(TOP_SHIPPED)/final_FF.spef HOLD_SDC=constraints/ulc_top_func.sdc HOLD_SHIFT_SDC=constraints/ulc_top_shift.sdc \
		HOLD_OUT=$(HOLD_CLASSES_TOP:.txt=.tsv) $(call layout,scripts/hold_classes.tcl,$(HOLD_CLASSES_TOP).log)
	@grep "^hold_classes" $(HOLD_CLASSES_TOP).log | tee $(HOLD_CLASSES_TOP)

# Draw the routed lane, in few colours so that the picture stays small
lane-final-picture: $(LANE)/final.png
$(LANE)/final.png: $(LANE)/final.def flow/common/picture.tcl
	PICTURE_WIDTH=300 PICTURE_DEF=$(LANE)/final.def PICTURE=$(LANE)/final_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/common/picture.tcl > $(LANE)/picture_final.log 2>&1
	convert $(LANE)/final_full.png -colors 64 PNG8:$@

# Draw the placed lane
lane-picture: $(LANE)/place.png
$(LANE)/place.png: $(LANE)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(LANE)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(LANE)/picture.log 2>&1

# Write the recovered lane's LEF and one Liberty view per corner, each corner in a session of its own
lane-abstract: $(LANE)/abstract/ulc_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/ulc_lane_$(corner).lib)
$(LANE)/stamps/abstract: $(LANE)/recover.odb $(LANE_SPEF) flow/lane/abstract.tcl $(LANE_FLOW) $(LANE_CONSTRAINTS) FORCE ; $(stamp)
$(LANE)/abstract/ulc_lane.lef: $(LANE)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_VIEW=lef $(call layout,flow/lane/abstract.tcl,$(LANE)/abstract/lef.log)
$(LANE)/abstract/ulc_lane_%.lib: $(LANE)/stamps/abstract
	@mkdir -p $(@D)
	ABSTRACT_VIEW=$* $(call layout,flow/lane/abstract.tcl,$(LANE)/abstract/$*.log)

# Early sign-off of both levels, side by side: the lane on its placed DEF, the top on its synthesized netlist
early:
	$(MAKE) --no-print-directory -j 2 --output-sync=target early-lane early-top
early-lane: $(LANE)/place.odb
	signoff run signoff/ulc_lane.toml -j $(THREADS) --early $(LANE)/place.def --out build/signoff_early_lane
# The top's synthesis times the lane by its view, and sign-off reads the view of every corner, so the lane is routed
# and its views written first
early-top: $(TOP)/synth/synth.v $(LANE)/abstract/ulc_lane.lef $(foreach corner,SS TT FF,$(LANE)/abstract/ulc_lane_$(corner).lib)
	signoff run signoff/ulc_top.toml -j $(THREADS) --early $(TOP)/synth/synth.v --out build/signoff_early_top

# Hold the placed lane and the flow's settings to the floorplan and scan targets
check-floorplan: $(LANE)/place.odb
	python3 scripts/check_floorplan.py --level lane --settings flow/lane/settings.tcl $(LANE)/place.def

# Hold the placed top to its targets too; its layout rules come from the top's own make include. An ECO'd top has
# no placed DEF of its own, so its routed DEF is held instead.
TOP_PLACED := $(if $(filter $(TOP),$(TOP_SHIPPED)),$(TOP)/place,$(TOP_SHIPPED)/final)
check-floorplan-top: $(if $(filter $(TOP),$(TOP_SHIPPED)),$(TOP)/place.odb,$(TOP_SHIPPED)/final.def)
	python3 scripts/check_floorplan.py --level top --settings flow/top/settings.tcl --lef $(LANE)/abstract/ulc_lane.lef $(TOP_PLACED).def

# Show the floorplan check failing on copies of the placed lane with one pin moved to the wrong edge, and with one
# spare AOI22 input taken off its tie cell
check-floorplan-fault: $(LANE)/place.odb
	python3 scripts/check_floorplan.py --move-pin rx_clk --write $(LANE)/place_moved_pin.def $(LANE)/place.def
	! python3 scripts/check_floorplan.py --level lane --settings flow/lane/settings.tcl $(LANE)/place_moved_pin.def
	python3 scripts/check_floorplan.py --untie-spare --write $(LANE)/place_untied_spare.def $(LANE)/place.def
	@python3 scripts/check_floorplan.py --level lane --settings flow/lane/settings.tcl $(LANE)/place_untied_spare.def \
		> $(LANE)/place_untied_spare.log; status=$$?; grep "FAIL" $(LANE)/place_untied_spare.log; \
		test $$status -ne 0 && grep -q "FAIL spare ties" $(LANE)/place_untied_spare.log \
		&& echo "check-floorplan-fault: the untied spare input failed as it must"

# Prove the placed lane netlist equal to the RTL, with scan_en held low. The scan outputs come off the reference, where
# the RTL ties them low, and off a copy of the netlist, where the chains drive them.
eq-lane: $(LANE)/eq/pass
$(LANE)/eq/in:
	mkdir -p $@
$(LANE)/eq/job.yaml: tools/tools.mk | $(LANE)/eq/in
	$(file > $@,$(call equivalence_job,$(LANE)/eq,ulc_lane,core_clk rx_clk))
$(LANE)/eq/pass: $(LANE)/place.odb $(LANE)/eq/job.yaml
	@echo "equivalence: placed ulc_lane against its RTL"
	rm -rf $(LANE)/eq/in/* $@
	$(call equivalence_reference,$(LANE)/eq/in,ulc_lane)
	cp -r $(LANE)/synth/stages $(LANE)/eq/in/
	sed -E -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' $(LANE)/place.v > $(LANE)/eq/in/netlist.v
	! grep -q "output \[1:0\] scan_out" $(LANE)/eq/in/netlist.v
	$(call equivalence,$(LANE)/eq)
	@tail -3 $(LANE)/eq/equivalence.log
	@touch $@

# Copy a routed netlist without its scan_out port, which the chains drive and the reference lacks
drop_scan_out = sed -E -e '/^    scan_out,$$/d' -e 's/^ output (\[[0-9]+:0\] )scan_out;$$/ wire \1scan_out;/' $(1) > $(2) \
	&& ! grep -qE "^ output .*scan_out;" $(2)

# The shipped top's proofs are kept in its own folder
TOP_EQ := $(TOP_SHIPPED)/eq_final
TOP_EQ_FAULT := $(TOP_SHIPPED)/eq_fault

$(LANE)/eq_final/in $(TOP_EQ)/in $(LANE)/eq_fault/in $(TOP_EQ_FAULT)/in:
	mkdir -p $@

# Prove both routed netlists equal to the RTL, scan_en held low
eq-final: eq-lane-final eq-top-final

# Prove the routed lane, with its clock trees and hold buffers
eq-lane-final: $(LANE)/eq_final/pass
$(LANE)/eq_final/job.yaml: tools/tools.mk | $(LANE)/eq_final/in
	$(file > $@,$(call equivalence_job,$(LANE)/eq_final,ulc_lane,core_clk rx_clk))
$(LANE)/eq_final/pass: $(LANE)/final.v $(RTL) $(LANE)/eq_final/job.yaml
	@echo "equivalence: routed ulc_lane against its RTL, start $$(date -u +%T)"
	rm -rf $(LANE)/eq_final/in/* $@
	$(call equivalence_reference,$(LANE)/eq_final/in,ulc_lane)
	cp -r $(LANE)/synth/stages $(LANE)/eq_final/in/
	$(call drop_scan_out,$(LANE)/final.v,$(LANE)/eq_final/in/netlist.v)
	$(call equivalence,$(LANE)/eq_final)
	@tail -1 $(LANE)/eq_final/equivalence.log
	@echo "equivalence: routed ulc_lane passed, end $$(date -u +%T)"
	@touch $@

# Prove the routed top, with the eight lanes and the 11 SRAMs compared at their pins as boxes, read from their timing
# views; the lane is proved on its own. Every clock port is listed, since the converter clocks pass through the top's
# port buffers to the lanes. The top's reference holds x where the RTL reads past the end of an array, and the netlist
# gives a value there, so such an x may take any value; a proof that holds it to every value ends with no answer.
TOP_EQ_CLOCKS := core_clk hclk $(foreach lane,0 1 2 3 4 5 6 7,rx$(lane)_clk)
eq-top-final: $(TOP_EQ)/pass
$(TOP_EQ)/job.yaml: tools/tools.mk $(LANE_LIB) | $(TOP_EQ)/in
	$(file > $@,$(call equivalence_job,$(TOP_EQ),ulc_top,$(TOP_EQ_CLOCKS),$(EQ_SRAM_LIBS) $(realpath $(LANE_LIB)),$(EQ_X_ANY)))
$(TOP_EQ)/pass: $(TOP_SHIPPED)/final.v $(LANE_LIB) $(SHIPPED_RTL) $(TOP_EQ)/job.yaml $(TOP_SHIPPED_NAMES)
	@echo "equivalence: routed ulc_top against its RTL, start $$(date -u +%T)"
	rm -rf $(TOP_EQ)/in/* $@
	$(call equivalence_reference,$(TOP_EQ)/in,ulc_top,$(EQ_SRAM_LIBS) $(LANE_LIB),$(TOP_SHIPPED_RTL))
	cp -r $(TOP_SHIPPED_STAGES) $(TOP_EQ)/in/
	$(call drop_scan_out,$(TOP_SHIPPED)/final.v,$(TOP_EQ)/in/netlist.v)
	$(if $(TOP_SHIPPED_NAMES),sed -i -E -f $(TOP_SHIPPED_NAMES) $(TOP_EQ)/in/netlist.v)
	$(call equivalence,$(TOP_EQ))
	@tail -1 $(TOP_EQ)/equivalence.log
	@echo "equivalence: routed ulc_top passed, end $$(date -u +%T)"
	@touch $@

# Show both proofs failing on their own inputs with one buffer made an inverter: the lane's sub_valid output, and the
# top's blk_start pin of lane 0
eq-final-fault: $(LANE)/eq_final/pass $(TOP_EQ)/pass | $(LANE)/eq_fault/in $(TOP_EQ_FAULT)/in
	rm -rf $(LANE)/eq_fault/in/* $(TOP_EQ_FAULT)/in/*
	cp $(LANE)/eq_final/job.yaml $(LANE)/eq_fault/
	cp -r $(LANE)/eq_final/in/ref.v $(LANE)/eq_final/in/ref.v.boxes $(LANE)/eq_final/in/stages $(LANE)/eq_fault/in/
	python3 scripts/netlist_fault.py --port sub_valid $(LANE)/eq_final/in/netlist.v $(LANE)/eq_fault/in/netlist.v
	$(call equivalence_fault,$(LANE)/eq_fault)
	@echo "eq-final-fault: the lane's copy failed as it must, $$(date -u +%T)"
	cp $(TOP_EQ)/job.yaml $(TOP_EQ_FAULT)/
	cp -r $(TOP_EQ)/in/ref.v $(TOP_EQ)/in/ref.v.boxes $(TOP_EQ)/in/stages $(TOP_EQ_FAULT)/in/
	python3 scripts/netlist_fault.py --pin u_lane0/blk_start $(TOP_EQ)/in/netlist.v $(TOP_EQ_FAULT)/in/netlist.v
	$(call equivalence_fault,$(TOP_EQ_FAULT))
	@echo "eq-final-fault: the top's copy failed as it must, $$(date -u +%T)"

# Count cells at each accepted TAPS: both levels synthesized, and the lane placed
taps: $(foreach taps,$(TAPS_RANGE),build/taps/$(taps)/counts.txt)
	@printf "%-5s %12s %12s %12s %16s\n" TAPS lane_synth lane_placed top_synth "8 lanes + top"
	@for taps in $(TAPS_RANGE); do cat build/taps/$$taps/counts.txt; done
build/taps/%/counts.txt: $(RTL) tools/synth.tcl flow/lane/floorplan.tcl flow/lane/place.tcl $(LANE_FLOW)
	@mkdir -p build/taps/$*/lane/synth build/taps/$*/top/synth
	$(call synthesize,lane,build/taps/$*/lane/synth,$*)
	$(call synthesize,top,build/taps/$*/top/synth,$*)
	LANE_BUILD=build/taps/$*/lane LANE_NETLIST=build/taps/$*/lane/synth/synth.v \
		$(call layout,flow/lane/floorplan.tcl,build/taps/$*/lane/floorplan.log)
	LANE_BUILD=build/taps/$*/lane $(call layout,flow/lane/place.tcl,build/taps/$*/lane/place.log)
	@lane=$$(awk '/^cells/ {print $$2}' build/taps/$*/lane/synth/results.txt); \
	top=$$(awk '/^cells/ {print $$2}' build/taps/$*/top/synth/results.txt); \
	placed=$$(awk '/^place: [0-9]+ placed cells/ {print $$2}' build/taps/$*/lane/place.log); \
	printf "%-5s %12s %12s %12s %16s\n" $* $$lane $$placed $$top $$((8 * placed + top)) > $@

clean-lane:
	rm -rf $(LANE)

-include flow/top/top.mk
include eco/eco.mk
-include flow/top/eco.mk
-include scripts/reports.mk
-include flow/handoff.mk
