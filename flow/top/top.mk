# Top layout: floorplan, power grid, placement, clock trees, routing, hand-off views, pictures and sign-off

TOP_FLOW := flow/top/settings.tcl flow/top/views.tcl flow/top/extract.tcl $(sort $(wildcard flow/common/*.tcl)) tools/layout.tcl

# Place the top on the lane's abstract, or on the views in another folder given as TOP_LANE_ABSTRACT
TOP_LANE_ABSTRACT ?= $(LANE)/abstract
TOP_LANE_LEF := $(TOP_LANE_ABSTRACT)/ulc_lane.lef
TOP_LANE_LIB := $(TOP_LANE_ABSTRACT)/ulc_lane_SS.lib
TOP_LANE_VIEWS := $(foreach corner,SS FF,$(TOP_LANE_ABSTRACT)/ulc_lane_$(corner).lib)

# Settings that the top's layout scripts read
export TOP_BUILD := $(TOP)
export TOP_NETLIST := $(TOP)/synth/synth.v
export TOP_SDC := constraints/ulc_top_func.sdc
export TOP_SHIFT_SDC := constraints/ulc_top_shift.sdc
export LANE_LEF := $(TOP_LANE_LEF)

.PHONY: top-floorplan top-grid top-place top-cts top-global-route top-route top-recover top-final top-gds top-handoff \
	top-pictures top-final-picture top-floorplan-picture early-top-placed signoff-top

# Floorplan the top: outline from the lane's abstract, lanes, SRAMs, keep-out, rows, taps and pins
top-floorplan: $(TOP)/floorplan.odb
$(TOP)/stamps/floorplan: $(TOP)/synth/synth.v flow/top/floorplan.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) \
	$(TOP_LANE_LEF) $(TOP_LANE_LIB) FORCE ; $(stamp)
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan
	@echo "layout: top floorplan"
	LANE_LIB=$(TOP_LANE_LIB) $(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)
	@grep -E "^(floorplan|scan_swap|check):" $(TOP)/floorplan.log

# Build the top's power grid
top-grid: $(TOP)/grid.odb
$(TOP)/stamps/grid: $(TOP)/floorplan.odb flow/top/grid.tcl $(TOP_FLOW) FORCE ; $(stamp)
$(TOP)/grid.odb: $(TOP)/stamps/grid
	@echo "layout: top power grid"
	LANE_LIB=$(TOP_LANE_LIB) $(call layout,flow/top/grid.tcl,$(TOP)/grid.log)
	@grep -E "^(grid|check):" $(TOP)/grid.log

# Place the top at the SS corner
top-place: $(TOP)/place.odb
$(TOP)/stamps/place: $(TOP)/grid.odb flow/top/place.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP)/place.odb: $(TOP)/stamps/place
	@echo "layout: top placement"
	LANE_LIB=$(TOP_LANE_LIB) $(call layout,flow/top/place.tcl,$(TOP)/place.log)
	@grep -E "^(place|check|scan_stitch):|^worst slack|^tns" $(TOP)/place.log

# Build the top's clock trees and repair setup and hold at both corners
top-cts: $(TOP)/cts.odb
$(TOP)/stamps/cts: $(TOP)/place.odb flow/top/cts.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_LANE_VIEWS) FORCE ; $(stamp)
$(TOP)/cts.odb: $(TOP)/stamps/cts
	@echo "layout: top clock trees"
	$(call layout,flow/top/cts.tcl,$(TOP)/cts.log)
	@grep -E "^(cts|check):" $(TOP)/cts.log

# Route the top globally, repair timing on its wires and report its congestion. The stage fails on overflow beyond
# TOP_OVERFLOW_LIMIT tracks and then leaves its database as global_route_overflow.odb. The lowest rows of the north band
# at the spine's corners end over the router's reserve in every run, with free tracks on each of those edges, and
# detailed routing closes there with no violation. The limit stops a run that overflows further.
TOP_OVERFLOW_LIMIT ?= 120
export TOP_OVERFLOW_LIMIT
top-global-route: $(TOP)/global_route.odb
$(TOP)/stamps/global_route: $(TOP)/cts.odb flow/top/global_route.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP)/global_route.odb: $(TOP)/stamps/global_route
	@echo "layout: top global route"
	$(call layout,flow/top/global_route.tcl,$(TOP)/global_route.log)
	@grep -E "^(global_route|check):" $(TOP)/global_route.log

# Route the top in detail, repair hold on the extracted wires and route the repairs, then repair setup on the wires
# extracted again, route those repairs and fill the rows. The setup repair fails below the setup floor.
top-route: $(TOP)/route.odb
$(TOP)/stamps/route: $(TOP)/global_route.odb flow/top/route.tcl flow/top/route_hold.tcl flow/top/route_setup.tcl $(TOP_FLOW) \
	$(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP)/route.odb: $(TOP)/stamps/route
	@echo "layout: top detailed route"
	$(call layout,flow/top/route.tcl,$(TOP)/route.log)
	@grep -E "^(route|check):" $(TOP)/route.log
	$(call layout,flow/top/route_hold.tcl,$(TOP)/route_hold.log)
	@grep -E "^(route|check):" $(TOP)/route_hold.log
	$(call layout,flow/top/route_setup.tcl,$(TOP)/route_setup.log)
	@grep -E "^(route_setup|check):" $(TOP)/route_setup.log

# Buffer the ends that flat timing across the lanes finds short of the hold margin, in both modes at SS and FF, and
# route the buffers, until none is short. The top's own timer reads the lanes from their views and has read hold up
# to 12 ps better than flat timing at ports and lane pins. A round extracts what it routed for the next one's check.
TOP_HOLD_FLAT_ROUNDS ?= 3
TOP_HOLD_FLAT_INPUT ?= $(TOP)/route.odb
TOP_HOLD_FLAT := $(TOP)/hold_flat
hold_flat_check = REPORT_TOP_NETLIST=$(1).v REPORT_TOP_SPEF=$(1).spef REPORT_LANE_NETLIST=$(LANE)/final.v \
	REPORT_LANE_SPEF=$(LANE)/final_$(2).spef REPORT_SDC=constraints/ulc_top_$(3).sdc REPORT_CORNER=$(2) REPORT_MODE=$(3) \
	HOLD_FLAT_TARGET=$(HOLD_FLAT_TARGET) HOLD_FLAT_OUT=$(1)_$(3)_$(2).tsv $(call layout,flow/top/hold_flat.tcl,$(1)_$(3)_$(2).log)
HOLD_FLAT_TARGET = $(shell sed -n 's/^set top_hold_margin //p' flow/top/settings.tcl)
top-hold-flat: $(TOP)/hold_flat.odb
$(TOP)/stamps/hold_flat: $(TOP_HOLD_FLAT_INPUT) flow/top/hold_flat.tcl flow/top/hold_fix.tcl scripts/top_session.tcl $(TOP_FLOW) \
	$(TOP_CONSTRAINTS) $(LANE)/final.v $(foreach corner,SS FF,$(LANE)/final_$(corner).spef) FORCE ; $(stamp)
$(TOP)/hold_flat.odb: $(TOP)/stamps/hold_flat
	@echo "layout: top hold in flat timing"
	@rm -rf $(TOP_HOLD_FLAT) && mkdir -p $(TOP_HOLD_FLAT)
	HOLD_FIX_INPUT=$(TOP_HOLD_FLAT_INPUT) HOLD_FIX_OUTPUT=$(TOP_HOLD_FLAT)/round_0.odb HOLD_FIX_LISTS= \
		$(call layout,flow/top/hold_fix.tcl,$(TOP_HOLD_FLAT)/round_0.log)
	@round=0; while :; do \
		base=$(TOP_HOLD_FLAT)/round_$$round; \
		for check in "SS func" "FF func" "SS shift" "FF shift"; do set -- $$check; \
			( $(call hold_flat_check,$${base},$${1},$${2}) ) & done; wait; \
		for check in SS FF; do for mode in func shift; do \
			tail -n 1 $${base}_$${mode}_$$check.log | grep -q "PASS$$" \
				|| { echo "hold_flat: the flat check of $$mode at $$check failed"; tail -5 $${base}_$${mode}_$$check.log; exit 1; }; \
			grep -h "endpoints below" $${base}_$${mode}_$$check.log; done; done; \
		short=$$(cat $${base}_*.tsv | wc -l); \
		if [ $$short -eq 0 ]; then cp $$base.odb $@; echo "hold_flat: no end short after $$round rounds"; break; fi; \
		if [ $$round -ge $(TOP_HOLD_FLAT_ROUNDS) ]; then echo "hold_flat: $$short ends still short after $$round rounds"; exit 1; fi; \
		next=$(TOP_HOLD_FLAT)/round_$$((round + 1)); \
		HOLD_FIX_INPUT=$$base.odb HOLD_FIX_OUTPUT=$$next.odb HOLD_FIX_LISTS="$$(ls $${base}_*.tsv)" \
			$(call layout,flow/top/hold_fix.tcl,$$next.log) || exit 1; \
		grep -E "^hold_fix:" $$next.log | tail -4; round=$$((round + 1)); done

# Recover power on the routed top as on the lane, with the lane's views of SS, FF and TT, the corner of the power figures
top-recover: $(TOP)/recover.odb
$(TOP)/stamps/recover: $(TOP)/hold_recover.odb flow/top/recover.tcl flow/recover.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_LANE_VIEWS) \
	$(TOP_LANE_ABSTRACT)/ulc_lane_TT.lib FORCE ; $(stamp)
$(TOP)/recover.odb: $(TOP)/stamps/recover
	@echo "layout: top power and area recovery"
	$(call layout,flow/top/recover.tcl,$(TOP)/recover.log)
	@grep -E "^recover:" $(TOP)/recover.log

# Write the top's netlist, DEF and parasitics, and report its setup and hold at SS and FF
TOP_SPEF := $(foreach corner,SS TT FF,$(TOP)/final_$(corner).spef)
top-final: $(TOP)/final.def
$(TOP)/stamps/final: $(TOP)/recover.odb flow/top/final.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP)/final.def $(TOP)/final.v $(TOP_SPEF) &: $(TOP)/stamps/final
	@echo "layout: top hand-off netlist, DEF and parasitics"
	$(call layout,flow/top/final.tcl,$(TOP)/final.log)
	@grep -E "^final:" $(TOP)/final.log

# Stream the top's GDS: the routed DEF with the kit's cells and the lane's own GDS, merged with the LEF paths counted
# from the DEF's folder. The kit's SRAMs have no layout, so their cells stay empty.
TOP_MACRO_LEFS := $(foreach sram,fakeram7_2048x39 fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(sram).lef) $(TOP_LANE_LEF)
top-gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds
	$(call stream_top_gds,$(TOP))

# Stream the routed DEF of the top in a folder to its final.gds: $(call stream_top_gds,FOLDER)
define stream_top_gds
	@echo "layout: top GDS of $(1)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ulc_top -rd in_def=$(1)/final.def \
		-rd in_files="$(KIT_GDS) $(LANE)/final.gds" -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; rm -f $(1)/final.gds; false; }
	@grep -E "ERROR|WARN" $(1)/gds.log || true
endef

# Hand-off views of the top: GDS, netlist, DEF and SPEF per corner; the SDC are the committed constraints
top-handoff: top-final top-gds

# Sign off the routed top whole
signoff-top: $(TOP)/final.gds $(TOP)/synth/synth.v
	signoff run signoff/ulc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulc_top

# Draw the routed top, in few colours so that the picture stays small
top-final-picture: $(TOP)/final.png
$(TOP)/final.png: $(TOP)/final.def flow/top/picture.tcl
	TOP_PICTURE_KIND=routed TOP_PICTURE_DEF=$(TOP)/final.def TOP_PICTURE_PNG=$(TOP)/final_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/top/picture.tcl > $(TOP)/picture_final.log 2>&1
	convert $(TOP)/final_full.png -colors 64 PNG8:$@

# Draw the placed top and its congestion
top-pictures: $(TOP)/place.png $(TOP)/congestion.png
$(TOP)/place.png: $(TOP)/place.odb flow/top/picture.tcl
	TOP_PICTURE_KIND=layout TOP_PICTURE_DEF=$(TOP)/place.def TOP_PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/top/picture.tcl > $(TOP)/picture_layout.log 2>&1
$(TOP)/congestion.png: $(TOP)/place.odb flow/top/picture.tcl
	TOP_PICTURE_KIND=congestion TOP_PICTURE_DEF=$(TOP)/place.def TOP_PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/top/picture.tcl > $(TOP)/picture_congestion.log 2>&1

# Draw the floorplan for the README at the width it is shown: lanes, SRAM columns and channels, keep-out and band
top-floorplan-picture: $(TOP)/floorplan.png
$(TOP)/floorplan.png: $(TOP)/floorplan.odb flow/top/picture.tcl
	TOP_PICTURE_KIND=floorplan TOP_PICTURE_DEF=$(TOP)/floorplan.def TOP_PICTURE_PNG=$(TOP)/floorplan_full.png \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/top/picture.tcl > $(TOP)/picture_floorplan.log 2>&1
	convert $(TOP)/floorplan_full.png -colors 64 PNG8:$@

# Early sign-off of the placed top
early-top-placed: $(TOP)/place.odb
	signoff run signoff/ulc_top.toml -j $(THREADS) --early $(TOP)/place.def --out build/signoff_early_top_placed

include flow/top/hold_recover.mk
