# ECO 3
# The AXI4-Lite domain moves from a clock gate on clk to its own clock pin. The patch in
# eco/eco3.patch is applied after ECO 1's to a copy of the frozen sources in
# build/eco3/src, which is synthesized with the same script and settings. The layout
# stage brings the change into ECO 2's filled database.
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCH := eco/eco3.patch
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth
ECO3_NETLIST := $(ECO3_SYNTH_DIR)/$(TOP).v
ECO3_STAMP := $(ECO3_DIR)/inputs.sha256
ECO3_CONFIG := signoff/isq_eco3.toml

$(ECO3_STAMP): FORCE
	$(call content_stamp,$(ECO1_PATCH) $(ECO3_PATCH) $(shell git ls-files $(ECO1_TREES)),)

$(ECO3_DESIGN): $(ECO3_STAMP)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	git ls-files $(ECO1_TREES) | while read -r file; do \
	    mkdir -p $(ECO3_SRC)/$$(dirname $$file); cp $$file $(ECO3_SRC)/$$file; done
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO3_SRC)/design.json $(ECO3_SRC) $@

ECO3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_DESIGN)"))["files"]))')

ECO3_SYNTH_VARS = SYNTH_DIR=$(ECO3_SYNTH_DIR) RTL_FILES='$(ECO3_RTL_FILES)' \
    CLOCK_GATE_RTL=$(ECO3_SRC)/rtl/isq_clock_gate.sv SYNTH_SDC=$(ECO3_SRC)/constraints/isq_func.sdc

.PHONY: eco3-source eco3-synth
eco3-source: $(ECO3_DESIGN)

eco3-synth: $(ECO3_DESIGN)
	$(MAKE) --no-print-directory synth $(ECO3_SYNTH_VARS)

# LAYOUT
# The stage starts from ECO 2's filled database without its fill cells. The clock gate of
# the AXI4-Lite domain leaves the base netlist first, as the patch takes it out, so that
# the cone comparison sees the registers clocked from the pin in both netlists. The
# release's ECO script then copies the changed cones, flow/eco3_clock.tcl gives the
# domain its root at the pin, and flow/eco3_hold.tcl repairs the crossings' hold. The
# frozen flow fills, finishes and streams the variant eco3. Run make eco3-synth first.
ECO3_WORK := $(FLOW_DIR)/eco3
ECO3_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco3
ECO3_OBJECTS := $(FLOW_WORK)/objects/asap7/$(TOP)/eco3
ECO3_STAMPS := $(ECO3_WORK)/stamps
ECO3_FLOW_SDC := $(ECO3_SRC)/constraints/isq_flow.sdc
ECO3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
    FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(ECO3_FLOW_SDC)) \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_CORES) OR_SEED=$(FLOW_SEED) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_VARIANT=eco3
ECO3_AXI_GATE := u_axi_clock.u_gate.u_icg
ECO3_REMOVED_REGISTERS := u_axi_clock.aclk_sampled u_control.u_axi_slave.*_confirmed
# Every endpoint of the slave and its register file and the AXI4-Lite outputs is copied
# from the patched netlist when its cone changes at all: the removed confirmation can
# hide in a cone whose random signature matches.
ECO3_SCOPE := u_control.u_axi_slave.* u_control.u_registers.* s_axi_*
# Repair of the copied cones aims at the worst setup slack of ECO 2's sign-off (114.1 ps).
ECO3_SETUP_MARGIN ?= 110

$(ECO3_STAMPS)/base: FORCE
	$(call content_stamp,$(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/6_1_fill.sdc \
	    $(ECO2_RESULTS)/scan_chains.json flow/eco3_base.tcl,ROUTER_VERSION)

$(ECO3_RESULTS)/5_2_route_base.odb: $(ECO2_RESULTS)/6_1_fill.odb $(ECO3_STAMPS)/base
	@mkdir -p $(ECO3_RESULTS) $(ECO3_OBJECTS)/floorplan $(ECO3_WORK)
	cd $(ECO3_RESULTS) && rm -f 5_* 6_* *.json
	cp $(ECO2_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/eco2_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/eco2_fill.sdc
	cp $(ECO2_RESULTS)/scan_chains.json $(ECO3_RESULTS)/scan_chains_eco2.json
	cp $(FLOW_OBJECTS)/floorplan/regions.tcl $(ECO3_OBJECTS)/floorplan/
	$(ECO3_ORFS) run RUN_SCRIPT=$(abspath flow/eco3_base.tcl) RUN_LOG_NAME_STEM=5_2_route_eco3_base \
	    > $(ECO3_WORK)/base.log 2>&1 || { tail -n 20 $(ECO3_WORK)/base.log; exit 1; }
	grep '^eco3_base.tcl:' $(ECO3_WORK)/base.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO3_WORK)/base.log; exit 1; }

$(ECO3_WORK)/base.v: $(ECO3_RESULTS)/5_2_route_base.odb flow/eco_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@.new \
	$(ROUTER_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_netlist.tcl > $(ECO3_WORK)/base_netlist.log 2>&1 \
	    || { tail -n 20 $(ECO3_WORK)/base_netlist.log; exit 1; }
	@mv $@.new $@

# CONES
$(ECO3_WORK)/synth_base.v: $(ECO_NETLIST) scripts/eco_clock_bypass.py
	@mkdir -p $(@D)
	python3 scripts/eco_clock_bypass.py --netlist $(ECO_NETLIST) --gate $(ECO3_AXI_GATE) --port s_axi_aclk --out $@

# Synthesis builds the test-mode choice of the AXI4-Lite reset as an OA222 with a
# redundant consensus term, through which the reset pin still reaches the registers
# structurally while test_mode is held low. The ECO takes it in the release's AO32 form.
$(ECO3_WORK)/synth_new.v: $(ECO3_NETLIST) scripts/eco_consensus.py
	@mkdir -p $(@D)
	python3 scripts/eco_consensus.py --netlist $(ECO3_NETLIST) --reads s_axi_aresetn --expect 1 --out $@

$(ECO3_STAMPS)/cones: FORCE
	$(call content_stamp,$(ECO3_WORK)/synth_base.v $(ECO3_WORK)/synth_new.v scripts/eco_cones.py,ECO3_REMOVED_REGISTERS ECO3_SCOPE)

$(ECO3_WORK)/edit.tcl $(ECO3_WORK)/plan.json &: $(ECO3_WORK)/base.v $(ECO3_WORK)/synth_base.v $(ECO3_WORK)/synth_new.v \
    $(ECO3_STAMPS)/cones
	python3 scripts/eco_cones.py --top $(TOP) --base $(ECO3_WORK)/synth_base.v --new $(ECO3_WORK)/synth_new.v \
	    --database $(ECO3_WORK)/base.v --chains $(ECO3_RESULTS)/scan_chains_eco2.json \
	    --libs $(SLOW_CELL_LIBS) --macro-libs $(MACRO_LIBS) --prefix eco3_ \
	    --new-registers --removed-registers $(call quoted,$(ECO3_REMOVED_REGISTERS)) --scope $(call quoted,$(ECO3_SCOPE)) \
	    --plan $(ECO3_WORK)/plan.json --edit $(ECO3_WORK)/edit.tcl

# FUNCTION
# The release's ECO script reads 5_2_route_base.odb and writes 5_2_route.odb, which is
# kept as 5_2_route_function.odb for the clock stage.
$(ECO3_STAMPS)/function: FORCE
	$(call content_stamp,flow/eco_function.tcl,ECO_CONFIG ECO3_SETUP_MARGIN)

$(ECO3_RESULTS)/5_2_route_function.odb: $(ECO3_WORK)/edit.tcl $(ECO3_STAMPS)/function
	cd $(ECO3_RESULTS) && rm -f 5_2_route.odb 5_2_route_function.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*
	cp $(ECO3_RESULTS)/scan_chains_eco2.json $(ECO3_RESULTS)/scan_chains.json
	cp $(ECO3_RESULTS)/eco2_fill.sdc $(ECO3_RESULTS)/5_1_grt.sdc
	ECO_EDIT=$(abspath $(ECO3_WORK)/edit.tcl) ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) \
	$(ECO3_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=5_2_route_eco3_function \
	    > $(ECO3_WORK)/eco_function.log 2>&1 || { tail -n 20 $(ECO3_WORK)/eco_function.log; exit 1; }
	grep '^eco_function.tcl:' $(ECO3_WORK)/eco_function.log
	@test -f $(ECO3_RESULTS)/5_2_route.odb || { grep -m 5 -i 'error' $(ECO3_WORK)/eco_function.log; exit 1; }
	mv $(ECO3_RESULTS)/5_2_route.odb $@

.PHONY: eco3-cones eco3-function
eco3-cones: $(ECO3_WORK)/edit.tcl
eco3-function: $(ECO3_RESULTS)/5_2_route_function.odb

# CLOCK ROOT
# The search for the root's length starts at ECO3_ROOT_START cells.
ECO3_ROOT_START ?= 8

$(ECO3_STAMPS)/clock: FORCE
	$(call content_stamp,flow/eco3_clock.tcl $(ECO3_FLOW_SDC) $(ECO3_SRC)/constraints/isq_func.sdc,ECO3_ROOT_START ECO3_AXI_GATE)

$(ECO3_RESULTS)/5_2_route_clock.odb: $(ECO3_RESULTS)/5_2_route_function.odb $(ECO3_STAMPS)/clock
	cd $(ECO3_RESULTS) && rm -f 5_2_route.odb 5_2_route_clock.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*
	ECO3_SDC=$(abspath $(ECO3_FLOW_SDC)) ECO3_AXI_GATE=$(ECO3_AXI_GATE) ECO3_ROOT_START=$(ECO3_ROOT_START) \
	$(ECO3_ORFS) run RUN_SCRIPT=$(abspath flow/eco3_clock.tcl) RUN_LOG_NAME_STEM=5_2_route_eco3_clock \
	    > $(ECO3_WORK)/clock.log 2>&1 || { tail -n 20 $(ECO3_WORK)/clock.log; exit 1; }
	grep '^eco3_clock.tcl:' $(ECO3_WORK)/clock.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO3_WORK)/clock.log; exit 1; }

.PHONY: eco3-clock
eco3-clock: $(ECO3_RESULTS)/5_2_route_clock.odb

# HOLD
# The stage writes the final constraints as 5_1_grt.sdc, which the frozen flow's
# finishing steps copy on.
ECO3_HOLD_MARGIN ?= 3
ECO3_HOLD_ROUNDS ?= 5

$(ECO3_STAMPS)/hold: FORCE
	$(call content_stamp,flow/eco3_hold.tcl $(ECO3_FLOW_SDC) $(ECO3_SRC)/constraints/isq_func.sdc,ECO3_HOLD_MARGIN ECO3_HOLD_ROUNDS)

$(ECO3_RESULTS)/5_2_route.odb: $(ECO3_RESULTS)/5_2_route_clock.odb $(ECO3_STAMPS)/hold
	cd $(ECO3_RESULTS) && rm -f 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*
	ECO3_SDC=$(abspath $(ECO3_FLOW_SDC)) ECO3_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) ECO3_HOLD_ROUNDS=$(ECO3_HOLD_ROUNDS) \
	$(ECO3_ORFS) run RUN_SCRIPT=$(abspath flow/eco3_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco3_hold \
	    > $(ECO3_WORK)/hold.log 2>&1 || { tail -n 20 $(ECO3_WORK)/hold.log; exit 1; }
	grep '^eco3_hold.tcl:' $(ECO3_WORK)/hold.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO3_WORK)/hold.log; exit 1; }
	cp $(ECO3_RESULTS)/5_2_route.sdc $(ECO3_RESULTS)/5_1_grt.sdc

# FILL, FINISH AND STREAM
ECO3_FINAL_DEF := $(ECO3_RESULTS)/6_final.def
ECO3_FINAL_NETLIST := $(ECO3_RESULTS)/6_final.v
ECO3_FINAL_GDS := $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/5_route.odb: $(ECO3_RESULTS)/5_2_route.odb
	$(ECO3_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(ECO3_WORK)/fill.log 2>&1 \
	    || { tail -n 20 $(ECO3_WORK)/fill.log; exit 1; }

$(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_GDS) &: $(ECO3_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ECO3_ORFS) do-finish do-gds > $(ECO3_WORK)/finish.log 2>&1 \
	    || { tail -n 20 $(ECO3_WORK)/finish.log; exit 1; }

.PHONY: eco3-hold eco3
eco3-hold: $(ECO3_RESULTS)/5_2_route.odb

eco3: $(ECO3_FINAL_DEF) $(ECO3_FINAL_NETLIST) $(ECO3_FINAL_GDS)

# CHECKS OF THE ECO 3 LAYOUT
# The netlist simulations take the patched benches, which drive both clock pins.
ECO3_CHECK_ENV := DESIGN_JSON=$(ECO3_DESIGN) TESTBENCH_ROOT=$(ECO3_SRC)/tb
ECO3_REVIEW = $(ECO3_CHECK_ENV) python3 scripts/review_misses.py --bench $(ECO3_SRC)/tb/isq_review_tb.sv

.PHONY: eco3-equivalence eco3-views eco3-own-checks eco3-review eco3-router-drc eco3-supply-check eco3-ir-margin
eco3-equivalence: eco3
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO3_DIR)/equivalence EQ_NETLIST=$(ECO3_FINAL_NETLIST) \
	    $(ECO3_SYNTH_VARS) EQ_CLOCKS='clk s_axi_aclk' FLOW_NETLIST=$(FLOW_NETLIST) \
	    ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST=$(ECO_NETLIST)

eco3-views: eco3
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(ECO3_RESULTS) VIEW_SDC_DIR=$(ECO3_SRC)/constraints \
	    HANDOFF_DIR=$(ECO3_DIR)/handoff VIEW_CLOCKS='clk s_axi_aclk'

eco3-own-checks: eco3 $(ECO3_DESIGN)
	$(ECO3_CHECK_ENV) $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO3_FINAL_NETLIST) \
	    CHECK_DEF=$(ECO3_FINAL_DEF) CHECK_CHAINS=$(ECO3_RESULTS)/scan_chains.json

# Every run of the review bench on the final netlist, and the two that releases 1.1 to
# 1.4 miss on the patched RTL as well.
ECO3_REVIEW_RUNS := $(shell grep -o '"+test=[a-z_]*"' $(ECO3_CONFIG) | tr -d '"+')

eco3-review: eco3 $(ECO3_DESIGN)
	status=0; \
	$(ECO3_REVIEW) --work $(abspath $(ECO3_DIR))/review_netlist --netlist $(ECO3_FINAL_NETLIST) --jobs 6 \
	    --runs $(ECO3_REVIEW_RUNS) || status=1; \
	$(ECO3_REVIEW) --work $(abspath $(ECO3_DIR))/review_rtl --runs test=axi_same_step test=axi_stopped_busy || status=1; \
	exit $$status

eco3-router-drc: eco3
	$(MAKE) --no-print-directory router-drc DRC_DB=$(ECO3_RESULTS)/6_final.odb DRC_OUT=$(ECO3_WORK)/router_drc

# Every VDD and VSS wire and via, M8 and M9 included, as ECO 2 has them.
eco3-supply-check:
	$(SUPPLY_CHECK) --top-layer M9 $(ECO2_FINAL_DEF) $(ECO3_FINAL_DEF)

eco3-ir-margin:
	$(MAKE) --no-print-directory ir-margin CHECK_REPORT=$(BUILD)/signoff/isq_eco3/report.json

# PICTURES
# The ECO's cells over the placement, the root and the crossing delays in the second
# highlight colour, and the routed layout.
ECO3_PICTURE := runs/eco3.png
ECO3_ROUTED_PICTURE := runs/routed_eco3.png
ECO3_HIGHLIGHT := eco3_axi_root_* eco3_crossing*

$(ECO3_PICTURE): $(ECO3_FINAL_DEF) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO3_DIR))/eco3_full.png \
	PICTURE_PREFIX=eco3_ PICTURE_NEW='$(ECO3_HIGHLIGHT)' PICTURE_LEFS='$(CELL_LEFS)' \
	openroad -no_init -exit flow/eco_picture.tcl > $(ECO3_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_DIR)/picture.log; exit 1; }
	magick $(ECO3_DIR)/eco3_full.png -resize 800x -colors 16 -strip $@

$(ECO3_ROUTED_PICTURE): $(ECO3_FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO3_DIR))/routed_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/route_picture.tcl > $(ECO3_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(ECO3_DIR)/routed_picture.log; exit 1; }
	magick $(ECO3_DIR)/routed_full.png -resize 800x -colors 16 -strip $@

.PHONY: eco3-picture
eco3-picture: $(ECO3_PICTURE) $(ECO3_ROUTED_PICTURE)

# TREE ARRIVALS
# The mean arrival of s_axi_aclk at the AXI4-Lite registers against clk's at the core
# registers, at SS and FF with the sign-off parasitics. The bound is the block's skew
# limit at the port registers, which the crossing hold budget of the plan allows for.
ECO3_TREE_REPORT := $(ECO3_WORK)/tree_arrivals.rpt
ECO3_SIGNOFF_DIR ?= $(BUILD)/signoff/isq_eco3
ECO3_TREE_BOUND ?= 25

eco3-tree-arrivals:
	@mkdir -p $(ECO3_WORK)
	REPORT_DB=$(ECO3_RESULTS)/6_final.odb REPORT_SDC=$(ECO3_SRC)/constraints/isq_func.sdc \
	REPORT_SLOW_SPEF=$(ECO3_SIGNOFF_DIR)/parasitics/SS.spef REPORT_FAST_SPEF=$(ECO3_SIGNOFF_DIR)/parasitics/FF.spef \
	REPORT_SLOW_LIBS='$(SLOW_LIBS)' REPORT_FAST_LIBS='$(FAST_LIBS)' REPORT_CLOCKS='clk s_axi_aclk' REPORT_BOUND=$(ECO3_TREE_BOUND) \
	REPORT_OUT=$(ECO3_TREE_REPORT) \
	$(ROUTER_EXE) -exit -threads $(FLOW_CORES) flow/tree_arrivals.tcl > $(ECO3_WORK)/tree_arrivals.log 2>&1 \
	    || { tail -n 20 $(ECO3_WORK)/tree_arrivals.log; exit 1; }
	@cat $(ECO3_TREE_REPORT)
	@tail -n 1 $(ECO3_TREE_REPORT) | grep -q 'TREE ARRIVALS PASS'
