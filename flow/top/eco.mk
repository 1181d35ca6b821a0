# Top ECO of release 1.2 on release 1.1's routed and recovered top

TOP_ECO := build/ulc_top_eco
ECO_TOP_SYNTH ?= build/eco/ulc_top/synth/synth.v
ECO_FLOW := flow/top/eco.tcl $(TOP_FLOW)
# The registers that the RTL patch changes; the cone search fails unless it finds them changed
ECO_CHANGED_REGISTERS := u_ahb.ctrl_lane_en
ECO_LIBERTY := $(foreach vt,LVT SLVT,"$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*")
ECO_SETTINGS := ECO_BUILD=$(TOP_ECO) ECO_CONES=$(TOP_ECO)/cones.txt

.PHONY: eco-cones eco-cones-fault top-eco-global-route top-eco-route top-eco-final top-eco-gds top-eco

# Find the registers whose next state the patched synthesis changes, by the same random states at every register,
# port and macro pin of both netlists, and the cells of their new cones that compute what the routed top lacks
eco_cones = python3 scripts/eco_cones.py $(1) $(2) --liberty $(ECO_LIBERTY) --lef $(TOP_MACRO_LEFS) --hold scan_en=0 \
	--expect $(ECO_CHANGED_REGISTERS) --out $(3) --names $(dir $(3))proof_names.sed
eco-cones: $(TOP_ECO)/cones.txt
$(TOP_ECO)/cones.txt: $(TOP)/final.v $(ECO_TOP_SYNTH) $(TOP_LANE_LEF) scripts/eco_cones.py
	@mkdir -p $(@D)
	@echo "eco: cones of the patched synthesis against the routed top"
	@$(call eco_cones,$(TOP)/final.v,$(ECO_TOP_SYNTH),$@.new) > $(TOP_ECO)/cones.log 2>&1; status=$$?; \
		grep -v "^eco_cones: changed " $(TOP_ECO)/cones.log; test $$status -eq 0 && mv $@.new $@

# Show the search failing where nothing changed: the release's own synthesis against its routed top
eco-cones-fault: $(TOP)/final.v $(TOP)/synth/synth.v $(TOP_LANE_LEF) scripts/eco_cones.py
	@mkdir -p $(TOP_ECO)/faults
	@! $(call eco_cones,$(TOP)/final.v,$(TOP)/synth/synth.v,$(TOP_ECO)/faults/cones.txt) > $(TOP_ECO)/faults/cones.log 2>&1
	@grep "^eco_cones: FAIL" $(TOP_ECO)/faults/cones.log
	@echo "eco-cones-fault: the search failed on the release's own synthesis, as it must"

# Place the new cells in the filler gaps with every other cell locked, and route the changed nets globally
top-eco-global-route: $(TOP_ECO)/eco_global_route.odb
$(TOP_ECO)/stamps/eco_global_route: $(TOP)/recover.odb $(TOP_ECO)/cones.txt flow/top/eco_place.tcl $(ECO_FLOW) \
	$(TOP_CONSTRAINTS) $(TOP_LANE_VIEWS) FORCE ; $(stamp)
$(TOP_ECO)/eco_global_route.odb: $(TOP_ECO)/stamps/eco_global_route
	@echo "layout: top ECO placement and global route"
	$(ECO_SETTINGS) $(call layout,flow/top/eco_place.tcl,$(TOP_ECO)/eco_global_route.log)
	@grep -E "^eco(_global_route)?:" $(TOP_ECO)/eco_global_route.log

# Route the ECO in detail and fill
top-eco-route: $(TOP_ECO)/eco.odb
$(TOP_ECO)/stamps/eco_route: $(TOP_ECO)/eco_global_route.odb flow/top/eco_route.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP_ECO)/eco.odb: $(TOP_ECO)/stamps/eco_route
	@echo "layout: top ECO detailed route and fill"
	$(ECO_SETTINGS) $(call layout,flow/top/eco_route.tcl,$(TOP_ECO)/eco_route.log)
	@grep -E "^(eco_route|check):" $(TOP_ECO)/eco_route.log

# Write the ECO'd top's netlist, DEF and parasitics. The release's view scripts read the routed database under the
# name recover.odb, so the ECO's database is linked under that name too.
top-eco-final: $(TOP_ECO)/final.def
$(TOP_ECO)/recover.odb: $(TOP_ECO)/eco.odb
	ln -sfn eco.odb $@
$(TOP_ECO)/stamps/final: $(TOP_ECO)/eco.odb flow/top/eco_final.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP_ECO)/final.def $(TOP_ECO)/final.v $(foreach corner,SS TT FF,$(TOP_ECO)/final_$(corner).spef) &: $(TOP_ECO)/stamps/final \
	$(TOP_ECO)/recover.odb
	@echo "layout: top ECO hand-off netlist, DEF and parasitics"
	$(ECO_SETTINGS) $(call layout,flow/top/eco_final.tcl,$(TOP_ECO)/eco_final.log)
	@grep -E "^eco_final:" $(TOP_ECO)/eco_final.log

# Stream the ECO'd top's GDS
top-eco-gds: $(TOP_ECO)/final.gds
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(LANE)/final.gds
	$(call stream_top_gds,$(TOP_ECO))

top-eco: top-eco-final top-eco-gds

# The lane's ECO: its patch changes no gate, so release 1.1's routed lane is written out again unchanged, for its
# sign-off to hold against release 1.1's own DEF
LANE_ECO := build/ulc_lane_eco
.PHONY: lane-eco
lane-eco: $(LANE_ECO)/final.def
$(LANE_ECO)/final.def: $(LANE)/final.def flow/lane/eco.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	@echo "layout: lane ECO, the routed lane written out unchanged"
	ECO_BUILD=$(LANE_ECO) $(call layout,flow/lane/eco.tcl,$(LANE_ECO)/eco.log)
	@grep "^eco_lane:" $(LANE_ECO)/eco.log

# Sign off the shipped lane and the ECO'd top, each from the patched sources' copy that their design files name
.PHONY: signoff-lane-eco signoff-top-eco
signoff-lane-eco: $(LANE_ECO)/final.def $(LANE)/final.gds $(ECO)/ulc_lane/synth/synth.v $(ECO)/sources.txt
	signoff run signoff/ulc_lane_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulc_lane_eco
signoff-top-eco: $(TOP_ECO)/final.gds $(ECO)/ulc_top/synth/synth.v $(ECO)/sources.txt
	signoff run signoff/ulc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulc_top_eco

# Draw the routed ECO'd top, in few colours so that the picture stays small
.PHONY: top-eco-picture
top-eco-picture: $(TOP_ECO)/final.png
$(TOP_ECO)/final.png: $(TOP_ECO)/final.def flow/top/picture.tcl
	TOP_PICTURE_KIND=routed TOP_PICTURE_DEF=$< TOP_PICTURE_PNG=$(TOP_ECO)/final_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/top/picture.tcl > $(TOP_ECO)/picture_final.log 2>&1
	convert $(TOP_ECO)/final_full.png -colors 64 PNG8:$@
