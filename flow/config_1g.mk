# The 1.0 GHz grade takes release 1.2's settings, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
FLOORPLAN_DATA := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/floorplan
-include $(FLOORPLAN_DATA)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DATA)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DATA)/pins.tcl

# POWER GRID
export PDN_TCL = $(or $(GRADE_PDN_TCL),$(FLOW_SOURCE)/pdn_1g.tcl)

# PINS
# Release 1.2's pins, placed after the first global placement and the scan stitch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/pins_1g.tcl
