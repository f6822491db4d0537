# ECO 2
# The M8 and M9 straps of the ECO 1 layout break the layers' spacing rule, so they
# are drawn again on its filled database (flow/eco_grid.tcl), and the frozen flow
# finishes and streams the result as the flow variant eco2. The sources, netlist and
# benches stay those of ECO 1.
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco2
ECO2_OBJECTS := $(FLOW_WORK)/objects/asap7/$(TOP)/eco2
ECO2_WORK := $(FLOW_DIR)/eco2
ECO2_ORFS = $(ORFS) FLOW_VARIANT=eco2
ECO2_CONFIG := signoff/isq_eco2.toml
ECO2_BUMPS := signoff/isq_eco2.bumps.toml

# TOP GRID
# VDD width, VSS width, gap and offset of the first VDD strap from the core's edge,
# in um, derived in the plan (Top grid of ECO 2).
ECO2_M8 ?= 2.0 2.0 1.125 1.875
ECO2_M9 ?= 2.0 2.0 1.125 1.375

$(ECO2_WORK)/stamp: FORCE
	$(call content_stamp,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
	    flow/eco_grid.tcl flow/bumps.tcl,ECO2_M8 ECO2_M9 ROUTER_VERSION)

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_FINAL_DEF) $(ECO2_WORK)/stamp
	@mkdir -p $(ECO2_RESULTS) $(ECO2_OBJECTS)/floorplan
	cd $(ECO2_RESULTS) && rm -f 6_* bumps.toml
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill_base.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill_base.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/scan_chains.json $(ECO2_RESULTS)/
	cp $(FLOW_OBJECTS)/floorplan/regions.tcl $(ECO2_OBJECTS)/floorplan/
	TOP_GRID_M8='$(ECO2_M8)' TOP_GRID_M9='$(ECO2_M9)' \
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco_grid.tcl) RUN_LOG_NAME_STEM=6_1_fill_eco2 \
	    > $(ECO2_WORK)/eco_grid.log 2>&1 || { tail -n 20 $(ECO2_WORK)/eco_grid.log; exit 1; }
	grep '^eco_grid.tcl:\|^bumps.tcl:' $(ECO2_WORK)/eco_grid.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO2_WORK)/eco_grid.log; exit 1; }
	cp $(ECO2_RESULTS)/6_1_fill_base.sdc $(ECO2_RESULTS)/6_1_fill.sdc

# FINISH AND STREAM
ECO2_FINAL_DEF := $(ECO2_RESULTS)/6_final.def
ECO2_FINAL_NETLIST := $(ECO2_RESULTS)/6_final.v
ECO2_FINAL_GDS := $(ECO2_RESULTS)/6_final.gds

$(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS) &: $(ECO2_RESULTS)/6_1_fill.odb $(FLOW_STAMPS)/final
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO2_WORK)/finish.log 2>&1 \
	    || { tail -n 20 $(ECO2_WORK)/finish.log; exit 1; }

# The sign-off's feed points under the bumps, from the new straps. Committed, so a
# change of the grid shows as a change of this file.
$(ECO2_BUMPS): $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/bumps.toml $@

.PHONY: eco2 eco2-bumps
eco2: $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST) $(ECO2_FINAL_GDS) $(ECO2_BUMPS)

eco2-bumps: $(ECO2_BUMPS)

# ROUTER DRC
# The router's own check over the whole die, on any finished database:
# make router-drc DRC_DB=file.odb DRC_OUT=folder
DRC_DB ?= $(ECO2_RESULTS)/6_final.odb
DRC_OUT ?= $(ECO2_WORK)/router_drc

.PHONY: router-drc eco2-router-drc release-router-drc
router-drc:
	@mkdir -p $(DRC_OUT)
	rm -f $(DRC_OUT)/violations.rpt $(DRC_OUT)/summary.txt
	DRC_DB=$(abspath $(DRC_DB)) DRC_REPORT=$(abspath $(DRC_OUT))/violations.rpt DRC_SUMMARY=$(abspath $(DRC_OUT))/summary.txt \
	$(ROUTER_EXE) -exit -no_init -threads $(FLOW_CORES) flow/router_drc.tcl > $(DRC_OUT)/check.log 2>&1 \
	    || { tail -n 20 $(DRC_OUT)/check.log; exit 1; }
	python3 scripts/router_drc.py $(DRC_OUT)/violations.rpt $(DRC_OUT)/summary.txt

eco2-router-drc: eco2
	$(MAKE) --no-print-directory router-drc DRC_DB=$(ECO2_RESULTS)/6_final.odb DRC_OUT=$(ECO2_WORK)/router_drc

# The same check on the ECO 1 layout, which fails on the old straps.
release-router-drc: eco1
	$(MAKE) --no-print-directory router-drc DRC_DB=$(ECO_RESULTS)/6_final.odb DRC_OUT=$(ECO2_WORK)/router_drc_eco1

# CHECKS OF THE ECO 2 LAYOUT
# The netlist is ECO 1's, so its equivalence, benches and review runs carry over;
# the checks that read the layout run again on it.
.PHONY: eco2-equivalence eco2-views eco2-own-checks eco2-review
eco2-equivalence: eco2
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO1_DIR)/equivalence_eco2 EQ_NETLIST=$(ECO2_FINAL_NETLIST) \
	    $(ECO1_SYNTH_VARS) FLOW_NETLIST=$(FLOW_NETLIST) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) \
	    ECO_NETLIST=$(ECO_NETLIST)

eco2-views: eco2
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(ECO2_RESULTS) VIEW_SDC_DIR=$(ECO1_SRC)/constraints

eco2-own-checks: eco2
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO2_FINAL_NETLIST) CHECK_DEF=$(ECO2_FINAL_DEF) \
	    CHECK_CHAINS=$(ECO2_RESULTS)/scan_chains.json

eco2-review: eco2 $(ECO1_DESIGN)
	status=0; \
	$(ECO1_REVIEW) --work $(abspath $(ECO2_WORK))/review_netlist --netlist $(ECO2_FINAL_NETLIST) \
	    --runs test=branch_latency test=axi_stopped || status=1; \
	$(ECO1_REVIEW) --work $(abspath $(ECO2_WORK))/review_misses \
	    --runs test=axi_same_step test=axi_stopped_busy || status=1; \
	exit $$status

# PICTURE
# The supply straps on M7 to M9 of the whole ECO 2 layout, and under it the
# south-west corner of the ECO 1 layout (left) against ECO 2 (right).
ECO2_PICTURE := runs/top_layers_eco2.png

$(ECO2_PICTURE): $(ECO2_FINAL_DEF) $(ECO_FINAL_DEF) flow/top_picture.tcl
	@mkdir -p $(ECO2_WORK)/pictures
	for variant in eco1 eco2; do \
	    QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_WORK)/results/asap7/$(TOP)/$$variant/6_final.def \
	    PICTURE_PNG=$(abspath $(ECO2_WORK))/pictures/$$variant.png PICTURE_LEFS='$(CELL_LEFS)' \
	    openroad -no_init -exit flow/top_picture.tcl > $(ECO2_WORK)/pictures/$$variant.log 2>&1 \
	        || { tail -n 20 $(ECO2_WORK)/pictures/$$variant.log; exit 1; }; \
	    magick $(ECO2_WORK)/pictures/$$variant.png -crop 250x170+30+520 +repage $(ECO2_WORK)/pictures/$$variant-corner.png; \
	done
	magick $(ECO2_WORK)/pictures/eco1-corner.png $(ECO2_WORK)/pictures/eco2-corner.png +append -resize 800x \
	    $(ECO2_WORK)/pictures/corners.png
	magick $(ECO2_WORK)/pictures/eco2.png -resize 800x $(ECO2_WORK)/pictures/corners.png -append -colors 32 -strip $@

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)

# SUPPLY SHAPES
# ECO 2 redraws only M8, M9, V7 and V8, so every VDD and VSS wire and via up to M7
# must be exactly as in the ECO 1 layout. Both targets read the final DEFs as they
# stand and have no prerequisite on eco2, so that a check never rebuilds a layout.
SUPPLY_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SUPPLY_CHECK = python3 scripts/supply_shapes.py --lef $(SUPPLY_LEF)
SUPPLY_ALTERED_DIR := $(ECO2_WORK)/supply_check

.PHONY: eco2-supply-check eco2-supply-check-altered
eco2-supply-check:
	$(SUPPLY_CHECK) $(ECO_FINAL_DEF) $(ECO2_FINAL_DEF)

# The first VDD M7 strap of a copy of the ECO 2 DEF moves right by one M7 track
# (64 nm). The target passes only when the check fails on that strap.
eco2-supply-check-altered:
	@mkdir -p $(SUPPLY_ALTERED_DIR)
	awk '/^    - VDD /{ vdd = 1 } /^    - VSS /{ vdd = 0 } \
	    vdd && !moved && $$1 == "NEW" && $$2 == "M7" && NF == 14 { $$8 += 64; $$12 += 64; moved = 1; print "      " $$0; next } \
	    { print } END { exit !moved }' $(ECO2_FINAL_DEF) > $(SUPPLY_ALTERED_DIR)/6_final_altered.def
	status=0; \
	$(SUPPLY_CHECK) $(ECO_FINAL_DEF) $(SUPPLY_ALTERED_DIR)/6_final_altered.def > $(SUPPLY_ALTERED_DIR)/check.log || status=$$?; \
	cat $(SUPPLY_ALTERED_DIR)/check.log; \
	test $$status = 1 && grep -q '^only in B: VDD M7 wire' $(SUPPLY_ALTERED_DIR)/check.log
