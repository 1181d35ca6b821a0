# Testbench runs in the simulator (poppy) and in Verilator

SIM_BUILD := build/sim
# The runs of design.json's bench, each a +test=NAME; any other entry stands as !ENTRY, which no run takes
SIM_RUNS := $(shell python3 -c "import json, re; \
	args = json.load(open('design.json'))['bench']['plusargs']; \
	names = [re.fullmatch(r'\+test=(\w+)', arg) for arg in args]; \
	print(' '.join(name.group(1) if name else '!' + arg.replace(' ', '_') for name in names))")
# The runs of the repairs of releases 1.6 and 1.7, an extra bench of the top beside design.json's twelve
SIM_EXTRA_RUNS := reset_read early_errors idle_lap short_reset_read late_errors
SIM_LANE_HOLDS := 28 29 34 36 40 42
SIM_SEED ?= 1
SIM_PERIOD ?= 0.941176
SIM_THREADS ?= 4

# RTL, models of the kit cells it instantiates, then the bench with its macro models, as design.json orders them
SIM_CELLS = $(wildcard tb/models/*_ASAP7_75t_*.sv)
SIM_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + '$(SIM_CELLS)'.split() + d['bench']['files']))")

.PHONY: sim sim-verilator sim-lane sim-lane-never-start $(addprefix sim-lane-hold-,$(SIM_LANE_HOLDS)) \
	$(addprefix sim-,$(SIM_RUNS) $(SIM_EXTRA_RUNS)) $(addprefix sim-verilator-,$(SIM_RUNS) $(SIM_EXTRA_RUNS)) sim-vectors-check

$(SIM_BUILD)/files.f: design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@

# One run in the simulator, four-state; the last line must be BENCH PASS
$(addprefix sim-,$(SIM_RUNS) $(SIM_EXTRA_RUNS)): sim-%: $(SIM_BUILD)/files.f
	@echo "sim: $* (poppy, seed $(SIM_SEED))"
	@poppy sim -f $< --top ulc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
		+test=$* +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$*.log 2>&1 || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/$*.log; tail -3 $(SIM_BUILD)/$*.log; exit 1; }
	@grep "^FIGURE" $(SIM_BUILD)/$*.log || true
	@tail -n 1 $(SIM_BUILD)/$*.log | grep -qx "BENCH PASS" || { echo "sim: $* did not end with BENCH PASS"; exit 1; }
	@echo "sim: $* passed"

sim: $(addprefix sim-,$(SIM_RUNS) $(SIM_EXTRA_RUNS)) sim-lane

# Lane testbench: one block start held 28 to 42 cycles beyond the scheduler's 7, and a lane never started
SIM_LANE_SOURCES = $(shell python3 -c "import json; d = json.load(open('designs/ulc_lane.json')); \
	print(' '.join(d['files'] + '$(SIM_CELLS)'.split() + ['tb/tb_pkg.sv', 'tb/tb_converter.sv', 'tb/lane_tb.sv']))")

$(SIM_BUILD)/lane_files.f: designs/ulc_lane.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_LANE_SOURCES) > $@

$(addprefix sim-lane-hold-,$(SIM_LANE_HOLDS)): sim-lane-hold-%: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane hold $* (poppy, seed $(SIM_SEED))"
	@poppy sim -f $< --top lane_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
		+hold=$* +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/lane_hold_$*.log 2>&1 || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/lane_hold_$*.log; tail -3 $(SIM_BUILD)/lane_hold_$*.log; exit 1; }
	@tail -n 1 $(SIM_BUILD)/lane_hold_$*.log | grep -qx "BENCH PASS" || { echo "sim: lane hold $* did not end with BENCH PASS"; exit 1; }
	@echo "sim: lane hold $* passed"

sim-lane-never-start: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane never started (poppy, seed $(SIM_SEED))"
	@poppy sim -f $< --top lane_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
		+never_start +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/lane_never_start.log 2>&1 || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/lane_never_start.log; tail -3 $(SIM_BUILD)/lane_never_start.log; exit 1; }
	@tail -n 1 $(SIM_BUILD)/lane_never_start.log | grep -qx "BENCH PASS" || { echo "sim: lane never started did not end with BENCH PASS"; exit 1; }
	@echo "sim: lane never started passed"

sim-lane: $(addprefix sim-lane-hold-,$(SIM_LANE_HOLDS)) sim-lane-never-start

# The same runs in Verilator, as sign-off builds them
$(SIM_BUILD)/verilator/bench: $(SIM_BUILD)/files.f
	@echo "sim: building the bench in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module ulc_tb --Mdir $(SIM_BUILD)/verilator -o bench \
		-j $(SIM_THREADS) -f $< > $(SIM_BUILD)/verilator.log 2>&1 || { tail -20 $(SIM_BUILD)/verilator.log; exit 1; }

$(addprefix sim-verilator-,$(SIM_RUNS) $(SIM_EXTRA_RUNS)): sim-verilator-%: $(SIM_BUILD)/verilator/bench
	@echo "sim: $* (Verilator)"
	@$< +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/verilator_$*.log 2>&1 || true
	@grep "^FIGURE\|Verilator: cpu" $(SIM_BUILD)/verilator_$*.log || true
	@tail -n 5 $(SIM_BUILD)/verilator_$*.log | grep -qx "BENCH PASS" || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/verilator_$*.log; echo "sim: $* failed"; exit 1; }
	@echo "sim: $* passed"

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS) $(SIM_EXTRA_RUNS))

# The committed vectors match the model and the package's TAPS
sim-vectors-check:
	python3 model/gen_vectors.py --check

# Late start of a lane. The tolerance is a hold of 42 cycles beyond the scheduler's 7 at every phase of the
# converter clock. SIM_WORST_PERIOD moves the core clock so that block 16 meets a phase at which a hold of 43
# overflows, and SIM_PHASE_PERIODS step the core period by 22.1 fs so that block 16 sweeps about two core periods
# of phase.
SIM_TOLERANCE := 42
SIM_FIRST_OVERFLOW := 43
SIM_WORST_PERIOD := 0.941600
SIM_PHASE_PERIODS := $(shell python3 -c "print(' '.join('%.7f' % (0.941176 + 0.0000221 * k) for k in range(90)))")
SIM_FAULT := $(SIM_BUILD)/fault

.PHONY: sim-late-start sim-lane-worst-phase sim-lane-overflow sim-lane-phases sim-boot sim-boot-fault sim-occupancy-fault

# run one lane_tb: $(call lane_run,PLUSARGS,LOG)
lane_run = poppy sim -f $(SIM_BUILD)/lane_files.f --top lane_tb --seed $(SIM_SEED) --threads 1 --timescale 1ns/1ps \
	$(1) > $(2) 2>&1

sim-lane-worst-phase: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane hold $(SIM_TOLERANCE) at period $(SIM_WORST_PERIOD) ns (poppy, seed $(SIM_SEED))"
	@$(call lane_run,+hold=$(SIM_TOLERANCE) +period_ns=$(SIM_WORST_PERIOD),$(SIM_BUILD)/lane_worst_phase.log) || \
		{ grep -m1 "BENCH FAIL\|ERROR" $(SIM_BUILD)/lane_worst_phase.log; echo "sim: lane hold $(SIM_TOLERANCE) at the worst phase failed"; exit 1; }
	@tail -n 1 $(SIM_BUILD)/lane_worst_phase.log | grep -qx "BENCH PASS" || { echo "sim: lane hold $(SIM_TOLERANCE) at the worst phase did not end with BENCH PASS"; exit 1; }
	@echo "sim: lane hold $(SIM_TOLERANCE) at the worst phase passed"

# The first hold beyond the tolerance must overflow and take the lane down at the worst phase
sim-lane-overflow: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane hold $(SIM_FIRST_OVERFLOW) at period $(SIM_WORST_PERIOD) ns, which must overflow (poppy, seed $(SIM_SEED))"
	@log=$(SIM_BUILD)/lane_overflow.log; \
		$(call lane_run,+hold=$(SIM_FIRST_OVERFLOW) +expect_overflow +period_ns=$(SIM_WORST_PERIOD),$$log) || \
		{ grep -m1 "BENCH FAIL\|ERROR" $$log; echo "sim: lane hold $(SIM_FIRST_OVERFLOW) failed"; exit 1; }; \
		grep -qF "the elastic buffer overflowed, block 16 held $(SIM_FIRST_OVERFLOW) cycles" $$log && grep -qF "the lane went down" $$log \
		&& tail -n 1 $$log | grep -qx "BENCH PASS" || { echo "sim: lane hold $(SIM_FIRST_OVERFLOW) did not overflow and go down"; exit 1; }
	@echo "sim: lane hold $(SIM_FIRST_OVERFLOW) overflowed and went down, as it must"

# The tolerance passes at every phase; the first hold beyond it overflows at some phases and passes at the others
sim-lane-phases: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane holds $(SIM_TOLERANCE) and $(SIM_FIRST_OVERFLOW) at $(words $(SIM_PHASE_PERIODS)) phases (poppy, seed $(SIM_SEED))"
	@mkdir -p $(SIM_BUILD)/phases; failed=0; overflowed=0; \
	for period in $(SIM_PHASE_PERIODS); do \
		log=$(SIM_BUILD)/phases/hold_$(SIM_TOLERANCE)_$$period.log; \
		if $(call lane_run,+hold=$(SIM_TOLERANCE) +period_ns=$$period,$$log) && tail -n 1 $$log | grep -qx "BENCH PASS"; then :; \
		else failed=$$((failed + 1)); echo "sim: hold $(SIM_TOLERANCE) at period $$period failed: $$(grep -m1 'BENCH FAIL\|ERROR' $$log)"; fi; \
		log=$(SIM_BUILD)/phases/hold_$(SIM_FIRST_OVERFLOW)_$$period.log; \
		$(call lane_run,+hold=$(SIM_FIRST_OVERFLOW) +period_ns=$$period,$$log); \
		if grep -q "the elastic buffer overflowed after" $$log; then overflowed=$$((overflowed + 1)); \
		elif ! tail -n 1 $$log | grep -qx "BENCH PASS" || grep -q "ERROR" $$log; then \
			failed=$$((failed + 1)); echo "sim: hold $(SIM_FIRST_OVERFLOW) at period $$period neither passed nor overflowed"; fi; \
	done; \
	echo "sim: hold $(SIM_TOLERANCE) failed at $$failed of $(words $(SIM_PHASE_PERIODS)) phases, hold $(SIM_FIRST_OVERFLOW) overflowed at $$overflowed"; \
	test $$failed -eq 0 -a $$overflowed -gt 0

# Boot of the top with the lanes enabled within and beyond the tolerance
SIM_BOOT_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + '$(SIM_CELLS)'.split() + [f for f in d['bench']['files'] if 'fakeram' in f] + \
	['tb/tb_pkg.sv', 'tb/tb_converter.sv', 'tb/tb_ahb_master.sv', 'tests/boot/boot_tb.sv']))")

$(SIM_BUILD)/boot_files.f: design.json tests/boot/boot_tb.sv $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_BOOT_SOURCES) > $@

sim-boot: $(SIM_BUILD)/boot_files.f
	@echo "sim: boot with late block starts (poppy, seed $(SIM_SEED))"
	@poppy sim -f $< --top boot_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
		+delay_within=34 +delay_beyond=38 +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/boot.log 2>&1 || \
		{ grep -m1 "BENCH FAIL\|ERROR" $(SIM_BUILD)/boot.log; echo "sim: boot failed"; exit 1; }
	@grep "started\|joined\|went down" $(SIM_BUILD)/boot.log | grep -v "lane [1-6] started" || true
	@tail -n 1 $(SIM_BUILD)/boot.log | grep -qx "BENCH PASS" || { echo "sim: boot did not end with BENCH PASS"; exit 1; }
	@echo "sim: boot passed"

# The occupancy assertion must fire in a copy whose reader stalls for the whole pass of every block, so the buffer
# fills in steady traffic. The target passes only when that run fails on a_occupancy.
sim-occupancy-fault: $(SIM_BUILD)/lane_files.f
	@echo "sim: lane hold 28 with the reader stalled for each whole pass, which must fail on a_occupancy"
	@rm -rf $(SIM_FAULT) && mkdir -p $(SIM_FAULT) && cp -r rtl $(SIM_FAULT)/
	@sed -i 's/assign hold = up \&\& (ready || pass_started || (pfb_busy \&\& !freeze_ends));/assign hold = up \&\& (ready || pass_started || pass_timer != PASS_DONE);/' \
		$(SIM_FAULT)/rtl/lane_ctrl.sv
	@grep -q "pass_started || pass_timer != PASS_DONE);" $(SIM_FAULT)/rtl/lane_ctrl.sv || \
		{ echo "sim: the fault was not placed in lane_ctrl.sv"; exit 1; }
	@sed 's#^rtl/#$(SIM_FAULT)/rtl/#' $(SIM_BUILD)/lane_files.f > $(SIM_FAULT)/lane_files.f
	@if poppy sim -f $(SIM_FAULT)/lane_files.f --top lane_tb --seed $(SIM_SEED) --threads 1 --timescale 1ns/1ps \
		+hold=28 +period_ns=$(SIM_PERIOD) > $(SIM_FAULT)/lane.log 2>&1; then \
		echo "sim: the faulted copy passed, so the occupancy assertion never fired"; exit 1; fi
	@grep -m1 -A1 "ERROR" $(SIM_FAULT)/lane.log | grep -q "a_occupancy" || \
		{ echo "sim: the faulted copy failed, but not first on a_occupancy:"; grep -m1 -A1 "ERROR\|BENCH FAIL" $(SIM_FAULT)/lane.log; exit 1; }
	@grep -m1 -A1 "ERROR" $(SIM_FAULT)/lane.log
	@echo "sim: the faulted copy failed on a_occupancy, as it must"

# The boot run must fail in a copy whose elastic buffer never judges itself full, so no late start overflows
sim-boot-fault: $(SIM_BUILD)/boot_files.f
	@echo "sim: boot with a buffer that never overflows, which must fail"
	@rm -rf $(SIM_FAULT)_boot && mkdir -p $(SIM_FAULT)_boot && cp -r rtl $(SIM_FAULT)_boot/
	@sed -i 's/assign full = occupancy_rx\[PTR_W-1\];/assign full = 1'"'"'b0;/' $(SIM_FAULT)_boot/rtl/lane_ebuf.sv
	@grep -q "assign full = 1'b0;" $(SIM_FAULT)_boot/rtl/lane_ebuf.sv || { echo "sim: the fault was not placed in lane_ebuf.sv"; exit 1; }
	@sed 's#^rtl/#$(SIM_FAULT)_boot/rtl/#' $(SIM_BUILD)/boot_files.f > $(SIM_FAULT)_boot/boot_files.f
	@if poppy sim -f $(SIM_FAULT)_boot/boot_files.f --top boot_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
		--timescale 1ns/1ps +delay_within=34 +delay_beyond=38 +period_ns=$(SIM_PERIOD) > $(SIM_FAULT)_boot/boot.log 2>&1; then \
		echo "sim: the boot run passed with a buffer that never overflows"; exit 1; fi
	@grep -m1 "BENCH FAIL" $(SIM_FAULT)_boot/boot.log || { echo "sim: the faulted boot run failed without a bench check"; exit 1; }
	@echo "sim: the boot run failed on the faulted copy, as it must"

# Every late-start run; each prints its result, and the target fails if any of them fails
SIM_LATE_START_RUNS := $(addprefix sim-lane-hold-,$(SIM_LANE_HOLDS)) sim-lane-worst-phase sim-lane-overflow sim-lane-never-start \
	sim-lane-phases sim-boot sim-boot-fault sim-occupancy-fault

sim-late-start:
	@failed=""; for run in $(SIM_LATE_START_RUNS); do \
		if $(MAKE) --no-print-directory $$run; then echo "late-start: $$run PASS"; \
		else echo "late-start: $$run FAIL"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "late-start: FAILED:$$failed"; exit 1; fi; \
	echo "late-start: all $(words $(SIM_LATE_START_RUNS)) runs passed"

# STATUS bit 21, lanes joined. The bench checks the bit in every STATUS read and in its run lanes_joined. The boot bench
# beyond the tolerance shows the bit's pulse and the two-read rule, and checks the bit at every core_clk edge through a
# core reset with the lanes joined, once with the lanes started 47 to 49 cycles late and once with 43 at most. In the
# second the hclk phase moves the enabling write by half a bus cycle. Lanes 0 and 1 then start 43 cycles late, and
# only lane 0 meets a phase of its converter clock at which that overflows, while the lanes started 41 and 42 cycles
# late stay joined, so bit 21 holds for the longest time after the boot.
JOINED_BOOT_RUNS := boot_47_49 boot_43
JOINED_BOOT_ARGS_47_49 := +delay_within=34 +delay_beyond=38
JOINED_BOOT_ARGS_43 := +delay_within=32 +delay_beyond=32 +hclk_offset_ns=2.25
JOINED_RUNS := bench_lanes_joined $(JOINED_BOOT_RUNS)
# The mutants run every run of the bench besides, since a bus check of any run may catch them
JOINED_MUTANT_RUNS := $(addprefix bench_,$(filter-out !%,$(SIM_RUNS))) $(JOINED_BOOT_RUNS)
JOINED_MUTANT_LIST := tests/cases/lanes_joined_mutants.txt
JOINED_WORK := $(SIM_BUILD)/joined
JOINED_MUTANTS := $(SIM_BUILD)/joined_mutants
JOINED_FAULT := $(SIM_BUILD)/joined_fault
JOINED_FAULT_RUNS := bench_lanes_joined bench_reset_bus boot_47_49

.PHONY: sim-lanes-joined sim-lanes-joined-mutants sim-lanes-joined-fault

# One run with the file lists in FOLDER, its log there and, when it passed, a .pass file: $(call joined_run,FOLDER,RUN,LABEL)
joined_why = $$(grep -m 1 -E "BENCH FAIL|ERROR|Error" $(1) || tail -n 1 $(1))
close := )
JOINED_RUN_CASES := $(foreach boot,$(JOINED_BOOT_RUNS),$(boot)$(close) top=boot_tb; list=boot_files.f; \
	args="$(JOINED_BOOT_ARGS_$(boot:boot_%=%))";;)
define joined_run
run=$(2); case $$run in $(JOINED_RUN_CASES) *) top=ulc_tb; list=files.f; args="+test=$${run#bench_}";; esac; \
	rm -f $(1)/$$run.pass; echo "$(3): $$run start $$(date -u +%T)"; \
	poppy sim -f $(1)/$$list --top $$top --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps $$args \
		+period_ns=$(SIM_PERIOD) > $(1)/$$run.log 2>&1 \
	&& tail -n 1 $(1)/$$run.log | grep -qx "BENCH PASS" && touch $(1)/$$run.pass \
	&& echo "$(3): $$run passed $$(date -u +%T)" \
	|| { echo "$(3): $$run FAILED: $(call joined_why,$(1)/$$run.log)"; false; }
endef

# Copy both file lists into FOLDER with the RTL read from FOLDER/rtl: $(call joined_lists,FOLDER)
joined_lists = sed "s\#^rtl/\#$(1)/rtl/\#" $(SIM_BUILD)/files.f > $(1)/files.f \
	&& sed "s\#^rtl/\#$(1)/rtl/\#" $(SIM_BUILD)/boot_files.f > $(1)/boot_files.f

# Run the bit's runs, each even when another fails, and count them: a run that failed, crashed or left no result
# fails the target
sim-lanes-joined: $(SIM_BUILD)/files.f $(SIM_BUILD)/boot_files.f
	@echo "sim-lanes-joined: $(words $(JOINED_RUNS)) runs, start $$(date -u +%T)"
	@rm -rf $(JOINED_WORK) && mkdir -p $(JOINED_WORK) && cp $^ $(JOINED_WORK)/
	@for run in $(JOINED_RUNS); do $(call joined_run,$(JOINED_WORK),$$run,sim-lanes-joined) || true; done
	@for run in $(JOINED_BOOT_RUNS); do grep "^\[boot.*frame 1: \(lanes\|STATUS\)" $(JOINED_WORK)/$$run.log 2>/dev/null \
		| sed "s/^\[[^]]*\]/sim-lanes-joined: $$run,/"; done
	@passed=0; failed=0; for run in $(JOINED_RUNS); do \
		if [ -f $(JOINED_WORK)/$$run.pass ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "sim-lanes-joined: $$run did not pass (log $(JOINED_WORK)/$$run.log)"; fi; done; \
		echo "sim-lanes-joined: $$passed passed, $$failed failed, end $$(date -u +%T)"; \
		test $$failed -eq 0

# Mutants of the bit's RTL lines, each in a scratch copy of rtl/, with every run of the bench and both boot runs; a
# mutant is caught when one of them fails. Every run must first pass on an unchanged copy made the same way. The list
# gives each mutant with its kind: one of kind ports must be caught, and one that changes nothing a read can show
# (unseen) or a listed miss (miss) is reported with its reason, and fails the target only when a run catches it,
# since its entry is then wrong.
sim-lanes-joined-mutants: $(SIM_BUILD)/files.f $(SIM_BUILD)/boot_files.f $(JOINED_MUTANT_LIST)
	@if [ -n "$(filter !%,$(SIM_RUNS))" ]; then \
		echo "sim-lanes-joined-mutants: design.json's bench has runs other than +test=NAME: $(patsubst !%,%,$(filter !%,$(SIM_RUNS)))"; exit 1; fi
	@echo "sim-lanes-joined-mutants: $$(grep -c '^[a-z]' $(JOINED_MUTANT_LIST)) mutants, each with $(words $(JOINED_MUTANT_RUNS)) runs, start $$(date -u +%T)"
	@rm -rf $(JOINED_MUTANTS)
	@folder=$(JOINED_MUTANTS)/unchanged; mkdir -p $$folder; cp -r rtl $$folder/; $(call joined_lists,$$folder); \
		failing=$$(for run in $(JOINED_MUTANT_RUNS); do \
			{ $(call joined_run,$$folder,$$run,sim-lanes-joined-mutants) } > /dev/null || printf ' %s' $$run; done); \
		if [ -n "$$failing" ]; then echo "sim-lanes-joined-mutants: FAIL the unchanged copy fails$$failing"; exit 1; fi; \
		echo "sim-lanes-joined-mutants: every run passes on the unchanged copy"
	@caught=0; unseen=0; missed=0; bad=""; \
	while IFS='|' read -r name file kind why script; do \
		case $$name in ''|'#'*) continue;; esac; \
		case $$file in rtl/*.sv) ;; *) echo "sim-lanes-joined-mutants: $$name names $$file, not a file of rtl/"; bad="$$bad $$name"; continue;; esac; \
		folder=$(JOINED_MUTANTS)/$$name; mkdir -p $$folder; cp -r rtl $$folder/; $(call joined_lists,$$folder); \
		sed -i -e "$$script" $$folder/$$file; \
		if cmp -s $$file $$folder/$$file; then echo "sim-lanes-joined-mutants: $$name changed nothing in $$file"; bad="$$bad $$name"; continue; fi; \
		failing=$$(for run in $(JOINED_MUTANT_RUNS); do \
			{ $(call joined_run,$$folder,$$run,sim-lanes-joined-mutants) } > /dev/null || printf ' %s' $$run; done); \
		case $$kind$${failing:+ caught} in \
			"ports caught") caught=$$((caught + 1)); echo "sim-lanes-joined-mutants: $$name caught by$$failing";; \
			ports) bad="$$bad $$name"; echo "sim-lanes-joined-mutants: $$name SURVIVED every run";; \
			unseen) unseen=$$((unseen + 1)); echo "sim-lanes-joined-mutants: $$name survived, unseen at the ports: $$why";; \
			miss) missed=$$((missed + 1)); echo "sim-lanes-joined-mutants: $$name survived, a listed miss: $$why";; \
			*) bad="$$bad $$name"; echo "sim-lanes-joined-mutants: $$name, of kind $$kind, is caught by$$failing";; \
		esac; \
	done < $(JOINED_MUTANT_LIST); \
	echo "sim-lanes-joined-mutants: $$caught caught, $$unseen unseen at the ports, $$missed listed misses, end $$(date -u +%T)"; \
	if [ -n "$$bad" ]; then echo "sim-lanes-joined-mutants: FAILED:$$bad"; exit 1; fi

# The bit's checks must fail on a copy whose STATUS bit 21 is stuck at 0, as release 1.3 reads it: the run
# lanes_joined and reset_bus's register check through the bench's bus watch, and the boot bench through its check at
# every core_clk edge, which fails ahead of its STATUS reads
sim-lanes-joined-fault: $(SIM_BUILD)/files.f $(SIM_BUILD)/boot_files.f
	@rm -rf $(JOINED_FAULT) && mkdir -p $(JOINED_FAULT) && cp -r rtl $(JOINED_FAULT)/ && $(call joined_lists,$(JOINED_FAULT))
	@sed -i 's/{10.d0, lanes_joined, last_block,/{10'"'"'d0, 1'"'"'b0, last_block,/' $(JOINED_FAULT)/rtl/top_ahb.sv
	@! cmp -s rtl/top_ahb.sv $(JOINED_FAULT)/rtl/top_ahb.sv || { echo "sim-lanes-joined-fault: the fault was not placed in top_ahb.sv"; exit 1; }
	@failed=0; for run in $(JOINED_FAULT_RUNS); do \
		if { $(call joined_run,$(JOINED_FAULT),$$run,sim-lanes-joined-fault) } > /dev/null; then \
			echo "sim-lanes-joined-fault: $$run passed with bit 21 stuck at 0"; failed=1; \
		elif grep -m 1 "BENCH FAIL" $(JOINED_FAULT)/$$run.log | grep -q "bit 21"; then \
			echo "sim-lanes-joined-fault: $$run failed as it must: $$(grep -m 1 'BENCH FAIL' $(JOINED_FAULT)/$$run.log | cut -c1-200)"; \
		else echo "sim-lanes-joined-fault: $$run failed, but not on bit 21: $(call joined_why,$(JOINED_FAULT)/$$run.log)"; failed=1; fi; \
	done; test $$failed -eq 0 && echo "sim-lanes-joined-fault: every bit 21 check failed on the stuck bit"

# The repairs of releases 1.6 and 1.7: each run of a set must pass on rtl/ and fail with a bench failure on the RTL of
# the release before the repair, which shows that the run tests the repaired fault. A set is RELEASE:RUN,RUN. The runs
# are not in design.json's bench, which holds sign-off's twelve, but in signoff/ulc_top.toml's extra bench.
REPAIR_SETS := c4f63a2:reset_read,early_errors,idle_lap 60ee064:short_reset_read,late_errors
REPAIR_WORK := $(SIM_BUILD)/repairs

.PHONY: sim-repairs

# One run of the top bench with the file list in FOLDER: $(call repair_run,FOLDER,RUN)
repair_run = poppy sim -f $(1)/files.f --top ulc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
	+test=$(2) +period_ns=$(SIM_PERIOD) > $(1)/$(2).log 2>&1 && tail -n 1 $(1)/$(2).log | grep -qx "BENCH PASS"

sim-repairs: $(SIM_BUILD)/files.f
	@rm -rf $(REPAIR_WORK) && mkdir -p $(REPAIR_WORK)/current
	@cp $< $(REPAIR_WORK)/current/files.f
	@echo "sim-repairs: $(words $(REPAIR_SETS)) sets of runs on rtl/ and on the RTL before each repair, start $$(date -u +%T)"
	@failed=""; for set in $(REPAIR_SETS); do \
		release=$${set%%:*}; runs=$$(echo $${set#*:} | tr ',' ' '); \
		if ! git rev-parse --verify -q $$release^{commit} > /dev/null; then \
			echo "sim-repairs: FAIL git history is missing: commit $$release is not in this clone"; failed="$$failed $$release"; continue; fi; \
		mkdir -p $(REPAIR_WORK)/$$release && git archive $$release rtl | tar -x -C $(REPAIR_WORK)/$$release; \
		sed "s#^rtl/#$(REPAIR_WORK)/$$release/rtl/#" $< > $(REPAIR_WORK)/$$release/files.f; \
		for run in $$runs; do \
			if $(call repair_run,$(REPAIR_WORK)/current,$$run); then echo "sim-repairs: $$run passes on rtl/ $$(date -u +%T)"; \
			else echo "sim-repairs: $$run FAILED on rtl/: $$(grep -m 1 -E 'BENCH FAIL|Error|ERROR' $(REPAIR_WORK)/current/$$run.log || tail -n 1 $(REPAIR_WORK)/current/$$run.log)"; \
				failed="$$failed $$run"; fi; \
			if $(call repair_run,$(REPAIR_WORK)/$$release,$$run); then echo "sim-repairs: $$run PASSED on $$release, so it misses the fault"; \
				failed="$$failed $$run"; \
			elif grep -q "BENCH FAIL" $(REPAIR_WORK)/$$release/$$run.log; then \
				echo "sim-repairs: $$run fails on $$release as it must: $$(grep -m 1 'BENCH FAIL' $(REPAIR_WORK)/$$release/$$run.log | cut -c1-200)"; \
			else echo "sim-repairs: $$run ended on $$release without a bench failure: $$(tail -n 1 $(REPAIR_WORK)/$$release/$$run.log)"; \
				failed="$$failed $$run"; fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-repairs: FAILED:$$failed"; exit 1; fi; \
	echo "sim-repairs: every run passes on rtl/ and fails on the RTL before its repair, end $$(date -u +%T)"
