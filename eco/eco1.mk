# ECO 1
# The frozen RTL and flow stay as release 1.0 built them. The patch in eco/eco1.patch
# is applied to a copy of the sources in build/eco1/src, which is synthesized with the
# same script and settings. The ECO stage then brings the changed logic into the
# routed release 1.0 database (flow/eco.mk).
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_TREES := rtl sim tb model tests/cases constraints design.json
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_STAMP := $(ECO1_DIR)/inputs.sha256
ECO1_CONFIG := signoff/isq_eco1.toml

$(ECO1_STAMP): FORCE
	$(call content_stamp,$(ECO1_PATCH) $(shell git ls-files $(ECO1_TREES)),)

# The copy's design.json names the patched files by their path from the project's
# root, as the sign-off command and our scripts read it from there.
$(ECO1_DESIGN): $(ECO1_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	git ls-files $(ECO1_TREES) | while read -r file; do \
	    mkdir -p $(ECO1_SRC)/$$(dirname $$file); cp $$file $(ECO1_SRC)/$$file; done
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO1_SRC)/design.json $(ECO1_SRC) $@

ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

# The synthesis rule keeps its own content stamp, so it is always asked.
ECO1_SYNTH_VARS = SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES='$(ECO1_RTL_FILES)' \
    CLOCK_GATE_RTL=$(ECO1_SRC)/rtl/isq_clock_gate.sv SYNTH_SDC=$(ECO1_SRC)/constraints/isq_func.sdc

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)

eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth $(ECO1_SYNTH_VARS)

# CHECKS OF THE ECO LAYOUT
# Equivalence of the final ECO netlist with the patched RTL, the hand-off views from
# the ECO database, our own netlist checks, and the review runs: the two that release
# 1.0 missed on the ECO netlist, and those that still miss on the patched RTL.
.PHONY: eco1-equivalence eco1-views eco1-own-checks eco1-review eco1-frozen
# The release's netlists are passed on as they stand here, since the synthesis
# directory of the patched copy would otherwise become the flow's and the ECO's base.
eco1-equivalence: eco1
	$(MAKE) --no-print-directory equivalence EQ_DIR=$(ECO1_DIR)/equivalence EQ_NETLIST=$(ECO_FINAL_NETLIST) \
	    $(ECO1_SYNTH_VARS) FLOW_NETLIST=$(FLOW_NETLIST) ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) \
	    ECO_NETLIST=$(ECO_NETLIST)

eco1-views: eco1
	$(MAKE) --no-print-directory views check-views VIEW_RESULTS=$(ECO_RESULTS) VIEW_SDC_DIR=$(ECO1_SRC)/constraints

eco1-own-checks: eco1
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHECK_DEF=$(ECO_FINAL_DEF) \
	    CHECK_CHAINS=$(ECO_RESULTS)/scan_chains.json

ECO1_REVIEW = DESIGN_JSON=$(ECO1_DESIGN) python3 scripts/review_misses.py --bench $(ECO1_SRC)/tb/isq_review_tb.sv

eco1-review: eco1 $(ECO1_DESIGN)
	status=0; \
	$(ECO1_REVIEW) --work $(abspath $(ECO1_DIR))/review_netlist --netlist $(ECO_FINAL_NETLIST) \
	    --runs test=branch_latency test=axi_stopped || status=1; \
	$(ECO1_REVIEW) --work $(abspath $(ECO1_DIR))/review_misses \
	    --runs test=axi_same_step test=axi_stopped_busy || status=1; \
	exit $$status

# The frozen table of the ECO's sign-off, from the release and ECO layouts. It is
# committed, so a change of the ECO shows as a change of this file.
eco1-frozen: eco1
	python3 scripts/eco_frozen.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --out signoff/isq_eco1.frozen.toml
	git diff --exit-code signoff/isq_eco1.frozen.toml

# PICTURE
# The ECO's cells over the placement, its new flops in the second highlight colour.
ECO1_PICTURE := runs/eco1.png
ECO1_NEW_FLOPS := u_control.u_axi_slave.recorded_* u_control.u_axi_slave.*_recorded* u_control.u_axi_slave.*_confirmed*

$(ECO1_PICTURE): $(ECO_FINAL_DEF) flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO1_DIR))/eco1_full.png \
	PICTURE_PREFIX=eco1_ PICTURE_NEW='$(ECO1_NEW_FLOPS)' PICTURE_LEFS='$(CELL_LEFS)' \
	openroad -no_init -exit flow/eco_picture.tcl > $(ECO1_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/picture.log; exit 1; }
	magick $(ECO1_DIR)/eco1_full.png -resize 800x -colors 16 -strip $@

ECO1_ROUTED_PICTURE := runs/routed_eco1.png
$(ECO1_ROUTED_PICTURE): $(ECO_FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(abspath $(ECO1_DIR))/routed_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/route_picture.tcl > $(ECO1_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/routed_picture.log; exit 1; }
	magick $(ECO1_DIR)/routed_full.png -resize 800x -colors 16 -strip $@

.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE) $(ECO1_ROUTED_PICTURE)
