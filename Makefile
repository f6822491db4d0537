SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# DESIGN
TOP := isq
ENTRIES ?= 8
THREADS ?= 4
BUILD := build
SIGNOFF_HOME := /opt/signoff
SIGNOFF_CONFIG := signoff/isq.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

# CELLS
# Slow corner in the order LVT, RVT, SLVT. The macros have a typical view only.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := L R SL
SLOW_CELL_LIBS := $(foreach vt,$(VT_ORDER), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_32x46.lib $(LIB_DIR)/fakeregfile_32x46.lib
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# Every flop must have an SDFH scan twin, so DFFHQx4 (Q output), the negative-edge and
# asynchronous flops and the latches are barred besides the platform's own list.
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# SYNTHESIS
# The behavioural clock gate of the RTL is replaced by the kit's ICG cell.
CLOCK_GATE_RTL := rtl/isq_clock_gate.sv
CLOCK_GATE_CELL := flow/cells/isq_clock_gate.v
SYNTH_SOURCES := $(firstword $(RTL_FILES)) $(CLOCK_GATE_CELL) \
    $(filter-out $(firstword $(RTL_FILES)) $(CLOCK_GATE_RTL),$(RTL_FILES))
SYNTH_SDC := constraints/isq_func.sdc
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. The stamp
# holds the settings and a hash of each input, and is rewritten only when that text
# differs, so a stage that depends on it sees a newer file only after a real change.
# Use: $(call content_stamp,FILES,VARIABLE NAMES)
define content_stamp
@mkdir -p $(@D)
@{ $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$(strip $($(name)))';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# The flow comes first: the equivalence check takes its placed netlist.
-include flow/flow.mk
include tools/tools.mk
include scripts/checks.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk
include grade/1g.mk
include dense/dense.mk

# TARGETS
.PHONY: synth equivalence ci signoff clean

synth: $(SYNTH_NETLIST)

equivalence: $(EQ_PASS)

# CI: sign-off groups that need only the sources, the model tests, the flow through
# global placement, equivalence of its netlist, the early sign-off run on the placed
# layout and the floorplan and scan target check.
# The function checks run beside the layout steps. The flow's own make is not
# given a job server, because its stages are not written for parallel make.
ci:
	@mkdir -p $(BUILD)
	$(MAKE) ci-function > $(BUILD)/ci-function.log 2>&1 & function_job=$$!; \
	layout=0; $(MAKE) ci-layout || layout=1; \
	function=0; wait $$function_job || function=1; \
	cat $(BUILD)/ci-function.log; \
	exit $$((layout + function))

# Releases 1.5 and 1.6 take coverage and mutants too, in two jobs beside the others.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function:
	$(MAKE) eco3-source eco4-source
	$(MAKE) eco4-assertion eco4-assertion-release15
	signoff run $(ECO3_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/ci_eco3 \
	    > $(BUILD)/ci-eco3.log 2>&1 & eco3_job=$$!; \
	signoff run $(ECO4_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/ci_eco4 \
	    > $(BUILD)/ci-eco4.log 2>&1 & eco4_job=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 6 --out $(BUILD)/signoff/ci || status=1; \
	$(MAKE) eco1-source || status=1; \
	signoff run $(ECO1_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 6 --out $(BUILD)/signoff/ci_eco1 || status=1; \
	signoff run $(ECO2_CONFIG) --only lock,design --out $(BUILD)/signoff/ci_eco2 || status=1; \
	$(MAKE) 1g-source || status=1; \
	signoff run $(G1_CONFIG) --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci_1g || status=1; \
	$(MAKE) dense-source || status=1; \
	signoff run $(DENSE_CONFIG) --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci_dense || status=1; \
	wait $$eco3_job || status=1; \
	cat $(BUILD)/ci-eco3.log; \
	wait $$eco4_job || status=1; \
	cat $(BUILD)/ci-eco4.log; \
	exit $$status

ci-layout:
	$(MAKE) place
	python3 -m pytest -q tests
	bash tests/assertion/run_flag_assertion.sh
	$(MAKE) own-checks
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# Full run outside CI: release 1.0 to GDS and its sign-off, ECO 1 on its routed
# database, ECO 2 on the filled ECO 1 database with the hand-off views, the 1.0 GHz
# grade and the dense derivative from their RTL with their own views, ECO 3 on the
# filled ECO 2 database and ECO 4 on the filled ECO 3 database with their views,
# equivalence of the final netlists, the sign-off of all seven, the router's own check
# of the ECO 2, grade, derivative, ECO 3 and ECO 4 databases, our own checks of those
# layouts and the review runs.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) place final bumps
	$(MAKE) equivalence EQ_NETLIST=$(FINAL_NETLIST)
	$(MAKE) eco1-synth
	$(MAKE) eco1
	$(MAKE) eco1-equivalence
	$(MAKE) eco2
	$(MAKE) eco2-views
	$(MAKE) eco2-equivalence
	$(MAKE) 1g
	$(MAKE) 1g-views
	$(MAKE) 1g-equivalence
	$(MAKE) dense
	$(MAKE) dense-views
	$(MAKE) dense-equivalence
	$(MAKE) eco3-synth
	$(MAKE) eco3
	$(MAKE) eco3-views
	$(MAKE) eco3-equivalence
	$(MAKE) eco4-synth
	$(MAKE) eco4
	$(MAKE) eco4-views
	$(MAKE) eco4-equivalence
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(G1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(DENSE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO4_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco2-router-drc || status=1; \
	$(MAKE) eco2-supply-check || status=1; \
	$(MAKE) eco2-supply-check-altered || status=1; \
	$(MAKE) eco2-own-checks || status=1; \
	$(MAKE) ir-margin CHECK_REPORT=$(BUILD)/signoff/isq_eco2/report.json || status=1; \
	$(MAKE) 1g-router-drc || status=1; \
	$(MAKE) 1g-feed-points || status=1; \
	$(MAKE) 1g-own-checks || status=1; \
	$(MAKE) 1g-ir-margin || status=1; \
	$(MAKE) dense-router-drc || status=1; \
	$(MAKE) dense-feed-points || status=1; \
	$(MAKE) dense-floorplan-check || status=1; \
	$(MAKE) dense-own-checks || status=1; \
	$(MAKE) dense-ir-margin || status=1; \
	$(MAKE) eco3-router-drc || status=1; \
	$(MAKE) eco3-supply-check || status=1; \
	$(MAKE) eco3-own-checks || status=1; \
	$(MAKE) eco3-tree-arrivals || status=1; \
	$(MAKE) eco3-ir-margin || status=1; \
	$(MAKE) eco4-router-drc || status=1; \
	$(MAKE) eco4-supply-check || status=1; \
	$(MAKE) eco4-own-checks || status=1; \
	$(MAKE) eco4-tree-arrivals || status=1; \
	$(MAKE) eco4-ir-margin || status=1; \
	$(MAKE) eco2-review || status=1; \
	$(MAKE) 1g-review || status=1; \
	$(MAKE) dense-review || status=1; \
	$(MAKE) eco3-review || status=1; \
	$(MAKE) eco4-review || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(FLOW_DIR) $(BUILD)/signoff
