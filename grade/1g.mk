# THE 1.0 GHZ GRADE
# Release 1.2's function, laid out anew at a 1.000 ns core clock. The frozen sources
# are copied to build/1g/src and patched with ECO 1's patch and then the grade's own
# timing patches, in that order. Synthesis and the flow run in the grade's own folders
# as the flow variant 1g, with its own constraints and the settings of flow/config_1g.mk.
# The copy's design.json gives the core clock at 1.000 ns, so the benches run at it.
G1_DIR := $(BUILD)/1g
G1_SRC := $(G1_DIR)/src
G1_PATCHES := $(ECO1_PATCH)
G1_TREES := $(ECO1_TREES)
G1_DESIGN := $(G1_DIR)/design.json
G1_SYNTH_DIR := $(G1_DIR)/synth
G1_NETLIST := $(G1_SYNTH_DIR)/$(TOP).v
G1_STAMP := $(G1_DIR)/inputs.sha256
G1_CONFIG := signoff/isq_1g.toml
G1_FLOW_DIR := $(BUILD)/flow_1g
G1_RESULTS := $(G1_FLOW_DIR)/orfs/results/asap7/$(TOP)/1g
G1_FUNC_SDC := constraints/isq_1g_func.sdc
# The outline of release 1.2. The payload columns move 8 um west and the outer pairs
# 6.5 um inward, nearer the bump column that feeds them (the plan, 1.0 GHz grade).
# Release 1.2's pins are those of the placed release 1.0 layout.
G1_PINS := $(G1_DIR)/pins.txt
$(G1_PINS): $(FLOW_RESULTS)/3_place.odb flow/pin_boxes.tcl
	@mkdir -p $(@D)
	PINS_DB=$(FLOW_RESULTS)/3_place.odb PINS_OUT=$@.new \
	$(ROUTER_EXE) -exit -no_init -threads 1 flow/pin_boxes.tcl > $(G1_DIR)/pins.log 2>&1 \
	    || { tail -n 20 $(G1_DIR)/pins.log; exit 1; }
	mv $@.new $@

G1_FLOORPLAN_ARGS ?= --core 163.62 109.08 --payload-pull 6.5 --payload-west 8

$(G1_STAMP): FORCE
	$(call content_stamp,grade/1g.mk $(G1_PATCHES) $(shell git ls-files $(G1_TREES)),G1_PATCHES)

$(G1_DESIGN): $(G1_STAMP)
	rm -rf $(G1_SRC)
	mkdir -p $(G1_SRC)
	git ls-files $(G1_TREES) | while read -r file; do \
	    mkdir -p $(G1_SRC)/$$(dirname $$file); cp $$file $(G1_SRC)/$$file; done
	for patch in $(G1_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(G1_SRC) < $$patch; done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["clocks"] = [dict(clock, period_ns=1.0, target_ns=1.0) for clock in design["clocks"]]; \
	    design["flow"] = {"config": "flow/config_1g.mk", "sdc": ["constraints/isq_1g_flow.sdc"]}; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(G1_SRC)/design.json $(G1_SRC) $@

G1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1_DESIGN)"))["files"]))')

G1_SYNTH_VARS = SYNTH_DIR=$(G1_SYNTH_DIR) RTL_FILES='$(G1_RTL_FILES)' \
    CLOCK_GATE_RTL=$(G1_SRC)/rtl/isq_clock_gate.sv SYNTH_SDC=$(G1_FUNC_SDC)
G1_FLOW_VARS = FLOW_DIR=$(G1_FLOW_DIR) FLOW_VARIANT=1g FLOW_CONFIG=flow/config_1g.mk \
    FLOW_SDC=constraints/isq_1g_flow.sdc FUNC_SDC=$(G1_FUNC_SDC) \
    FLOW_VARIANT_FILES='flow/config_1g.mk flow/pdn_1g.tcl flow/pins_1g.tcl $(G1_PINS)' \
    FLOORPLAN_ARGS='$(G1_FLOORPLAN_ARGS)' GRADE_PINS=$(abspath $(G1_PINS)) \
    PLACED_PICTURE=runs/placed_1g.png CTS_PICTURE=$(G1_FLOW_DIR)/cts.png \
    ROUTED_PICTURE=runs/routed_1g.png BUMPS_TOML=$(G1_DIR)/bumps.toml
G1_MAKE = $(MAKE) --no-print-directory $(G1_SYNTH_VARS) $(G1_FLOW_VARS)

# A target of the flow on the grade: make 1g-flow FLOW_TARGET=place-report
FLOW_TARGET ?= final
.PHONY: 1g-source 1g-synth 1g-flow 1g-place 1g-global-route 1g
1g-source: $(G1_DESIGN)

1g-synth: $(G1_DESIGN)
	$(G1_MAKE) synth

1g-flow: $(G1_DESIGN) $(G1_PINS)
	$(G1_MAKE) $(FLOW_TARGET)

1g-place: $(G1_DESIGN) $(G1_PINS)
	$(G1_MAKE) place place-report

1g-global-route: $(G1_DESIGN) $(G1_PINS)
	$(G1_MAKE) global-route

1g: $(G1_DESIGN) $(G1_PINS)
	$(G1_MAKE) final

# CHECKS OF THE GRADE
# Equivalence of the final netlist with the grade's synthesized RTL, our own netlist and
# layout checks at the grade's clock, the review runs, the router's own check over the
# whole die, and the feed points, which must be release 1.2's.
G1_FINAL_NETLIST := $(G1_RESULTS)/6_final.v
G1_FINAL_DEF := $(G1_RESULTS)/6_final.def
G1_REVIEW = DESIGN_JSON=$(G1_DESIGN) python3 scripts/review_misses.py --bench $(G1_SRC)/tb/isq_review_tb.sv

.PHONY: 1g-equivalence 1g-views 1g-own-checks 1g-review 1g-router-drc 1g-feed-points 1g-pictures 1g-ir-margin
1g-equivalence: 1g
	$(G1_MAKE) equivalence EQ_DIR=$(G1_DIR)/equivalence EQ_NETLIST=$(G1_FINAL_NETLIST)

# The view steps read each mode's SDC as isq_MODE.sdc from one folder, and the
# grade's views go beside its build.
G1_VIEW_SDC := $(G1_DIR)/view_constraints
1g-views: 1g
	@mkdir -p $(G1_VIEW_SDC)
	cmp -s $(G1_FUNC_SDC) $(G1_VIEW_SDC)/$(TOP)_func.sdc || cp $(G1_FUNC_SDC) $(G1_VIEW_SDC)/$(TOP)_func.sdc
	cmp -s $(G1_SRC)/constraints/$(TOP)_shift.sdc $(G1_VIEW_SDC)/$(TOP)_shift.sdc \
	    || cp $(G1_SRC)/constraints/$(TOP)_shift.sdc $(G1_VIEW_SDC)/$(TOP)_shift.sdc
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(G1_RESULTS) VIEW_SDC_DIR=$(G1_VIEW_SDC) \
	    HANDOFF_DIR=$(G1_DIR)/handoff

1g-own-checks: 1g
	DESIGN_JSON=$(G1_DESIGN) $(G1_MAKE) own-checks CHECK_NETLIST=$(G1_FINAL_NETLIST) CHECK_DEF=$(G1_FINAL_DEF) \
	    CHECK_CHAINS=$(G1_RESULTS)/scan_chains.json

1g-review: 1g
	status=0; \
	$(G1_REVIEW) --work $(abspath $(G1_DIR))/review_netlist --netlist $(G1_FINAL_NETLIST) \
	    --runs test=branch_latency test=axi_stopped || status=1; \
	$(G1_REVIEW) --work $(abspath $(G1_DIR))/review_misses \
	    --runs test=axi_same_step test=axi_stopped_busy || status=1; \
	exit $$status

1g-router-drc: 1g
	$(MAKE) --no-print-directory router-drc DRC_DB=$(G1_RESULTS)/6_final.odb DRC_OUT=$(G1_DIR)/router_drc

1g-feed-points: 1g
	python3 scripts/feed_points.py $(ECO2_BUMPS) $(G1_RESULTS)/bumps.toml

1g-pictures: 1g
	$(G1_MAKE) pictures

1g-ir-margin:
	$(MAKE) --no-print-directory ir-margin CHECK_REPORT=$(BUILD)/signoff/isq_1g/report.json
