# Own checks in the simulator: scan shift through every chain and four-state reset

CHECK_THREADS ?= 4

# Gate level without timing, so that the kit's cell models run from X
SCAN_SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) -f %FILES% --top %TOP% --seed 1 %PLUSARGS%
FOURSTATE_SIMULATE = poppy sim --threads $(CHECK_THREADS) -f %FILES% --top %TOP% --seed %SEED%
FOURSTATE_SEED ?= 1

# Routed netlists and their chain lists, as the tree stage stitches them
SCAN_LANE_NETLIST ?= build/ulc_lane/final.v
SCAN_LANE_CHAINS ?= build/ulc_lane/scan_chains.txt
SCAN_TOP_NETLIST ?= $(TOP_SHIPPED)/final.v
SCAN_TOP_CHAINS ?= build/ulc_top/scan_chains.txt
SCAN_WORK ?= build/checks/scan
SCAN_TOP_WORK ?= $(SCAN_WORK)/top
FOURSTATE_WORK ?= build/checks/fourstate

# RTL of the four-state check: rtl, or an ECO's patched copy, which the option names with a space after it
FOURSTATE_RTL ?= $(TOP_SHIPPED_RTL)
FOURSTATE_SOURCES = $(if $(filter-out rtl,$(FOURSTATE_RTL)),--rtl $(FOURSTATE_RTL) )

# Two links of the longest chain swapped, and one reset taken out, for the checks' own tests
SCAN_FAULT_SWAP ?= 100,200
FOURSTATE_FAULT ?= $(FOURSTATE_RTL)/lane_ctrl.sv:up

.PHONY: check-scan-lane check-scan-lane-fault check-scan-top check-scan-top-fault check-fourstate check-fourstate-fault

check-scan-lane:
	tclsh scripts/scan_shift.tcl --level lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) \
		--work $(SCAN_WORK)/lane --simulate "$(SCAN_SIMULATE)"

check-scan-lane-fault:
	@mkdir -p $(SCAN_WORK)
	tclsh scripts/scan_shift.tcl --level lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS) \
		--work $(SCAN_WORK)/lane_fault --swap $(SCAN_FAULT_SWAP) --simulate "$(SCAN_SIMULATE)" \
		> $(SCAN_WORK)/lane_fault.txt 2>&1; status=$$?; cat $(SCAN_WORK)/lane_fault.txt; \
		test $$status -ne 0 && grep -q "^scan shift: chain [0-9]* FAILED" $(SCAN_WORK)/lane_fault.txt
	@echo "check-scan-lane-fault: the shift check failed on the swapped links, as it must"

check-scan-top:
	tclsh scripts/scan_shift.tcl --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(SCAN_LANE_CHAINS) \
		--work $(SCAN_TOP_WORK) --simulate "$(SCAN_SIMULATE)"

check-scan-top-fault:
	@mkdir -p $(patsubst %/,%,$(dir $(SCAN_TOP_WORK)))
	tclsh scripts/scan_shift.tcl --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
		--lane-netlist $(SCAN_LANE_NETLIST) --lane-chains $(SCAN_LANE_CHAINS) \
		--work $(SCAN_TOP_WORK)_fault --swap $(SCAN_FAULT_SWAP) --simulate "$(SCAN_SIMULATE)" \
		> $(SCAN_TOP_WORK)_fault.txt 2>&1; status=$$?; cat $(SCAN_TOP_WORK)_fault.txt; \
		test $$status -ne 0 && grep -q "^scan shift: chain [0-9]* FAILED" $(SCAN_TOP_WORK)_fault.txt
	@echo "check-scan-top-fault: the shift check failed on the swapped links, as it must"

check-fourstate:
	tclsh scripts/fourstate.tcl --work $(FOURSTATE_WORK)/pass --seed $(FOURSTATE_SEED) $(FOURSTATE_SOURCES)--simulate "$(FOURSTATE_SIMULATE)"

check-fourstate-fault:
	@mkdir -p $(FOURSTATE_WORK)
	tclsh scripts/fourstate.tcl --work $(FOURSTATE_WORK)/fault --seed $(FOURSTATE_SEED) $(FOURSTATE_SOURCES)\
		--drop-reset $(FOURSTATE_FAULT) --simulate "$(FOURSTATE_SIMULATE)" \
		> $(FOURSTATE_WORK)/fault.txt 2>&1; status=$$?; cat $(FOURSTATE_WORK)/fault.txt; \
		test $$status -ne 0 && grep -q "^fourstate: .* unknown at" $(FOURSTATE_WORK)/fault.txt
	@echo "check-fourstate-fault: the four-state check failed without the reset, as it must"
