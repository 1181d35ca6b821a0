# Metal-only ECO on the routed top

# The change binds the gates of a list in eco/ to free spare cells of the routed top that METAL_START names, cuts
# their inputs from the ties and connects them. Only the changed nets are routed, on M5 and below, in a scratch copy
# of the DEF where every other net is held as special wiring, and their wires are spliced into the DEF. No cell is
# added, moved or resized. The taps are the routed nets that carry the gate list's inputs, found by the same random
# states in the routed netlist and in the synthesis of the patched sources, which the gate list must also compute.
TOP_METAL := build/ulc_top_metal
METAL_START ?= $(TOP)
METAL_GATES ?= eco/status_bit21.gates
METAL_TAPS ?= eco/status_bit21.taps
METAL_SYNTH ?= $(ECO)/ulc_top/synth/synth.v
METAL_LIBERTY := $(foreach vt,LVT SLVT,"$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*")
METAL_SETTINGS = ECO_START=$(METAL_START) ECO_BUILD=$(TOP_METAL) ECO_GATES=$(METAL_GATES) ECO_TAPS=$(TOP_METAL)/taps.txt

.PHONY: top-metal top-metal-taps top-metal-bind top-metal-route top-metal-final top-metal-gds top-metal-picture

# Find the taps and check the gate list against the patched synthesis
top-metal-taps: $(TOP_METAL)/taps.txt
$(TOP_METAL)/stamps/taps: $(METAL_START)/final.v $(METAL_START)/final.def $(METAL_SYNTH) $(METAL_GATES) $(METAL_TAPS) \
	$(TOP_LANE_LEF) scripts/eco_taps.py scripts/eco_cones.py scripts/netlist_logic.py FORCE ; $(stamp)
$(TOP_METAL)/taps.txt: $(TOP_METAL)/stamps/taps
	@echo "metal: taps of $(METAL_GATES) in $(METAL_START)"
	@python3 scripts/eco_taps.py $(METAL_START)/final.v $(METAL_SYNTH) $(METAL_GATES) --taps $(METAL_TAPS) \
		--def $(METAL_START)/final.def --liberty $(METAL_LIBERTY) --lef $(TOP_MACRO_LEFS) --hold scan_en=0 \
		--out $@.new > $(TOP_METAL)/taps.log 2>&1; status=$$?; grep -v "^eco_taps: tap .* on M5 and below$$" $(TOP_METAL)/taps.log; \
		test $$status -eq 0 && mv $@.new $@

# Show the check failing on a copy of the gate list with the read term's NAND2 made a NOR2
.PHONY: top-metal-taps-fault
top-metal-taps-fault: $(TOP_METAL)/taps.txt
	@mkdir -p $(TOP_METAL)/faults
	@sed -E 's/^nand2( +status_read_n )/nor2 \1/' $(METAL_GATES) > $(TOP_METAL)/faults/gates.txt
	@! cmp -s $(METAL_GATES) $(TOP_METAL)/faults/gates.txt
	@! python3 scripts/eco_taps.py $(METAL_START)/final.v $(METAL_SYNTH) $(TOP_METAL)/faults/gates.txt --taps $(METAL_TAPS) \
		--def $(METAL_START)/final.def --liberty $(METAL_LIBERTY) --lef $(TOP_MACRO_LEFS) --hold scan_en=0 \
		--out $(TOP_METAL)/faults/taps.txt > $(TOP_METAL)/faults/taps.log 2>&1
	@grep "random states differ" $(TOP_METAL)/faults/taps.log
	@grep -q "^eco_taps: FAIL" $(TOP_METAL)/faults/taps.log && echo "top-metal-taps-fault: the changed gate failed as it must"

# Bind the gates to spares and connect them, with the changed nets' wires taken off
top-metal-bind: $(TOP_METAL)/eco_connect.def
$(TOP_METAL)/stamps/bind: $(METAL_START)/recover.odb $(TOP_METAL)/taps.txt $(METAL_GATES) flow/top/metal_eco.tcl $(TOP_FLOW) \
	FORCE ; $(stamp)
$(TOP_METAL)/eco_connect.def $(TOP_METAL)/changed_nets.txt $(TOP_METAL)/proof_names.sed \
	$(TOP_METAL)/spares_used.txt &: $(TOP_METAL)/stamps/bind
	@echo "layout: top metal-only ECO, spares bound to $(METAL_GATES)"
	$(METAL_SETTINGS) $(call layout,flow/top/metal_eco.tcl,$(TOP_METAL)/metal_eco.log)
	@grep -E "^metal_eco:" $(TOP_METAL)/metal_eco.log

# Route the changed nets with every other net held, and splice their wires into the connected DEF
top-metal-route: $(TOP_METAL)/eco.def
$(TOP_METAL)/stamps/route: $(TOP_METAL)/eco_connect.def $(TOP_METAL)/changed_nets.txt scripts/def_nets.py \
	flow/top/metal_route.tcl $(TOP_FLOW) FORCE ; $(stamp)
$(TOP_METAL)/eco.def: $(TOP_METAL)/stamps/route
	@echo "layout: top metal-only ECO, changed nets routed on M5 and below"
	python3 scripts/def_nets.py hold --def $(TOP_METAL)/eco_connect.def --nets $(TOP_METAL)/changed_nets.txt \
		--lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --out $(TOP_METAL)/scratch.def
	METAL_ROUTE_DEF=$(TOP_METAL)/scratch.def METAL_ROUTE_OUT=$(TOP_METAL)/scratch_routed.def METAL_ROUTE_THREADS=$(THREADS) \
		$(call layout,flow/top/metal_route.tcl,$(TOP_METAL)/metal_route.log)
	@grep -E "^metal_route:" $(TOP_METAL)/metal_route.log
	python3 scripts/def_nets.py splice --def $(TOP_METAL)/eco_connect.def --routed $(TOP_METAL)/scratch_routed.def \
		--nets $(TOP_METAL)/changed_nets.txt --lef $(KIT_LEFS) --out $@.new
	@mv $@.new $@

# Read the spliced DEF into a database, which the top's final stage and views read as recover.odb
$(TOP_METAL)/stamps/db: $(TOP_METAL)/eco.def flow/top/metal_db.tcl $(TOP_FLOW) FORCE ; $(stamp)
$(TOP_METAL)/eco.odb: $(TOP_METAL)/stamps/db
	ECO_BUILD=$(TOP_METAL) LANE_LIB=$(TOP_LANE_LIB) $(call layout,flow/top/metal_db.tcl,$(TOP_METAL)/metal_db.log)
	@grep -E "^(metal_db|check):" $(TOP_METAL)/metal_db.log
$(TOP_METAL)/recover.odb: $(TOP_METAL)/eco.odb
	ln -sfn eco.odb $@

# Write the ECO'd top's netlist, DEF and parasitics with the top's own final stage
top-metal-final: $(TOP_METAL)/final.def
$(TOP_METAL)/stamps/final: $(TOP_METAL)/eco.odb flow/top/final.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) FORCE ; $(stamp)
$(TOP_METAL)/final.def $(TOP_METAL)/final.v $(foreach corner,SS TT FF,$(TOP_METAL)/final_$(corner).spef) &: \
	$(TOP_METAL)/stamps/final $(TOP_METAL)/recover.odb
	@echo "layout: top metal-only ECO hand-off netlist, DEF and parasitics"
	TOP_BUILD=$(TOP_METAL) $(call layout,flow/top/final.tcl,$(TOP_METAL)/final.log)
	@grep -E "^final:" $(TOP_METAL)/final.log

top-metal-gds: $(TOP_METAL)/final.gds
$(TOP_METAL)/final.gds: $(TOP_METAL)/final.def $(LANE)/final.gds
	$(call stream_top_gds,$(TOP_METAL))

top-metal: top-metal-final top-metal-gds

# Draw the routed ECO'd top, in few colours so that the picture stays small
$(TOP_METAL)/final.png: $(TOP_METAL)/final.def flow/top/picture.tcl
	TOP_PICTURE_KIND=routed TOP_PICTURE_DEF=$< TOP_PICTURE_PNG=$(TOP_METAL)/final_full.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/top/picture.tcl > $(TOP_METAL)/picture_final.log 2>&1
	convert $(TOP_METAL)/final_full.png -colors 64 PNG8:$@
top-metal-picture: $(TOP_METAL)/final.png

# Hold the rebuilt release 1.3 to the routed views of its release run (make-signoff-4), byte for byte, since the
# change starts from that database
METAL_BASE_SUMS := eco/release_1.3.sha256
.PHONY: check-base check-base-fault
check-base: $(TOP)/final.def $(TOP)/final.v $(LANE)/final.def $(LANE)/final.v
	@mkdir -p $(TOP_METAL)
	@sha256sum --strict -c $(METAL_BASE_SUMS) > $(TOP_METAL)/base.log 2>&1; status=$$?; sed 's/^/check-base: /' $(TOP_METAL)/base.log; \
		test $$status -eq 0 && echo "check-base: release 1.3's routed views rebuilt byte for byte" \
		|| { echo "check-base: FAIL the rebuilt views differ from release 1.3's"; exit 1; }

# Show the comparison failing on a copy of the sums with one digit of the top's DEF changed
check-base-fault: $(TOP)/final.def $(TOP)/final.v $(LANE)/final.def $(LANE)/final.v
	@mkdir -p $(TOP_METAL)/faults
	@sed '1s/^a/b/;1s/^[^b]/a/' $(METAL_BASE_SUMS) > $(TOP_METAL)/faults/base.sha256
	@! cmp -s $(METAL_BASE_SUMS) $(TOP_METAL)/faults/base.sha256
	@! $(MAKE) --no-print-directory check-base METAL_BASE_SUMS=$(TOP_METAL)/faults/base.sha256 > $(TOP_METAL)/faults/base.log 2>&1
	@grep -q "^check-base: FAIL" $(TOP_METAL)/faults/base.log && echo "check-base-fault: the changed sum failed as it must"

# Sign off the ECO'd top whole, beside release 1.3's lane
.PHONY: signoff-top-eco
signoff-top-eco: $(TOP_METAL)/final.gds $(METAL_SYNTH)
	signoff run signoff/ulc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulc_top_eco

# Show the wire splice failing on a routed copy with one changed net's M4 segment moved to M6, and the hold failing on
# a connected copy with a routing statement that it can't read
.PHONY: top-metal-route-fault
top-metal-route-fault: $(TOP_METAL)/eco.def
	@mkdir -p $(TOP_METAL)/faults
	@sed -E '/^NETS /,/^END NETS/{0,/^( +NEW )M4 /s//\1M6 /}' $(TOP_METAL)/scratch_routed.def > $(TOP_METAL)/faults/routed_m6.def
	@! cmp -s $(TOP_METAL)/scratch_routed.def $(TOP_METAL)/faults/routed_m6.def
	@! python3 scripts/def_nets.py splice --def $(TOP_METAL)/eco_connect.def --routed $(TOP_METAL)/faults/routed_m6.def \
		--nets $(TOP_METAL)/changed_nets.txt --lef $(KIT_LEFS) --out $(TOP_METAL)/faults/eco_m6.def \
		> $(TOP_METAL)/faults/splice_m6.log 2>&1
	@grep -m 1 "FAIL" $(TOP_METAL)/faults/splice_m6.log && echo "top-metal-route-fault: the M6 wire failed the splice as it must"
	@sed -E '/^NETS /,/^END NETS/{0,/^( +NEW M2 )\(/s//\1GARBAGE (/}' $(TOP_METAL)/eco_connect.def > $(TOP_METAL)/faults/connect_bad.def
	@! cmp -s $(TOP_METAL)/eco_connect.def $(TOP_METAL)/faults/connect_bad.def
	@! python3 scripts/def_nets.py hold --def $(TOP_METAL)/faults/connect_bad.def --nets $(TOP_METAL)/changed_nets.txt \
		--lef $(KIT_LEFS) $(TOP_MACRO_LEFS) --out $(TOP_METAL)/faults/scratch_bad.def > $(TOP_METAL)/faults/hold_bad.log 2>&1
	@grep -m 1 "FAIL" $(TOP_METAL)/faults/hold_bad.log && echo "top-metal-route-fault: the unreadable statement failed the hold as it must"

# Draw the change: the routed top around the used spares, with the changed nets highlighted. Selection needs the
# GUI's session, which runs here without a display.
$(TOP_METAL)/eco.png: $(TOP_METAL)/final.def $(TOP_METAL)/changed_nets.txt $(TOP_METAL)/spares_used.txt flow/top/picture.tcl
	TOP_PICTURE_KIND=eco TOP_PICTURE_DEF=$< TOP_PICTURE_PNG=$(TOP_METAL)/eco_full.png \
		TOP_PICTURE_NETS=$(TOP_METAL)/changed_nets.txt TOP_PICTURE_SPARES=$(TOP_METAL)/spares_used.txt \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/picture.tcl > $(TOP_METAL)/picture_eco.log 2>&1
	convert $(TOP_METAL)/eco_full.png -colors 64 PNG8:$@
top-metal-picture: $(TOP_METAL)/eco.png
