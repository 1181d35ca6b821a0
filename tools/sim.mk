# Testbench runs in the simulator (poppy) and in Verilator

SIM_BUILD := build/sim
SIM_RUNS := workload onenode reset_core reset_bus reset_rx rx_faults upstream errors chain_end lane_enable
SIM_LANE_HOLDS := 28 29 34 36 40 42
SIM_SEED ?= 1
SIM_PERIOD ?= 0.941176
SIM_THREADS ?= 4

# RTL, models of the kit cells it instantiates, then the bench with its macro models, as design.json orders them
SIM_CELLS = $(wildcard tb/models/*_ASAP7_75t_*.sv)
SIM_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(' '.join(d['files'] + '$(SIM_CELLS)'.split() + d['bench']['files']))")

.PHONY: sim sim-verilator sim-lane sim-lane-never-start $(addprefix sim-lane-hold-,$(SIM_LANE_HOLDS)) $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-verilator-,$(SIM_RUNS)) sim-vectors-check

$(SIM_BUILD)/files.f: design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@

# One run in the simulator, four-state; the last line must be BENCH PASS
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/files.f
	@echo "sim: $* (poppy, seed $(SIM_SEED))"
	@poppy sim -f $< --top ulc_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
		+test=$* +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$*.log 2>&1 || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/$*.log; tail -3 $(SIM_BUILD)/$*.log; exit 1; }
	@grep "^FIGURE" $(SIM_BUILD)/$*.log || true
	@tail -n 1 $(SIM_BUILD)/$*.log | grep -qx "BENCH PASS" || { echo "sim: $* did not end with BENCH PASS"; exit 1; }
	@echo "sim: $* passed"

sim: $(addprefix sim-,$(SIM_RUNS)) sim-lane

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

$(addprefix sim-verilator-,$(SIM_RUNS)): sim-verilator-%: $(SIM_BUILD)/verilator/bench
	@echo "sim: $* (Verilator)"
	@$< +test=$* +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/verilator_$*.log 2>&1 || true
	@grep "^FIGURE\|Verilator: cpu" $(SIM_BUILD)/verilator_$*.log || true
	@tail -n 5 $(SIM_BUILD)/verilator_$*.log | grep -qx "BENCH PASS" || \
		{ grep -m1 "BENCH FAIL" $(SIM_BUILD)/verilator_$*.log; echo "sim: $* failed"; exit 1; }
	@echo "sim: $* passed"

sim-verilator: $(addprefix sim-verilator-,$(SIM_RUNS))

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
