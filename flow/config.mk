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

# CLOCK TREE
# flow/cts.tcl sets the clock wire estimate, and flow/post_cts.tcl reads the
# constraints against the built tree (CLOCK_TREE_SDC) and repairs setup and hold at
# both corners. The macros stay on the tree builder's own branches, which clock them
# within the arrivals of the flops around them.
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/post_cts.tcl
export CLOCK_TREE_SDC = $(FLOW_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters of 24 flops within 40 um keep the leaf buffers among the array's
# flops. Without a skew limit the builder spends skew on timing, while sign-off
# holds the port registers close to their mean arrival.
export CTS_ARGS = -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 25
# Hold is repaired only where the estimates show a miss. The extracted layout reads
# hold within -5.5 and +6.9 ps of the global routes' estimate at 98% of the ends (the
# base layout of runs/hold_eco_1.rst), so the last padding waits for the HOLD ECO below.
export HOLD_SLACK_MARGIN = 0
# Repair works on setup until 80 ps are left at the estimates. With no margin, the third
# power grid's straps cost the slow corner 20 to 40 ps after routing, and the worst
# path then read 48 ps where the second grid's had read 65 (runs/ir_2.rst).
export SETUP_SLACK_MARGIN = 80

# ROUTING
# Signals route on M2 to M7 (M1 holds the cell pins and rails) and the clock on M4
# to M7, as the ROUTING LAYERS above set. M8 and M9 carry only the supply straps.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/global_route.tcl

# HOLD ECO
# flow/eco_hold.tcl pads the register and SRAM inputs that the extracted, routed layout
# still shows below this margin at any corner, and routes them. The margin covers the
# difference between the flow's extraction and sign-off's timing at the fast corner.
export ECO_HOLD_MARGIN = 2
export ECO_HOLD_ROUNDS = 3

# FINISH
# The final report extracts the routed layout and runs the flow's own drop analysis,
# which needs a resistance on every strap layer (flow/final.tcl). flow/final_report.tcl
# then times each corner on its own SPEF reading. The macros have no layout in the kit,
# so the GDS merge leaves them empty.
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SOURCE)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
