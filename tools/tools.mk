# Team tools: synthesis, layout and equivalence check

THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Synthesize one level: $(call synthesize,LEVEL,OUT[,TAPS])
synthesize = SYNTH_THREADS=$(THREADS) LANE_LIB=$(LANE_LIB) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2).log 2>&1 \
	|| { tail -20 $(2).log; false; }

# Run a layout script, with its settings in the environment: $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); false; }

# Prove a netlist equal to the RTL: $(call equivalence,DIR) with DIR/in holding ref.v, ref.v.boxes, stages and
# netlist.v; the checker refuses links and inputs in its own folder, so it runs in the real folder
EQ_LIBS = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
EQ_SRAM_LIBS = $(foreach sram,fakeram7_2048x39 fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
EQ_BUDGET_S ?= 900
empty :=
space := $(empty) $(empty)
comma := ,

# Write the job of one level: $(call equivalence_job,DIR,TOP,CLOCKS[,MACRO_LIBS,X]). An x of the reference must
# match every value unless X is EQ_X_ANY, for a reference whose findings name an x that the design can reach.
EQ_X_ANY := dont_care
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(2)'
verilog_design2_top: '$(2)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS) $(4)))]
mode: replace
golden_x: $(or $(5),free)
coarse_cells: true
clock: [$(subst $(space),$(comma)$(space),$(strip $(3)))]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $(EQ_BUDGET_S)
threads: $(THREADS)
report_json: report.json
endef

# Write a level's reference without its scan outputs, which the RTL ties low and the stitched netlist drives from the
# chains, with macros and partitions read from their timing views as boxes, from rtl or another RTL folder such as an
# ECO's patched copy: $(call equivalence_reference,OUT,TOP[,LIBS,RTL_FOLDER])
equivalence_reference = gatesyn ref --top $(2) $(foreach lib,$(EQ_LIBS) $(3),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/ref.findings -o $(1)/ref.v $(sort $(wildcard $(or $(4),rtl)/*.sv)) > $(1)/ref.log 2>&1 \
	|| { tail -20 $(1)/ref.log; false; }
equivalence = cd $(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1 \
	|| { tail -30 equivalence.log; false; }

# Run a proof that must find a difference: only exit 1 counts, since no answer (2) or a refusal shows nothing
equivalence_fault = cd $(realpath $(1)) && { eqcheck --config job.yaml > equivalence.log 2>&1; status=$$?; \
	grep -E "Found difference|Verdict" equivalence.log | cut -c1-160; test $$status -eq 1; }

# Check that the team's tools are installed, since CI can't install them
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not on PATH"; exit 1; }; done
	@echo "tools: gatesyn, laypnr, eqcheck and poppy found"
