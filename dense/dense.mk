# THE DENSE DERIVATIVE
# Release 1.2's function at 900 MHz, laid out anew from its RTL in a slot of release
# 1.2's width and 354 rows instead of 404. The frozen sources are copied to
# build/dense/src and patched with ECO 1's patch; the copy's constraints are release
# 1.2's, unchanged. Synthesis and the flow run in the derivative's own folders as the
# flow variant dense, with the settings of flow/config_dense.mk.
DENSE_DIR := $(BUILD)/dense
DENSE_SRC := $(DENSE_DIR)/src
DENSE_PATCHES := $(ECO1_PATCH)
DENSE_TREES := $(ECO1_TREES)
DENSE_DESIGN := $(DENSE_DIR)/design.json
DENSE_SYNTH_DIR := $(DENSE_DIR)/synth
DENSE_NETLIST := $(DENSE_SYNTH_DIR)/$(TOP).v
DENSE_STAMP := $(DENSE_DIR)/inputs.sha256
DENSE_CONFIG := signoff/isq_dense.toml
DENSE_FLOW_DIR := $(BUILD)/flow_dense
DENSE_RESULTS := $(DENSE_FLOW_DIR)/orfs/results/asap7/$(TOP)/dense
DENSE_FUNC_SDC := $(DENSE_SRC)/constraints/$(TOP)_func.sdc
DENSE_FLOW_SDC := $(DENSE_SRC)/constraints/$(TOP)_flow.sdc

# OUTLINE AND BUMPS
# Release 1.2's core width (3030 sites) and 354 rows: a die of 166.86 x 97.74 um. The
# bump rows stand at y = 24.25 and 74.25 um, so that each serves half the die's height
# and every pad of either rail covers three of its rail's M8 straps, as in release 1.2.
# The fitted 24.0 um left two under each VSS pad.
DENSE_CORE := 163.62 95.58
DENSE_DIE_UNITS := 97740
DENSE_FLOORPLAN_ARGS ?= --core $(DENSE_CORE) --payload-west 8 --bump-offset 8.5 24.25

# PINS
# Release 1.2's pins, read from the placed release layout (the grade's reading), set
# on the shorter die by flow/dense_pins.py: north and south at their x positions, west
# and east in their order along the edge.
DENSE_PINS := $(DENSE_DIR)/pins.txt
$(DENSE_PINS): $(G1_PINS) flow/dense_pins.py
	@mkdir -p $(@D)
	python3 flow/dense_pins.py $(G1_PINS) --die 166860 111240 --height $(DENSE_DIE_UNITS) --out $@

$(DENSE_STAMP): FORCE
	$(call content_stamp,dense/dense.mk $(DENSE_PATCHES) $(shell git ls-files $(DENSE_TREES)),DENSE_PATCHES)

$(DENSE_DESIGN): $(DENSE_STAMP)
	rm -rf $(DENSE_SRC)
	mkdir -p $(DENSE_SRC)
	git ls-files $(DENSE_TREES) | while read -r file; do \
	    mkdir -p $(DENSE_SRC)/$$(dirname $$file); cp $$file $(DENSE_SRC)/$$file; done
	for patch in $(DENSE_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(DENSE_SRC) < $$patch; done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    design["flow"] = {"config": "flow/config_dense.mk", "sdc": [prefix + "constraints/isq_flow.sdc"]}; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(DENSE_SRC)/design.json $(DENSE_SRC) $@

DENSE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DENSE_DESIGN)"))["files"]))')

DENSE_SYNTH_VARS = SYNTH_DIR=$(DENSE_SYNTH_DIR) RTL_FILES='$(DENSE_RTL_FILES)' \
    CLOCK_GATE_RTL=$(DENSE_SRC)/rtl/isq_clock_gate.sv SYNTH_SDC=$(DENSE_FUNC_SDC)
DENSE_FLOW_VARS = FLOW_DIR=$(DENSE_FLOW_DIR) FLOW_VARIANT=dense FLOW_CONFIG=flow/config_dense.mk \
    FLOW_SDC=$(DENSE_FLOW_SDC) FUNC_SDC=$(DENSE_FUNC_SDC) \
    FLOW_VARIANT_FILES='flow/config_dense.mk flow/pdn_1g.tcl flow/pins_1g.tcl $(DENSE_PINS)' \
    FLOORPLAN_ARGS='$(DENSE_FLOORPLAN_ARGS)' GRADE_PINS=$(abspath $(DENSE_PINS)) \
    PLACED_PICTURE=runs/placed_dense.png CTS_PICTURE=$(DENSE_FLOW_DIR)/cts.png \
    ROUTED_PICTURE=runs/routed_dense.png BUMPS_TOML=signoff/isq_dense.bumps.toml
DENSE_MAKE = $(MAKE) --no-print-directory $(DENSE_SYNTH_VARS) $(DENSE_FLOW_VARS)

# A target of the flow on the derivative: make dense-flow FLOW_TARGET=place-report
.PHONY: dense-source dense-synth dense-flow dense-place dense-global-route dense dense-bumps
dense-source: $(DENSE_DESIGN)

dense-synth: $(DENSE_DESIGN)
	$(DENSE_MAKE) synth

dense-flow: $(DENSE_DESIGN) $(DENSE_PINS)
	$(DENSE_MAKE) $(FLOW_TARGET)

dense-place: $(DENSE_DESIGN) $(DENSE_PINS)
	$(DENSE_MAKE) place place-report

dense-global-route: $(DENSE_DESIGN) $(DENSE_PINS)
	$(DENSE_MAKE) global-route

dense: $(DENSE_DESIGN) $(DENSE_PINS)
	$(DENSE_MAKE) final

# The sign-off's feed points under the derivative's own bumps. Committed, so that a
# change of the grid or the offset shows as a change of this file.
dense-bumps: $(DENSE_DESIGN) $(DENSE_PINS)
	$(DENSE_MAKE) bumps

# CHECKS OF THE DERIVATIVE
# Equivalence of the final netlist with the patched RTL, the hand-off views, our own
# netlist and layout checks at 900 MHz, the floorplan check with the derivative's
# outline, the review runs, the router's own check over the whole die, and the feed
# points of its own bumps.
DENSE_FINAL_NETLIST := $(DENSE_RESULTS)/6_final.v
DENSE_FINAL_DEF := $(DENSE_RESULTS)/6_final.def
DENSE_PLACED_DEF := $(DENSE_FLOW_DIR)/$(TOP)_placed.def
DENSE_REVIEW = DESIGN_JSON=$(DENSE_DESIGN) python3 scripts/review_misses.py --bench $(DENSE_SRC)/tb/isq_review_tb.sv

.PHONY: dense-equivalence dense-views dense-own-checks dense-floorplan-check dense-review dense-router-drc \
    dense-feed-points dense-pictures dense-ir-margin
dense-equivalence: dense
	$(DENSE_MAKE) equivalence EQ_DIR=$(DENSE_DIR)/equivalence EQ_NETLIST=$(DENSE_FINAL_NETLIST)

dense-views: dense
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(DENSE_RESULTS) VIEW_SDC_DIR=$(DENSE_SRC)/constraints \
	    HANDOFF_DIR=$(DENSE_DIR)/handoff

dense-own-checks: dense
	DESIGN_JSON=$(DENSE_DESIGN) $(DENSE_MAKE) own-checks CHECK_NETLIST=$(DENSE_FINAL_NETLIST) \
	    CHECK_DEF=$(DENSE_FINAL_DEF) CHECK_CHAINS=$(DENSE_RESULTS)/scan_chains.json

# The derivative's own outline and floorplan utilization (cells and macros of the
# synthesized netlist over the core, flow/floorplan.py), and placed cells over the
# rows at most 72%, which the placement trial allows at a density of 0.70.
DENSE_UTILIZATION := 53.9
dense-floorplan-check: dense
	$(DENSE_MAKE) place
	python3 scripts/check_floorplan.py $(DENSE_PLACED_DEF) --config flow/config_dense.mk --netlist $(DENSE_NETLIST) \
	    --chains $(DENSE_FLOW_DIR)/scan_chains.json --make-var WORK_HOME=$(abspath $(DENSE_FLOW_DIR))/orfs \
	    --make-var FLOW_VARIANT=dense --core $(DENSE_CORE) --utilization $(DENSE_UTILIZATION) --rows-max 72

dense-review: dense
	status=0; \
	$(DENSE_REVIEW) --work $(abspath $(DENSE_DIR))/review_netlist --netlist $(DENSE_FINAL_NETLIST) \
	    --runs test=branch_latency test=axi_stopped || status=1; \
	$(DENSE_REVIEW) --work $(abspath $(DENSE_DIR))/review_misses \
	    --runs test=axi_same_step test=axi_stopped_busy || status=1; \
	exit $$status

dense-router-drc: dense
	$(MAKE) --no-print-directory router-drc DRC_DB=$(DENSE_RESULTS)/6_final.odb DRC_OUT=$(DENSE_DIR)/router_drc

dense-feed-points: dense
	python3 scripts/feed_points.py signoff/isq_dense.bumps.toml $(DENSE_RESULTS)/bumps.toml

dense-pictures: dense
	$(DENSE_MAKE) pictures

dense-ir-margin:
	$(MAKE) --no-print-directory ir-margin CHECK_REPORT=$(BUILD)/signoff/isq_dense/report.json
