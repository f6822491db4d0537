# FUNCTIONAL ECO
# The patched RTL is synthesized with the release's own script (eco/eco1.mk), and the
# cones of the registers, clock gates, macro inputs and ports that it changes are
# copied into the routed layout of the release, which becomes the flow variant eco1.
# The frozen flow then fills, finishes and streams that variant with its own steps.
ECO_NAME := eco1
ECO_NETLIST ?= $(BUILD)/$(ECO_NAME)/synth/$(TOP).v
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
# Registers of the patched netlist that the release lacks must match these names, and
# registers that it drops must match ECO_REMOVED_REGISTERS. ECO_SCOPE names endpoints
# whose changed cones are copied even where simulation finds them equal.
ECO_NEW_REGISTERS ?= u_control.u_axi_slave.*
ECO_REMOVED_REGISTERS ?=
ECO_SCOPE ?=
# Repair of the new cells aims at the slack that the release's worst path has in the
# flow's final report (107.3 ps), so that the change costs the block no setup margin.
ECO_SETUP_MARGIN ?= 110
ECO_BASE_REPORTS ?= $(subst /results/,/reports/,$(ECO_BASE_RESULTS))
# Violations that the base layout's last route left are not counted against the ECO:
# the hold ECO's report where it routed, else the detailed route's.
ECO_BASE_DRC = $(firstword $(wildcard $(ECO_BASE_REPORTS)/5_2_route_eco_drc.rpt) $(ECO_BASE_REPORTS)/5_route_drc.rpt)
ECO_WORK := $(FLOW_DIR)/$(ECO_NAME)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_NAME)
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_SETTINGS := TOP ECO_NEW_REGISTERS ECO_REMOVED_REGISTERS ECO_SCOPE SLOW_CELL_LIBS MACRO_LIBS
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME)
quoted = $(foreach word,$(1),'$(word)')

# The base is the release layout that make builds, unless ECO_BASE_RESULTS points at
# another results folder.
ifeq ($(ECO_BASE_RESULTS),$(FLOW_RESULTS))
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_route.odb ;
endif

# LAYOUT NETLIST
$(ECO_STAMPS)/base: FORCE
	$(call content_stamp,$(ECO_BASE_RESULTS)/5_2_route.odb $(ECO_BASE_RESULTS)/5_1_grt.sdc \
	    $(ECO_BASE_RESULTS)/scan_chains.json $(ECO_BASE_DRC),ROUTER_VERSION)

$(ECO_WORK)/base.v: $(ECO_BASE_RESULTS)/5_2_route.odb $(ECO_STAMPS)/base flow/eco_netlist.tcl
	NETLIST_DB=$(ECO_BASE_RESULTS)/5_2_route.odb NETLIST_OUT=$@.new \
	$(ROUTER_EXE) -exit -no_init -threads $(FLOW_CORES) flow/eco_netlist.tcl > $(ECO_WORK)/base_netlist.log 2>&1 \
	    || { tail -n 20 $(ECO_WORK)/base_netlist.log; exit 1; }
	@mv $@.new $@

# CONES
$(ECO_STAMPS)/cones: FORCE
	$(call content_stamp,$(ECO_BASE_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_SETTINGS))

$(ECO_WORK)/edit.tcl $(ECO_WORK)/plan.json &: $(ECO_WORK)/base.v $(ECO_STAMPS)/cones
	python3 scripts/eco_cones.py --top $(TOP) --base $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) \
	    --database $(ECO_WORK)/base.v --chains $(ECO_BASE_RESULTS)/scan_chains.json \
	    --libs $(SLOW_CELL_LIBS) --macro-libs $(MACRO_LIBS) --prefix $(ECO_NAME)_ \
	    --new-registers $(call quoted,$(ECO_NEW_REGISTERS)) --removed-registers $(call quoted,$(ECO_REMOVED_REGISTERS)) \
	    --scope $(call quoted,$(ECO_SCOPE)) \
	    --plan $(ECO_WORK)/plan.json --edit $(ECO_WORK)/edit.tcl

# ROUTED VARIANT
# The stage reads the base layout as 5_2_route_base.odb of the variant and writes the
# variant's 5_2_route.odb, with the SDC and scan chains that the later steps read.
$(ECO_STAMPS)/stage: FORCE
	$(call content_stamp,flow/eco_function.tcl,ECO_CONFIG ECO_SETUP_MARGIN)

$(ECO_RESULTS)/5_2_route.odb: $(ECO_WORK)/edit.tcl $(ECO_STAMPS)/stage
	@mkdir -p $(ECO_RESULTS)
	cd $(ECO_RESULTS) && rm -f 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*
	cp $(ECO_BASE_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_base.odb
	cp $(ECO_BASE_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(ECO_BASE_DRC) $(ECO_RESULTS)/5_2_route_base_drc.rpt
	ECO_EDIT=$(abspath $(ECO_WORK)/edit.tcl) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco_function.tcl) RUN_LOG_NAME_STEM=5_2_route_$(ECO_NAME) \
	    > $(ECO_WORK)/eco_function.log 2>&1 || { tail -n 20 $(ECO_WORK)/eco_function.log; exit 1; }
	grep '^eco_function.tcl:' $(ECO_WORK)/eco_function.log
	@test -f $@ || { grep -m 5 -i 'error' $(ECO_WORK)/eco_function.log; exit 1; }

# FILL, FINISH AND STREAM
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) &: $(ECO_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ECO_ORFS) do-finish do-gds

.PHONY: eco1-cones eco1-route eco1
eco1-cones: $(ECO_WORK)/edit.tcl

eco1-route: $(ECO_RESULTS)/5_2_route.odb

eco1: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS)
