# PLACE AND ROUTE
# The flow runs in build/flow/orfs with the router as its OpenROAD. Each stage's
# database stays in the results folder, and a stage reruns only when the content
# of its own inputs changed, together with the stages after it.
FLOW_DIR ?= $(BUILD)/flow
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FLOW_WORK := $(FLOW_DIR)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_OBJECTS := $(FLOW_WORK)/objects/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/isq_flow.sdc
FUNC_SDC := constraints/isq_func.sdc
# Runs repeat exactly at a fixed thread count, and the signed-off layout was made with 8.
FLOW_CORES ?= 8
FLOW_SEED ?= 1

# Libraries of the corners that the reports and views time. The macros have a
# typical view only, which both corners take.
FAST_CELL_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_CELL_LIBS))
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIBS)
FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIBS)

PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.json
BUMPS_TOML := signoff/$(TOP).bumps.toml
PLACED_PICTURE := runs/placed.png

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin; the scan flops stay free for resizing.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
    FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
    OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(FLOW_CORES) OR_SEED=$(FLOW_SEED) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT))
ORFS_STAGE = $(ORFS) -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Results of each stage in flow order. A reset removes those of the named stage
# and every later one.
STAGE_RESULTS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
    2_4_floorplan_pdn 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
    3_4_place_resized 3_5_place_dp 3_place 4_1_cts 4_cts 5_1_grt 5_2_route_drt 5_2_route_eco \
    5_2_route 5_3_fillcell 5_route 6_1_fill 6_final
define stage_reset
@echo "rerunning from $(1)"
@mkdir -p $(FLOW_RESULTS)
@cd $(FLOW_RESULTS) && found=0 && for stage in $(STAGE_RESULTS); do \
    if [ $$stage = $(1) ]; then found=1; fi; \
    if [ $$found = 1 ]; then rm -f $$stage.odb $$stage.sdc $$stage.def $$stage.v $$stage.gds $$stage.spef; fi; done
endef

# The sections of flow/config.mk from CLOCK TREE on hold the settings of the stages
# after placement, and each reruns only its own stage and those after it. Comments
# and blank lines rerun nothing.
config_section = $(shell awk '/^\# [A-Z][A-Z ]*$$/ {on = /^\# $(1)$$/} on && NF && !/^\#/' flow/config.mk \
    | sha256sum | cut -c1-16)
PLACE_CONFIG := $(shell awk '/^\# CLOCK TREE$$/ {exit} NF && !/^\#/' flow/config.mk | sha256sum | cut -c1-16)
CTS_CONFIG := $(call config_section,CLOCK TREE)
ROUTE_CONFIG := $(call config_section,ROUTING)
ECO_CONFIG := $(call config_section,HOLD ECO)
FINAL_CONFIG := $(call config_section,FINISH)

# A variant's own configuration and scripts (FLOW_VARIANT_FILES) rerun it whole.
# The thread count is left out, so that a run with more threads reruns nothing.
FLOW_SETTINGS := TOP FLOW_SEED FLOW_DONT_USE ROUTER_VERSION PLACE_CONFIG

# STAGE STAMPS
$(FLOW_STAMPS)/netlist: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(FLOW_NETLIST) $(FLOW_SDC) $(FUNC_SDC) $(FLOW_VARIANT_FILES),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/netlist FORCE
	$(call content_stamp,flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl,$(if $(FLOORPLAN_ARGS),FLOORPLAN_ARGS))

$(FLOW_STAMPS)/tapcell: FORCE
	$(call content_stamp,flow/tapcell.tcl,)

$(FLOW_STAMPS)/pdn: FORCE
	$(call content_stamp,flow/pdn.tcl flow/bumps.tcl,)

$(FLOW_STAMPS)/place: FORCE
	$(call content_stamp,flow/scan_stitch.tcl flow/placed.tcl,)

# NETLIST INTO THE FLOW
# The flow SDC sources the functional one from its own folder, so the results
# folder gets a line that sources it in place rather than a copy.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/netlist
	@mkdir -p $(FLOW_RESULTS)
	$(call stage_reset,1_synth)
	$(ORFS) do-yosys > $(FLOW_DIR)/netlist.log 2>&1 || { tail -n 20 $(FLOW_DIR)/netlist.log; exit 1; }
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	@touch $@

# FLOORPLAN
$(FLOW_OBJECTS)/floorplan/floorplan.mk: $(FLOW_STAMPS)/netlist $(FLOW_STAMPS)/floorplan
	python3 flow/floorplan.py --netlist $(FLOW_NETLIST) --lef $(CELL_LEFS) --out $(@D) $(FLOORPLAN_ARGS)
	$(call stage_reset,2_1_floorplan)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OBJECTS)/floorplan/floorplan.mk \
    $(FLOW_STAMPS)/tapcell $(FLOW_STAMPS)/pdn
	@if [ $(FLOW_STAMPS)/tapcell -nt $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb ]; then \
	    $(MAKE) --no-print-directory flow-reset FLOW_FROM=2_3_floorplan_tapcell; fi
	@if [ $(FLOW_STAMPS)/pdn -nt $(FLOW_RESULTS)/2_4_floorplan_pdn.odb ]; then \
	    $(MAKE) --no-print-directory flow-reset FLOW_FROM=2_4_floorplan_pdn; fi
	$(ORFS_STAGE) floorplan

# PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	@if [ $(FLOW_STAMPS)/place -nt $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb ]; then \
	    $(MAKE) --no-print-directory flow-reset FLOW_FROM=3_1_place_gp_skip_io; fi
	$(ORFS_STAGE) place

$(PLACED_DEF) $(PLACED_NETLIST) $(SCAN_CHAINS) &: $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.def $(PLACED_DEF)
	cp $(FLOW_RESULTS)/3_place.v $(PLACED_NETLIST)
	cp $(FLOW_RESULTS)/scan_chains.json $(SCAN_CHAINS)

# CLOCK TREE
# The stages after placement run the flow's do- steps, which check no dependencies:
# the rules here decide when a stage is stale.
$(FLOW_STAMPS)/cts: FORCE
	$(call content_stamp,flow/cts.tcl flow/post_cts.tcl flow/hold_fix.tcl,CTS_CONFIG)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(call stage_reset,4_1_cts)
	$(ORFS_STAGE) do-cts

# ROUTING
# Global routing is a stage of its own, so that overflow and timing can be judged
# before the detailed route is paid for.
$(FLOW_STAMPS)/route: FORCE
	$(call content_stamp,flow/route.tcl flow/global_route.tcl flow/hold_fix.tcl,ROUTE_CONFIG)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(call stage_reset,5_1_grt)
	$(ORFS_STAGE) do-5_1_grt

# The detailed route is kept as 5_2_route_drt.odb, and the hold ECO on its extracted
# layout writes the 5_2_route.odb that the flow fills and finishes.
$(FLOW_RESULTS)/5_2_route_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(call stage_reset,5_2_route_drt)
	$(ORFS_STAGE) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# HOLD ECO
$(FLOW_STAMPS)/eco: FORCE
	$(call content_stamp,flow/eco_hold.tcl,ECO_CONFIG)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route_drt.odb $(FLOW_STAMPS)/eco
	$(call stage_reset,5_2_route_eco)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_eco \
	    > $(FLOW_DIR)/eco_hold.log 2>&1 || { tail -n 20 $(FLOW_DIR)/eco_hold.log; exit 1; }
	grep '^eco_hold.tcl:' $(FLOW_DIR)/eco_hold.log
	$(ORFS_STAGE) do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
# The final report writes the DEF and the netlist, and the GDS is streamed from that DEF.
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v

$(FLOW_STAMPS)/final: FORCE
	$(call content_stamp,flow/final.tcl flow/final_report.tcl,FINAL_CONFIG)

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) &: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(call stage_reset,6_1_fill)
	$(ORFS_STAGE) do-finish do-gds

# CLOCK REPORT
# Skew and insertion delay at the port registers of each clock, on the final layout
# with its extracted parasitics at each corner.
CLOCK_REPORT := $(FLOW_DIR)/clock_report.rpt
$(CLOCK_REPORT): $(FINAL_DEF) flow/clock_report.tcl $(FUNC_SDC)
	@REPORT_DB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	REPORT_SDC=$(FUNC_SDC) REPORT_OUT=$@.new REPORT_SLOW_LIBS='$(SLOW_LIBS)' \
	REPORT_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ROUTER_EXE) -exit -threads $(FLOW_CORES) flow/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/clock_report.log; exit 1; }
	@mv $@.new $@
	@cat $@

include flow/views.mk

# PLACED REPORTS
# Timed with the functional SDC, which holds scan_en low.
PLACE_REPORTS := $(FLOW_DIR)/place_reports
$(PLACE_REPORTS)/worst_slack.rpt: $(FLOW_RESULTS)/3_place.odb flow/place_report.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(FUNC_SDC) REPORT_DIR=$(@D) \
	REPORT_LIBS='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(ROUTER_EXE) -exit -threads $(FLOW_CORES) flow/place_report.tcl > $(@D)/report.log 2>&1 \
	    || { tail -n 20 $(@D)/report.log; exit 1; }
	@cat $@

# PICTURE AND BUMPS
# OpenROAD draws the placed DEF, and ImageMagick cuts it down to a small PNG.
$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/placed_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	magick $(FLOW_DIR)/placed_full.png -resize 800x -colors 16 -strip $@

# The clock tree is drawn from the DEF that flow/post_cts.tcl writes, the routing
# from the final DEF.
CTS_PICTURE := runs/cts.png
ROUTED_PICTURE := runs/routed.png

$(CTS_PICTURE): $(FLOW_RESULTS)/4_cts.odb flow/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/4_cts.def PICTURE_PNG=$(abspath $(FLOW_DIR))/cts_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/clock_picture.tcl > $(FLOW_DIR)/cts_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/cts_picture.log; exit 1; }
	magick $(FLOW_DIR)/cts_full.png -resize 800x -colors 16 -strip $@

$(ROUTED_PICTURE): $(FINAL_DEF) flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(FLOW_DIR)/routed_full.png \
	PICTURE_LEFS='$(CELL_LEFS)' openroad -no_init -exit flow/route_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/routed_picture.log; exit 1; }
	magick $(FLOW_DIR)/routed_full.png -resize 800x -colors 16 -strip $@

$(BUMPS_TOML): $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/bumps.toml $@

.PHONY: floorplan place place-report picture bumps flow-reset cts global-route route final \
    clock-report views pictures
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF) $(SCAN_CHAINS)

place-report: $(PLACE_REPORTS)/worst_slack.rpt

picture: $(PLACED_PICTURE)

pictures: $(CTS_PICTURE) $(ROUTED_PICTURE)

bumps: $(BUMPS_TOML)

flow-reset:
	$(call stage_reset,$(FLOW_FROM))

cts: $(FLOW_RESULTS)/4_cts.odb

global-route: $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/5_route.odb

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

clock-report: $(CLOCK_REPORT)

views: $(HANDOFF_VIEWS)

# Instances at placement and what the tree, hold repair, hold padding and the ECO add.
.PHONY: stage-counts
stage-counts: $(FLOW_RESULTS)/5_route.odb
	python3 flow/stage_counts.py $(FLOW_RESULTS) --router $(ROUTER_EXE)

# A script of our own in the flow's setting, with the stage's libraries and variables:
# make flow-script SCRIPT=file.tcl LOG=name
flow-script:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(LOG)

# Worst path of the wakeup loop on the final layout.
.PHONY: loop-report
loop-report: $(FINAL_DEF)
	$(MAKE) --no-print-directory flow-script SCRIPT=flow/loop_report.tcl LOG=loop_report \
	    | grep -E 'loop_report.tcl:|Startpoint|Endpoint|slack'

# Hold at every register and SRAM input, the global routes' estimate against the
# extracted final layout.
.PHONY: hold-correlation
hold-correlation: $(FINAL_DEF)
	DUMP_ODB=5_1_grt.odb DUMP_SDC=5_1_grt.sdc DUMP_SPEF= DUMP_OUT=$(abspath $(FLOW_DIR))/hold_estimate.txt \
	    $(MAKE) --no-print-directory flow-script SCRIPT=flow/hold_correlation.tcl LOG=hold_estimate > /dev/null
	DUMP_ODB=6_final.odb DUMP_SDC=6_final.sdc DUMP_SPEF=$(abspath $(FLOW_RESULTS))/6_final.spef \
	    DUMP_OUT=$(abspath $(FLOW_DIR))/hold_extracted.txt \
	    $(MAKE) --no-print-directory flow-script SCRIPT=flow/hold_correlation.tcl LOG=hold_extracted > /dev/null
	python3 flow/hold_correlation.py $(FLOW_DIR)/hold_estimate.txt $(FLOW_DIR)/hold_extracted.txt

include flow/eco.mk
