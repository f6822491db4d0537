# The dense derivative takes release 1.2's settings, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
FLOORPLAN_DATA := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/floorplan
-include $(FLOORPLAN_DATA)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DATA)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DATA)/pins.tcl

# POWER GRID
# The 1.0 GHz grade's grid: release 1.2's straps with M5 and M6 stacks and V6 arrays
# over both SRAM kinds.
export PDN_TCL = $(FLOW_SOURCE)/pdn_1g.tcl

# PINS
# Release 1.2's pins on the shorter die, placed after the first global placement and
# the scan stitch.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/pins_1g.tcl

# PLACEMENT
# Global placement sees about 62% of the rows, where release 1.2's saw 53% at a
# density of 0.60; the same headroom gives 0.70.
export PLACE_DENSITY = 0.70
