# TOOLS
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
ROUTER_EXE := $(shell command -v laypnr)

# SIMULATION
# The project's own netlist and four-state checks run a file list as
# $(SIM_RUN) -f LIST --top TOP +ARGS.
SIM_RUN := $(SIMULATOR) sim -nospecify --threads 4

# Random register values at the start, for the random-start assertion test, which
# sets SIM_SEED and SIM_RANDOM_PART.
SIM_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module $(SIM_RANDOM_PART)

# A new tool version reruns every stage that it builds.
SYNTH_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE) --version 2>/dev/null)
ROUTER_VERSION := $(shell $(ROUTER_EXE) --version 2>/dev/null)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
SYNTH_LOG := $(SYNTH_DIR)/synth.log
SYNTH_SETTINGS := TOP ENTRIES THREADS SYNTH_EFFORT SYNTH_VERSION SLOW_CELL_LIBS MACRO_LIBS \
    CELL_LEFS WIRE_RC CELL_DONT_USE SYNTH_SOURCES SYNTH_SDC

$(SYNTH_STAMP): FORCE
	$(call content_stamp,$(SYNTH_SOURCES) $(SYNTH_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST) $(SYNTH_DIR)/words.v &: $(SYNTH_STAMP)
	@echo "synthesis of $(TOP), ENTRIES=$(ENTRIES), into $(SYNTH_DIR)"
	@SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_ENTRIES='$(ENTRIES)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_LEFS='$(CELL_LEFS)' SYNTH_WIRE_RC='$(WIRE_RC)' SYNTH_DONT_USE='$(CELL_DONT_USE)' \
	SYNTH_SOURCES='$(SYNTH_SOURCES)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH_LOG) 2>&1 || { tail -n 30 $(SYNTH_LOG); exit 1; }
	@grep -h "FLOW-040\|ERROR" $(SYNTH_LOG) || true

# EQUIVALENCE
EQ_DIR ?= build/eqcheck
EQ_NETLIST ?= $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQ_STAMP := $(EQ_DIR)/inputs.sha256
EQ_PASS := $(EQ_DIR)/pass
EQ_BUDGET ?= 900
# The clock pins of the design; ECO 3 adds s_axi_aclk.
EQ_CLOCKS ?= clk
EQ_SETTINGS := TOP ENTRIES THREADS EQ_BUDGET EQ_CLOCKS EQUIVALENCE_VERSION SYNTH_VERSION SLOW_CELL_LIBS MACRO_LIBS

$(EQ_STAMP): $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQ_NETLIST) $(SYNTH_DIR)/words.v $(CLOCK_GATE_RTL) $(CLOCK_GATE_CELL) tools/eqcheck.py,$(EQ_SETTINGS))

# The golden is the word-level design that synthesis wrote from the RTL with the
# kit clock gate, and a second job proves that gate equal to the RTL one. The scan
# outputs are tied low in the RTL and driven by the chains in the layout, so they
# are compared nowhere, and scan_en is held at 0.
$(EQ_PASS): $(EQ_STAMP)
	@rm -f $@
	python3 tools/eqcheck.py --top $(TOP) --netlist $(EQ_NETLIST) --words $(SYNTH_DIR)/words.v \
	    --work $(EQ_DIR)/run --cell-libs $(SLOW_CELL_LIBS) --macro-libs $(MACRO_LIBS) \
	    --gate-top isq_clock_gate --gate-rtl $(CLOCK_GATE_RTL) --gate-cell $(CLOCK_GATE_CELL) \
	    $(foreach clock,$(EQ_CLOCKS),--clock $(clock)) --constant scan_en=0 --remove-port scan_out --hints $(SYNTH_DIR)/stages \
	    --budget $(EQ_BUDGET) --threads $(THREADS)
	@touch $@

.PHONY: eqcheck
eqcheck: equivalence
