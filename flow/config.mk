FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = isq
export DESIGN_NICKNAME = isq
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
# FLOW_NETLIST and FLOW_SDC come from flow/flow.mk.
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
# LVT first: it gives the flops, the clock buffers, taps, ties and fillers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# flow/floorplan.py writes the outline and the macro, pin, fence and bump
# positions into the objects folder before the floorplan stage runs.
FLOORPLAN_DATA := $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/floorplan
-include $(FLOORPLAN_DATA)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DATA)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DATA)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SOURCE)/tapcell.tcl
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SOURCE)/bumps.tcl

# PINS
# Pins go on M4 at the west and east edges and on M5 and M7 at the north and
# south edges, where the crossing bus needs two layers to fit its channel.
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/placed.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
