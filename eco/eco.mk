# Release 1.2 ECO: patched sources, their synthesis and simulation

# Release 1.1's databases stay as make builds them. Every target here writes under build/eco and reads the release's
# netlists and the lane's timing view as plain files, so that none of them rebuilds a stage of either level.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TEST_PATCH := eco/test.patch
ECO_PATCHES := eco/rtl.patch $(ECO_TEST_PATCH)

# Copy the RTL, bench, models, cases, constraints, specification and design files, and the synthesis script that
# runs from the copy as its project root
ECO_SOURCE_FILES := $(shell find rtl tb model tests constraints doc -type f ! -path '*/__pycache__/*' ! -name '*.pyc' \
	| LC_ALL=C sort) design.json designs/ulc_lane.json tools/synth.tcl

.PHONY: eco-sources eco-synth eco-synth-lane-fault eco-sim eco-sim-runs eco-designs eco-designs-check

# Rewrite a stamp from the content of the files given, as the stamp macro does with a rule's prerequisites
eco_stamp = @mkdir -p $(@D); sha256sum $(1) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Patched sources
eco-sources: $(ECO)/sources.txt
$(ECO)/stamps/sources: $(ECO_SOURCE_FILES) $(wildcard $(ECO_PATCHES)) FORCE
	@for patch in $(ECO_PATCHES); do \
		test -f $$patch || { echo "eco: $$patch is missing, so the sources can't be patched"; exit 1; }; done
	$(stamp)

# Apply each patch without fuzz, so that a hunk that no longer fits fails instead of landing elsewhere. The list of
# the patched files with their hashes is what the later stages hash.
$(ECO)/sources.txt: $(ECO)/stamps/sources
	@echo "eco: copying $(words $(ECO_SOURCE_FILES)) source files to $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_SOURCE_FILES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch: $$(head -n 1 $$patch)"; \
		patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) -i $(CURDIR)/$$patch \
			> $(ECO)/patch.log 2>&1; status=$$?; sed 's/^/eco:   /' $(ECO)/patch.log; \
		test $$status -eq 0 || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.new
	@mv $@.new $@
	@echo "eco: $$(wc -l < $@) files in $(ECO_SRC)"

# Synthesize the patched lane and top with the frozen script and settings, run from the copy as the project's root.
# The top reads release 1.1's lane view, since the lane's database does not change.
ECO_LANE_VIEW := $(LANE_LIB)
eco-synth: eco-synth-lane-same $(ECO)/ulc_top/changes.txt
	@echo "eco: files.synth of the ECO sign-offs: $(ECO)/ulc_lane/synth/synth.v and $(ECO)/ulc_top/synth/synth.v"

$(ECO)/stamps/synth_lane: $(ECO)/sources.txt tools/synth.tcl FORCE ; $(stamp)
$(ECO)/ulc_lane/synth/synth.v: $(ECO)/stamps/synth_lane
	@echo "eco: synthesis of the patched ulc_lane, start $$(date -u +%T)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(call synthesize,lane,$(CURDIR)/$(@D))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt | sed 's/^/eco: ulc_lane /'

$(ECO)/stamps/synth_top: $(ECO)/sources.txt tools/synth.tcl FORCE
	@test -f $(ECO_LANE_VIEW) || { echo "eco: $(ECO_LANE_VIEW) is missing; the top's synthesis reads release 1.1's lane view, \
		which make lane-abstract writes"; exit 1; }
	$(call eco_stamp,$(ECO)/sources.txt tools/synth.tcl $(ECO_LANE_VIEW))
$(ECO)/ulc_top/synth/synth.v: LANE_LIB := $(abspath $(ECO_LANE_VIEW))
$(ECO)/ulc_top/synth/synth.v: $(ECO)/stamps/synth_top
	@echo "eco: synthesis of the patched ulc_top, start $$(date -u +%T)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(call synthesize,top,$(CURDIR)/$(@D))
	@! grep -q "no timing view of ulc_lane" $(@D).log || { echo "eco: the top was synthesized without the lane's view"; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt | sed 's/^/eco: ulc_top /'

# The lane patch changes only an assertion, so the patched lane must synthesize to release 1.1's netlist exactly
ECO_LANE_RELEASE_NETLIST := $(LANE)/synth/synth.v
eco_netlist_same = test -f $(2) || { echo "eco: $(2) is missing"; exit 1; }; \
	if cmp -s $(1) $(2); then echo "eco: $(1) equals $(2), $$(wc -l < $(1)) lines"; \
	else echo "eco: FAIL $(1) differs from $(2):"; diff $(2) $(1) | head -20; exit 1; fi
.PHONY: eco-synth-lane-same
eco-synth-lane-same: $(ECO)/ulc_lane/synth/synth.v
	@$(call eco_netlist_same,$<,$(ECO_LANE_RELEASE_NETLIST))

# Show the comparison failing on a copy of the patched lane with one cell's drive strength changed
eco-synth-lane-fault: $(ECO)/ulc_lane/synth/synth.v
	@sed '0,/^ *INVx1_ASAP7_75t_L /s//  INVx2_ASAP7_75t_L /' $< > $(ECO)/ulc_lane/fault.v
	@! cmp -s $< $(ECO)/ulc_lane/fault.v || { echo "eco: the fault found no cell to change"; exit 1; }
	@! ( $(call eco_netlist_same,$(ECO)/ulc_lane/fault.v,$(ECO_LANE_RELEASE_NETLIST)) ) \
		&& echo "eco-synth-lane-fault: the comparison failed on the changed cell, as it must"

# Count the top's changed cells against release 1.1's synthesis, and list the registers, macro pins and outputs
# whose logic differs
ECO_TOP_RELEASE_NETLIST := $(TOP)/synth/synth.v
$(ECO)/ulc_top/changes.txt: $(ECO)/ulc_top/synth/synth.v scripts/eco_synth_changes.py
	@test -f $(ECO_TOP_RELEASE_NETLIST) || { echo "eco: $(ECO_TOP_RELEASE_NETLIST) is missing"; exit 1; }
	python3 scripts/eco_synth_changes.py --liberty $(EQ_LIBS) $(EQ_SRAM_LIBS) $(ECO_LANE_VIEW) \
		--release $(ECO_TOP_RELEASE_NETLIST) --eco $< --out $@.new
	@mv $@.new $@

# Design files of the ECO sign-offs: design.json and the lane's, with their sources in the copy
eco-designs: designs/ulc_top_eco.json designs/ulc_lane_eco.json
designs/ulc_top_eco.json designs/ulc_lane_eco.json &: design.json designs/ulc_lane.json designs/eco_designs.py
	python3 designs/eco_designs.py
eco-designs-check:
	python3 designs/eco_designs.py --check

# Bench runs: every run of design.json's bench and the new run, the lane bench at each hold that must pass, a hold
# that must overflow and take the lane down, and a lane that is never started. The overflow run's plusargs and the
# lines it must print (separated by |) follow the test patch.
ECO_NEW_TESTS := lane_reset
ECO_BENCH_TESTS := $(shell python3 -c "import json, re, sys; \
	args = json.load(open('design.json'))['bench']['plusargs']; \
	names = [re.fullmatch(r'\+test=(\w+)', arg) for arg in args]; \
	print(' '.join(name.group(1) if name else '!' + arg.replace(' ', '_') for name in names))")
ECO_LANE_HOLDS := 28 29 34
# Holds that must pass and do not: 36 and 40 stop on the occupancy assertion, 45 and 49 overflow the buffer. They stay
# listed in signoff/pending (lane_late_start_assertion) and run every time; a run that leaves no log still fails.
ECO_LANE_HOLDS_LISTED := 36 40 45 49
ECO_OVERFLOW_PLUSARGS ?= +hold=50 +expect_overflow
ECO_OVERFLOW_SAYS ?= the elastic buffer overflowed, block 16 held 50 cycles|the lane went down
ECO_OVERFLOW_ENDS ?= BENCH PASS
ECO_SIM := $(ECO)/sim
ECO_SIM_RUNS := $(addprefix bench_,$(filter-out !%,$(ECO_BENCH_TESTS)) $(ECO_NEW_TESTS)) $(addprefix lane_hold_,$(ECO_LANE_HOLDS)) \
	lane_overflow lane_never_start
ECO_SIM_LISTED := $(addprefix lane_hold_,$(ECO_LANE_HOLDS_LISTED))

# File lists of both benches, relative to the copy: RTL, the kit cells' models, then the bench as design.json orders it
$(ECO_SIM)/ulc_tb.f $(ECO_SIM)/lane_tb.f &: $(ECO)/sources.txt
	@mkdir -p $(ECO_SIM)
	@cd $(ECO_SRC) && python3 -c "import glob, json; \
		cells = sorted(glob.glob('tb/models/*_ASAP7_75t_*.sv')); \
		top = json.load(open('design.json')); lane = json.load(open('designs/ulc_lane.json')); \
		open('$(CURDIR)/$(ECO_SIM)/ulc_tb.f', 'w').write('\n'.join(top['files'] + cells + top['bench']['files']) + '\n'); \
		open('$(CURDIR)/$(ECO_SIM)/lane_tb.f', 'w').write('\n'.join(lane['files'] + cells + \
			['tb/tb_pkg.sv', 'tb/tb_converter.sv', 'tb/lane_tb.sv']) + '\n')"

# One run: its log and, when it passed, a .pass file. $(call eco_sim_run,LABEL,BENCH,PLUSARGS,NAME)
eco_sim_why = $$(grep -m 1 -E "BENCH FAIL|ERROR|Error" $(1) || tail -n 1 $(1))
define eco_sim_run
rm -f $(ECO_SIM)/$(4).pass; echo "eco-sim: $(1) start $$(date -u +%T)"; \
	$(call eco_simulate,$(2),$(ECO_SIM)/$(2).f,$(3),$(ECO_SIM)/$(4).log) \
	&& tail -n 1 $(ECO_SIM)/$(4).log | grep -qx "BENCH PASS" && touch $(ECO_SIM)/$(4).pass \
	&& echo "eco-sim: $(1) passed $$(date -u +%T)" \
	|| { echo "eco-sim: $(1) FAILED: $(call eco_sim_why,$(ECO_SIM)/$(4).log)"; exit 1; }
endef

$(ECO_SIM)/bench_%.pass: $(ECO_SIM)/ulc_tb.f
	@$(call eco_sim_run,bench +test=$*,ulc_tb,+test=$*,bench_$*)

$(ECO_SIM)/lane_hold_%.pass: $(ECO_SIM)/lane_tb.f
	@$(call eco_sim_run,lane +hold=$*,lane_tb,+hold=$*,lane_hold_$*)

$(ECO_SIM)/lane_never_start.pass: $(ECO_SIM)/lane_tb.f
	@$(call eco_sim_run,lane +never_start,lane_tb,+never_start,lane_never_start)

# The overflow run passes only when the simulator exits with 0, the run prints every line of ECO_OVERFLOW_SAYS, and
# its last line is ECO_OVERFLOW_ENDS
$(ECO_SIM)/lane_overflow.pass: $(ECO_SIM)/lane_tb.f
	@rm -f $@
	@echo "eco-sim: lane $(ECO_OVERFLOW_PLUSARGS), which must overflow, start $$(date -u +%T)"
	@$(call eco_simulate,lane_tb,$(ECO_SIM)/lane_tb.f,$(ECO_OVERFLOW_PLUSARGS),$(ECO_SIM)/lane_overflow.log); status=$$?; \
		log=$(ECO_SIM)/lane_overflow.log; missing=""; \
		why="$(call eco_sim_why,$(ECO_SIM)/lane_overflow.log)"; \
		if [ $$status -ne 0 ]; then echo "eco-sim: lane $(ECO_OVERFLOW_PLUSARGS) FAILED: exit status $$status, $$why"; exit 1; fi; \
		IFS='|'; for text in $$(echo "$(ECO_OVERFLOW_SAYS)"); do grep -qF -- "$$text" $$log || missing="$$missing '$$text'"; done; \
		if [ -n "$$missing" ]; then echo "eco-sim: lane $(ECO_OVERFLOW_PLUSARGS) FAILED: never printed$$missing"; exit 1; fi; \
		if ! tail -n 1 $$log | grep -qxF "$(ECO_OVERFLOW_ENDS)"; then \
			echo "eco-sim: lane $(ECO_OVERFLOW_PLUSARGS) FAILED: ended with '$$(tail -n 1 $$log)', not '$(ECO_OVERFLOW_ENDS)'"; exit 1; fi
	@touch $@
	@echo "eco-sim: lane $(ECO_OVERFLOW_PLUSARGS) overflowed and went down, as it must, $$(date -u +%T)"

# Run every run afresh, even when one fails, then count them: a run that failed, crashed or left no result fails the
# target. A run of design.json's bench that is not a plain +test=NAME is not mapped to a run here, so it fails too.
eco-sim: $(ECO)/sources.txt
	@if [ -n "$(filter !%,$(ECO_BENCH_TESTS))" ]; then \
		echo "eco-sim: design.json's bench has runs other than +test=NAME: $(patsubst !%,%,$(filter !%,$(ECO_BENCH_TESTS)))"; exit 1; fi
	@echo "eco-sim: $(words $(ECO_SIM_RUNS) $(ECO_SIM_LISTED)) runs, start $$(date -u +%T)"
	@rm -f $(ECO_SIM)/*.pass $(ECO_SIM)/*.log
	@$(MAKE) --no-print-directory -k eco-sim-runs || true
	@passed=0; failed=0; listed=0; for run in $(ECO_SIM_RUNS); do \
		if [ -f $(ECO_SIM)/$$run.pass ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "eco-sim: $$run did not pass (log $(ECO_SIM)/$$run.log)"; fi; done; \
	for run in $(ECO_SIM_LISTED); do \
		if [ -f $(ECO_SIM)/$$run.pass ]; then passed=$$((passed + 1)); echo "eco-sim: $$run, a listed miss, now passes"; \
		elif [ -s $(ECO_SIM)/$$run.log ]; then listed=$$((listed + 1)); \
			echo "eco-sim: $$run failed, a miss listed in signoff/pending (log $(ECO_SIM)/$$run.log)"; \
		else failed=$$((failed + 1)); echo "eco-sim: $$run left no log"; fi; done; \
		echo "eco-sim: $$passed passed, $$listed listed misses failed, $$failed failed, end $$(date -u +%T)"; \
		test $$failed -eq 0
eco-sim-runs: $(foreach run,$(ECO_SIM_RUNS) $(ECO_SIM_LISTED),$(ECO_SIM)/$(run).pass)
