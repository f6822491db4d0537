# ECO 4
# Repairs of release 1.5: no snapshot write waits for a recovery whose checkpoint is not
# live, BVALID and RVALID follow the AXI4-Lite reset pin at once, and the simulation
# checks arm whether or not assertions are on during reset. The patch in eco/eco4.patch
# is applied after ECO 1's and ECO 3's to a copy of the frozen sources in build/eco4/src,
# which is synthesized with the same script and settings. The layout stage brings the
# change into ECO 3's filled database.
ECO4_DIR := $(BUILD)/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCH := eco/eco4.patch
ECO4_DESIGN := $(ECO4_DIR)/design.json
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth
ECO4_NETLIST := $(ECO4_SYNTH_DIR)/$(TOP).v
ECO4_STAMP := $(ECO4_DIR)/inputs.sha256
ECO4_CONFIG := signoff/isq_eco4.toml

$(ECO4_STAMP): FORCE
	$(call content_stamp,$(ECO1_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) $(shell git ls-files $(ECO1_TREES)),)

$(ECO4_DESIGN): $(ECO4_STAMP)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	git ls-files $(ECO1_TREES) | while read -r file; do \
	    mkdir -p $(ECO4_SRC)/$$(dirname $$file); cp $$file $(ECO4_SRC)/$$file; done
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO1_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO3_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO4_SRC) < $(ECO4_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO4_SRC)/design.json $(ECO4_SRC) $@

ECO4_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_DESIGN)"))["files"]))')

ECO4_SYNTH_VARS = SYNTH_DIR=$(ECO4_SYNTH_DIR) RTL_FILES='$(ECO4_RTL_FILES)' \
    CLOCK_GATE_RTL=$(ECO4_SRC)/rtl/isq_clock_gate.sv SYNTH_SDC=$(ECO4_SRC)/constraints/isq_func.sdc

.PHONY: eco4-source eco4-synth
eco4-source: $(ECO4_DESIGN)

eco4-synth: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory synth $(ECO4_SYNTH_VARS)

# LAYOUT
# The stage starts from ECO 3's filled database without its fill cells. The cones that
# the patch changes are copied from its netlist by the release's ECO script, which also
# repairs their setup and hold, and the frozen flow fills, finishes and streams the
# variant eco4. Run make eco3 and make eco4-synth first.
ECO4_WORK := $(FLOW_DIR)/eco4
ECO4_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco4
ECO4_OBJECTS := $(FLOW_WORK)/objects/asap7/$(TOP)/eco4
ECO4_STAMPS := $(ECO4_WORK)/stamps
ECO4_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
    FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(ECO4_SRC)/constraints/isq_flow.sdc) \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_CORES) OR_SEED=$(FLOW_SEED) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_VARIANT=eco4
# Endpoints whose cones are copied from the patched netlist whenever they change at all,
# besides those that simulation of the two netlists tells apart.
ECO4_SCOPE := s_axi_bvalid s_axi_rvalid
# Repair of the copied cones aims at the worst setup slack of ECO 3's sign-off (94.9 ps).
ECO4_SETUP_MARGIN ?= 95

$(ECO4_STAMPS)/base: FORCE
	$(call content_stamp,$(ECO3_RESULTS)/6_1_fill.odb $(ECO3_RESULTS)/6_1_fill.sdc \
	    $(ECO3_RESULTS)/scan_chains.json flow/eco4_base.tcl,ROUTER_VERSION)

$(ECO4_RESULTS)/5_2_route_base.odb: $(ECO3_FINAL_DEF) $(ECO4_STAMPS)/base
	@mkdir -p $(ECO4_RESULTS) $(ECO4_OBJECTS)/floorplan $(ECO4_WORK)
	cd $(ECO4_RESULTS) && rm -f 5_* 6_* *.json
	cp $(ECO3_RESULTS)/6_1_fill.odb $(ECO4_RESULTS)/eco3_fill.odb
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/eco3_fill.sdc
	cp $(ECO3_RESULTS)/scan_chains.json $(ECO4_RESULTS)/scan_chains_eco3.json
	cp $(FLOW_OBJECTS)/floorplan/regions.tcl $(ECO4_OBJECTS)/floorplan/
	$(ECO4_ORFS) run RUN_SCRIPT=$(abspath flow/eco4_base.tcl) RUN_LOG_NAME_STEM=5_2_route_eco4_base \
	    > $(ECO4_WORK)/base.log 2>&1 || { tail -n 20 $(ECO4_WORK)/base.log; exit 1; }
	grep '^eco4_base.tcl:' $(ECO4_WORK)/base.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO4_WORK)/base.log; exit 1; }

$(ECO4_WORK)/base.v: $(ECO4_RESULTS)/5_2_route_base.odb flow/eco_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@.new \
	$(ROUTER_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_netlist.tcl > $(ECO4_WORK)/base_netlist.log 2>&1 \
	    || { tail -n 20 $(ECO4_WORK)/base_netlist.log; exit 1; }
	@mv $@.new $@

# CONES
# The base is the netlist that ECO 3 copied its cones from. Synthesis of the patched RTL
# builds the write decode of the request levels and the entry write gates of the queues
# in other shapes, with signatures too one-sided to compare, and pushes the AXI4-Lite
# reset pin into the former. Their RTL is unchanged, so they are taken as the same, and
# the equivalence check of the final netlist proves them.
ECO4_SAME := u_control.u_registers.* u_sched.*

$(ECO4_STAMPS)/cones: FORCE
	$(call content_stamp,$(ECO3_WORK)/synth_new.v $(ECO4_NETLIST) scripts/eco_cones.py,ECO4_SCOPE ECO4_SAME)

$(ECO4_WORK)/edit.tcl $(ECO4_WORK)/plan.json &: $(ECO4_WORK)/base.v $(ECO3_WORK)/synth_new.v $(ECO4_NETLIST) \
    $(ECO4_STAMPS)/cones
	python3 scripts/eco_cones.py --top $(TOP) --base $(ECO3_WORK)/synth_new.v --new $(ECO4_NETLIST) \
	    --database $(ECO4_WORK)/base.v --chains $(ECO4_RESULTS)/scan_chains_eco3.json \
	    --libs $(SLOW_CELL_LIBS) --macro-libs $(MACRO_LIBS) --prefix eco4_ \
	    --new-registers --removed-registers --scope $(call quoted,$(ECO4_SCOPE)) --same $(call quoted,$(ECO4_SAME)) \
	    --plan $(ECO4_WORK)/plan.json --edit $(ECO4_WORK)/edit.tcl

# FUNCTION
# The release's ECO script reads 5_2_route_base.odb and writes 5_2_route.odb with the
# final constraints, which the frozen flow's finishing steps copy on.
$(ECO4_STAMPS)/function: FORCE
	$(call content_stamp,flow/eco_function.tcl,ECO_CONFIG ECO4_SETUP_MARGIN)

$(ECO4_RESULTS)/5_2_route.odb: $(ECO4_WORK)/edit.tcl $(ECO4_STAMPS)/function
	cd $(ECO4_RESULTS) && rm -f 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*
	cp $(ECO4_RESULTS)/scan_chains_eco3.json $(ECO4_RESULTS)/scan_chains.json
	cp $(ECO4_RESULTS)/eco3_fill.sdc $(ECO4_RESULTS)/5_1_grt.sdc
	ECO_EDIT=$(abspath $(ECO4_WORK)/edit.tcl) ECO_SETUP_MARGIN=$(ECO4_SETUP_MARGIN) \
	$(ECO4_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=5_2_route_eco4_function \
	    > $(ECO4_WORK)/eco_function.log 2>&1 || { tail -n 20 $(ECO4_WORK)/eco_function.log; exit 1; }
	grep '^eco_function.tcl:' $(ECO4_WORK)/eco_function.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO4_WORK)/eco_function.log; exit 1; }

.PHONY: eco4-cones eco4-function
eco4-cones: $(ECO4_WORK)/edit.tcl
eco4-function: $(ECO4_RESULTS)/5_2_route.odb

# FILL, FINISH AND STREAM
ECO4_FINAL_DEF := $(ECO4_RESULTS)/6_final.def
ECO4_FINAL_NETLIST := $(ECO4_RESULTS)/6_final.v
ECO4_FINAL_GDS := $(ECO4_RESULTS)/6_final.gds

$(ECO4_RESULTS)/5_route.odb: $(ECO4_RESULTS)/5_2_route.odb
	$(ECO4_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(ECO4_WORK)/fill.log 2>&1 \
	    || { tail -n 20 $(ECO4_WORK)/fill.log; exit 1; }

$(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST) $(ECO4_FINAL_GDS) &: $(ECO4_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ECO4_ORFS) do-finish do-gds > $(ECO4_WORK)/finish.log 2>&1 \
	    || { tail -n 20 $(ECO4_WORK)/finish.log; exit 1; }

.PHONY: eco4
eco4: $(ECO4_FINAL_DEF) $(ECO4_FINAL_NETLIST) $(ECO4_FINAL_GDS)

# CHECKS OF THE ECO 4 LAYOUT
ECO4_CHECK_ENV := DESIGN_JSON=$(ECO4_DESIGN) TESTBENCH_ROOT=$(ECO4_SRC)/tb
ECO4_REVIEW = $(ECO4_CHECK_ENV) python3 scripts/review_misses.py --bench $(ECO4_SRC)/tb/isq_review_tb.sv
ECO4_SIGNOFF_DIR ?= $(BUILD)/signoff/isq_eco4

.PHONY: eco4-equivalence eco4-views eco4-own-checks eco4-review eco4-router-drc eco4-supply-check eco4-ir-margin \
    eco4-tree-arrivals
eco4-equivalence: eco4
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO4_DIR)/equivalence EQ_NETLIST=$(ECO4_FINAL_NETLIST) \
	    $(ECO4_SYNTH_VARS) EQ_CLOCKS='clk s_axi_aclk' FLOW_NETLIST=$(FLOW_NETLIST) \
	    ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST=$(ECO_NETLIST)

eco4-views: eco4
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(ECO4_RESULTS) VIEW_SDC_DIR=$(ECO4_SRC)/constraints \
	    HANDOFF_DIR=$(ECO4_DIR)/handoff VIEW_CLOCKS='clk s_axi_aclk'

eco4-own-checks: eco4 $(ECO4_DESIGN)
	$(ECO4_CHECK_ENV) $(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO4_FINAL_NETLIST) \
	    CHECK_DEF=$(ECO4_FINAL_DEF) CHECK_CHAINS=$(ECO4_RESULTS)/scan_chains.json

# Every run of the review bench on the final netlist.
ECO4_REVIEW_RUNS := $(shell grep -o '"+test=[a-z_]*"' $(ECO4_CONFIG) | tr -d '"+')

eco4-review: eco4 $(ECO4_DESIGN)
	$(ECO4_REVIEW) --work $(abspath $(ECO4_DIR))/review_netlist --netlist $(ECO4_FINAL_NETLIST) --jobs 6 \
	    --runs $(ECO4_REVIEW_RUNS)

eco4-router-drc: eco4
	$(MAKE) --no-print-directory router-drc DRC_DB=$(ECO4_RESULTS)/6_final.odb DRC_OUT=$(ECO4_WORK)/router_drc

# Every VDD and VSS wire and via, M8 and M9 included, as ECO 2 and ECO 3 have them.
eco4-supply-check:
	$(SUPPLY_CHECK) --top-layer M9 $(ECO2_FINAL_DEF) $(ECO4_FINAL_DEF)

eco4-ir-margin:
	$(MAKE) --no-print-directory ir-margin CHECK_REPORT=$(ECO4_SIGNOFF_DIR)/report.json

# The mean arrivals of the two trees, as for ECO 3, with ECO 4's sign-off parasitics.
ECO4_TREE_REPORT := $(ECO4_WORK)/tree_arrivals.rpt

eco4-tree-arrivals:
	@mkdir -p $(ECO4_WORK)
	REPORT_DB=$(ECO4_RESULTS)/6_final.odb REPORT_SDC=$(ECO4_SRC)/constraints/isq_func.sdc \
	REPORT_SLOW_SPEF=$(ECO4_SIGNOFF_DIR)/parasitics/SS.spef REPORT_FAST_SPEF=$(ECO4_SIGNOFF_DIR)/parasitics/FF.spef \
	REPORT_SLOW_LIBS='$(SLOW_LIBS)' REPORT_FAST_LIBS='$(FAST_LIBS)' REPORT_CLOCKS='clk s_axi_aclk' REPORT_BOUND=$(ECO3_TREE_BOUND) \
	REPORT_OUT=$(ECO4_TREE_REPORT) \
	$(ROUTER_EXE) -exit -threads $(FLOW_CORES) flow/tree_arrivals.tcl > $(ECO4_WORK)/tree_arrivals.log 2>&1 \
	    || { tail -n 20 $(ECO4_WORK)/tree_arrivals.log; exit 1; }
	@cat $(ECO4_TREE_REPORT)
	@tail -n 1 $(ECO4_TREE_REPORT) | grep -q 'TREE ARRIVALS PASS'

# ASSERTIONS TURNED ON AFTER RESET
# The flag-writer assertion with assertions off through both resets and on after them,
# on ECO 4's sources, and on release 1.5's sources with the same bench, where it must
# stay silent (the flag that arms the checks was set only by an assertion's pass action).
ECO4_ASSERT_FLAGS := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0
ECO4_ASSERT_RELEASE15 := $(ECO4_DIR)/assertion_release15

.PHONY: eco4-assertion eco4-assertion-release15
eco4-assertion: $(ECO4_DESIGN)
	VERILATOR_FLAGS='$(ECO4_ASSERT_FLAGS)' bash tests/assertion/run_flag_assertion_late.sh $(ECO4_SRC)/design.json \
	    $(ECO4_DIR)/assertion_late

eco4-assertion-release15: $(ECO3_DESIGN) $(ECO4_DESIGN)
	rm -rf $(ECO4_ASSERT_RELEASE15)
	mkdir -p $(ECO4_ASSERT_RELEASE15)
	cp -r $(ECO3_SRC) $(ECO4_ASSERT_RELEASE15)/src
	cp $(ECO4_SRC)/tb/isq_flag_assert_late_tb.sv $(ECO4_ASSERT_RELEASE15)/src/tb/
	if VERILATOR_FLAGS='$(ECO4_ASSERT_FLAGS)' bash tests/assertion/run_flag_assertion_late.sh \
	    $(ECO4_ASSERT_RELEASE15)/src/design.json $(ECO4_ASSERT_RELEASE15)/build > $(ECO4_ASSERT_RELEASE15)/run.log; then \
	    cat $(ECO4_ASSERT_RELEASE15)/run.log; echo "FAIL: the late assertion test passed on release 1.5"; exit 1; fi
	cat $(ECO4_ASSERT_RELEASE15)/run.log
	grep -q "^FAIL: the assertion fired 0 times" $(ECO4_ASSERT_RELEASE15)/run.log
	echo "PASS: the late assertion test fails on release 1.5"

# PICTURES
# The ECO's cells over the placement, and the routed layout.
ECO4_PICTURE := runs/eco4.png
ECO4_ROUTED_PICTURE := runs/routed_eco4.png

$(ECO4_PICTURE): $(ECO4_FINAL_DEF) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO4_DIR))/eco4_full.png \
	PICTURE_PREFIX=eco4_ PICTURE_NEW='' PICTURE_LEFS='$(CELL_LEFS)' \
	openroad -no_init -exit flow/eco_picture.tcl > $(ECO4_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO4_DIR)/picture.log; exit 1; }
	magick $(ECO4_DIR)/eco4_full.png -resize 800x -colors 16 -strip $@

$(ECO4_ROUTED_PICTURE): $(ECO4_FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO4_DIR))/routed_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/route_picture.tcl > $(ECO4_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(ECO4_DIR)/routed_picture.log; exit 1; }
	magick $(ECO4_DIR)/routed_full.png -resize 800x -colors 16 -strip $@

.PHONY: eco4-picture
eco4-picture: $(ECO4_PICTURE) $(ECO4_ROUTED_PICTURE)
