# Hand-off views of both levels, with the constraints resolved to numbers and checked against the committed ones

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_SESSION_THREADS ?= 1

.PHONY: handoff top-abstract handoff-sdc handoff-check-fault handoff-ports

# Write the routed top's LEF and one Liberty view per corner, each corner in a session of its own, with the lane's
# view of the same corner. The views are those of the shipped top, release 1.1's or the ECO'd one that TOP_SHIPPED names.
HANDOFF_TOP := $(TOP_SHIPPED)
top-abstract: $(HANDOFF_TOP)/abstract/ulc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/abstract/ulc_top_$(corner).lib)
$(HANDOFF_TOP)/stamps/abstract: $(HANDOFF_TOP)/recover.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/final_$(corner).spef) \
	flow/top/abstract.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_LANE_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_LANE_ABSTRACT)/ulc_lane_$(corner).lib) FORCE ; $(stamp)
$(HANDOFF_TOP)/abstract/ulc_top.lef: $(HANDOFF_TOP)/stamps/abstract
	@mkdir -p $(@D)
	TOP_BUILD=$(HANDOFF_TOP) ABSTRACT_VIEW=lef LANE_LIB=$(TOP_LANE_LIB) $(call layout,flow/top/abstract.tcl,$(HANDOFF_TOP)/abstract/lef.log)
$(HANDOFF_TOP)/abstract/ulc_top_%.lib: $(HANDOFF_TOP)/stamps/abstract
	@mkdir -p $(@D)
	TOP_BUILD=$(HANDOFF_TOP) ABSTRACT_VIEW=$* LANE_LIB=$(TOP_LANE_ABSTRACT)/ulc_lane_$*.lib \
		$(call layout,flow/top/abstract.tcl,$(HANDOFF_TOP)/abstract/$*.log)

# One session on a routed level at a corner: $(call handoff_session,LEVEL,CORNER,SDC,SCRIPT,LOG) with more settings
# in the environment before it
handoff_build = $(if $(filter ulc_top,$(1)),$(HANDOFF_TOP),$(LANE))
handoff_session = HANDOFF_LEVEL=$(strip $(1)) HANDOFF_CORNER=$(strip $(2)) HANDOFF_SDC=$(strip $(3)) HANDOFF_DEF=$(call handoff_build,$(1))/final.def \
	HANDOFF_SPEF=$(call handoff_build,$(1))/final_$(strip $(2)).spef HANDOFF_LANE_LEF=$(TOP_LANE_LEF) \
	HANDOFF_LANE_LIB=$(TOP_LANE_ABSTRACT)/ulc_lane_$(strip $(2)).lib \
	openroad -threads $(HANDOFF_SESSION_THREADS) -no_splash -exit $(strip $(4)) > $(strip $(5)) 2>&1; status=$$?; \
	grep "^handoff:" $(strip $(5)); \
	test $$status -eq 0
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_level = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_case = $(word 3,$(subst _, ,$(1)))_$(word 4,$(subst _, ,$(1)))
HANDOFF_SESSION_INPUTS = $(call handoff_build,$(1))/final.def $(call handoff_build,$(1))/final_$(call handoff_corner,$(2)).spef \
	constraints/$(1)_$(call handoff_mode,$(2)).sdc constraints/ulc_ports.tcl scripts/handoff_session.tcl \
	$(if $(filter ulc_top,$(1)),$(TOP_LANE_LEF) $(TOP_LANE_ABSTRACT)/ulc_lane_$(call handoff_corner,$(2)).lib)

# Resolve the committed constraints of a mode at a corner to numbers, and keep their port slacks for the check
HANDOFF_SDC_FILES := $(foreach level,ulc_lane ulc_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff-sdc: $(HANDOFF_SDC_FILES)
.SECONDEXPANSION:
$(HANDOFF)/ulc_lane/ulc_lane_%.sdc $(HANDOFF_CHECKS)/ulc_lane_%.slacks: $$(call HANDOFF_SESSION_INPUTS,ulc_lane,$$*) \
	scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/ulc_lane $(HANDOFF_CHECKS)
	@HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_OUT=$(HANDOFF)/ulc_lane/ulc_lane_$*.sdc \
		HANDOFF_SLACKS=$(HANDOFF_CHECKS)/ulc_lane_$*.slacks $(call handoff_session,ulc_lane,$(call handoff_corner,$*),\
		constraints/ulc_lane_$(call handoff_mode,$*).sdc,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/ulc_lane_$*.sdc.log)
$(HANDOFF)/ulc_top/ulc_top_%.sdc $(HANDOFF_CHECKS)/ulc_top_%.slacks: $$(call HANDOFF_SESSION_INPUTS,ulc_top,$$*) \
	scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/ulc_top $(HANDOFF_CHECKS)
	@HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_OUT=$(HANDOFF)/ulc_top/ulc_top_$*.sdc \
		HANDOFF_SLACKS=$(HANDOFF_CHECKS)/ulc_top_$*.slacks $(call handoff_session,ulc_top,$(call handoff_corner,$*),\
		constraints/ulc_top_$(call handoff_mode,$*).sdc,scripts/handoff_sdc.tcl,$(HANDOFF_CHECKS)/ulc_top_$*.sdc.log)

# Read each hand-off SDC alone in a fresh session and compare its port slacks with the committed constraints'. A
# result is kept only when it passes; the log beside it holds what a failing one printed.
HANDOFF_CHECK_FILES := $(foreach file,$(HANDOFF_SDC_FILES),$(HANDOFF_CHECKS)/$(notdir $(basename $(file))).pass)
.SECONDARY: $(HANDOFF_CHECK_FILES:.pass=.slacks)
$(HANDOFF_CHECKS)/%.pass: $(HANDOFF)/$$(call handoff_level,$$*)/$$*.sdc $(HANDOFF_CHECKS)/%.slacks scripts/handoff_sdc_check.tcl \
	$$(call HANDOFF_SESSION_INPUTS,$$(call handoff_level,$$*),$$(call handoff_case,$$*))
	@HANDOFF_SLACKS=$(HANDOFF_CHECKS)/$*.slacks $(call handoff_session,$(call handoff_level,$*),\
		$(call handoff_corner,$(call handoff_case,$*)),$<,scripts/handoff_sdc_check.tcl,$(HANDOFF_CHECKS)/$*.check.log) \
		&& grep "^handoff:" $(HANDOFF_CHECKS)/$*.check.log > $@

# Show the check failing on a missing input and on a hand-off SDC with one port budget 10 ps off
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults
handoff-check-fault: $(HANDOFF)/ulc_lane/ulc_lane_func_SS.sdc $(HANDOFF_CHECKS)/ulc_lane_func_SS.slacks
	@mkdir -p $(HANDOFF_FAULTS)
	@HANDOFF_SLACKS=$(HANDOFF_CHECKS)/ulc_lane_func_SS.slacks $(call handoff_session,ulc_lane,SS,$(HANDOFF_FAULTS)/missing.sdc,\
		scripts/handoff_sdc_check.tcl,$(HANDOFF_FAULTS)/missing.log) && exit 1; \
		grep -q "missing input" $(HANDOFF_FAULTS)/missing.log && echo "handoff-check-fault: missing SDC failed as it must"
	awk '!done && /^set_input_delay .* -max .*blk_/ { $$2 = sprintf("%.4f", $$2 + 10); done = 1 } { print }' \
		$(HANDOFF)/ulc_lane/ulc_lane_func_SS.sdc > $(HANDOFF_FAULTS)/budget.sdc
	@HANDOFF_SLACKS=$(HANDOFF_CHECKS)/ulc_lane_func_SS.slacks $(call handoff_session,ulc_lane,SS,$(HANDOFF_FAULTS)/budget.sdc,\
		scripts/handoff_sdc_check.tcl,$(HANDOFF_FAULTS)/budget.log) && exit 1; \
		grep -q "FAIL with" $(HANDOFF_FAULTS)/budget.log && echo "handoff-check-fault: budget 10 ps off failed as it must"

# Copy the views of each level under its own name
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_COPIES += $(HANDOFF)/$(1)
endef
HANDOFF_COPIES :=
handoff_folder = $(if $(filter top,$(1)),$(HANDOFF_TOP),build/ulc_$(1))
$(foreach level,lane top,$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level).odb,$(call handoff_folder,$(level))/recover.odb)))
$(foreach level,lane top,$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level).def,$(call handoff_folder,$(level))/final.def)))
$(foreach level,lane top,$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level).gds,$(call handoff_folder,$(level))/final.gds)))
$(foreach level,lane top,$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level).v,$(call handoff_folder,$(level))/final.v)))
$(foreach level,lane top,$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level).lef,$(call handoff_folder,$(level))/abstract/ulc_$(level).lef)))
$(foreach level,lane top,$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level)_$(corner).spef,$(call handoff_folder,$(level))/final_$(corner).spef))\
	$(eval $(call handoff_copy,ulc_$(level)/ulc_$(level)_$(corner).lib,$(call handoff_folder,$(level))/abstract/ulc_$(level)_$(corner).lib))))

# List every view with its size, checksum and the commit that it came from; rewritten on every call, since the commit
# can change without any view changing
$(HANDOFF)/MANIFEST: $(HANDOFF_COPIES) $(HANDOFF_SDC_FILES) $(HANDOFF_CHECK_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --output $@ $(HANDOFF_COPIES) $(HANDOFF_SDC_FILES)

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: views of both levels in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# Time a few of the top's port paths by its Liberty view and flat, with the hand-off constraints of each corner
handoff-ports: $(HANDOFF)/MANIFEST
	@for corner in SS FF; do \
		PORTS_CORNER=$$corner PORTS_SDC=$(HANDOFF)/ulc_top/ulc_top_func_$$corner.sdc PORTS_BUILD=$(HANDOFF)/ulc_top \
		PORTS_LANE_NETLIST=$(HANDOFF)/ulc_lane/ulc_lane.v PORTS_LANE_SPEF=$(HANDOFF)/ulc_lane/ulc_lane_$$corner.spef \
		sta -no_splash -exit scripts/handoff_ports.tcl > $(HANDOFF_CHECKS)/ports_$$corner.txt 2>&1 \
		|| { tail -20 $(HANDOFF_CHECKS)/ports_$$corner.txt; exit 1; }; cat $(HANDOFF_CHECKS)/ports_$$corner.txt; done
