# HAND-OFF VIEWS
# Every view is made from the hand-off copy of the final database, so that a later
# layout run can't mix two layouts in one hand-off. The LEF and the SPEF of each
# corner come from one session, the SDC of each mode from a session with both
# corners loaded, and the Liberty of each corner from a session with only that
# corner's libraries.
HANDOFF_DIR ?= $(BUILD)/handoff
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_SDC_DIR ?= constraints
VIEW_CORES ?= $(FLOW_CORES)
VIEW_DB := $(HANDOFF_DIR)/$(TOP).odb
VIEW_LOGS := $(HANDOFF_DIR)/logs
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.odb .gds .def .v .lef) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef $(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)

# Use: $(call view_session,STEP,LOG,SETTINGS)
define view_session
@mkdir -p $(VIEW_LOGS)
VIEW_STEP=$(1) VIEW_DB=$(VIEW_DB) VIEW_DIR=$(HANDOFF_DIR) $(3) \
$(ROUTER_EXE) -exit -threads $(VIEW_CORES) flow/views.tcl > $(VIEW_LOGS)/$(2).log 2>&1 \
    || { tail -n 20 $(VIEW_LOGS)/$(2).log; exit 1; }
endef

# FINAL LAYOUT
# The database is written by the same stage as the DEF, which stands for it here.
$(VIEW_DB): $(VIEW_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.odb $@

$(addprefix $(HANDOFF_DIR)/$(TOP),.gds .def .v): $(HANDOFF_DIR)/$(TOP).%: $(VIEW_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND PARASITICS
# The kit's extraction rules hold a single model, which the flow's final report also
# extracts with. Both corners therefore take model 0, and their SPEF files agree.
VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_EXTRACTION := slow 0 fast 0

$(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) &: \
    $(VIEW_DB) flow/views.tcl
	$(call view_session,layout,layout,VIEW_RULES=$(VIEW_RULES) VIEW_EXTRACTION='$(VIEW_EXTRACTION)')

# CONSTRAINTS OF EACH MODE
VIEW_BOTH_LIBS := VIEW_LIBS_SLOW='$(VIEW_LIBS_slow)' VIEW_LIBS_FAST='$(VIEW_LIBS_fast)'

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(VIEW_SDC_DIR)/$(TOP)_%.sdc $(VIEW_DB) flow/views.tcl \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
	$(call view_session,constraints,constraints_$*,VIEW_MODE=$* VIEW_SDC=$< $(VIEW_BOTH_LIBS))

# TIMING MODEL OF EACH CORNER
# Timed in the functional mode, from its hand-off SDC without the driving cells.
VIEW_MODEL_SDC := $(VIEW_LOGS)/timing_model.sdc

$(VIEW_MODEL_SDC): $(HANDOFF_DIR)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(VIEW_MODEL_SDC) $(VIEW_DB) flow/views.tcl
	$(call view_session,model,model_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIBS='$(VIEW_LIBS_$*)')

# CHECK
VIEW_TIMER ?= sta
VIEW_CLOCKS ?= clk

.PHONY: check-views
check-views: $(HANDOFF_VIEWS)
	python3 scripts/check_views.py --dir $(HANDOFF_DIR) --top $(TOP) --timer $(VIEW_TIMER) \
	    --slow-libs $(VIEW_LIBS_slow) --fast-libs $(VIEW_LIBS_fast) --clocks $(VIEW_CLOCKS)
