# The 1.0 GHz grade: the functional constraints of release 1.2 with the core clock at 1.000 ns, the
# AXI4-Lite clock at 2.000 ns and each port budget the same share of the period, rounded to the
# stricter picosecond. Structure and exceptions are release 1.2's.

# CORE CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# AXI4-LITE CLOCK
# The level of the s_axi_aclk pin opens the clock gate of the AXI4-Lite registers for the clk edges
# at which the pin rises, every second one. Their clock is created at that gate's output as clk
# divided by two, rising with clk, and takes the name of the pin.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_axi_clock*]
if {[llength $axi_gate] != 1} {
    error "isq_func.sdc: expected one clock gate under u_axi_clock, found [llength $axi_gate]"
}
create_generated_clock -name s_axi_aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of the 5% OCV.
set typical_only [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# TEST PINS
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps both reset pins behind their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# uop input and ready, west
set_input_delay {*}$core -max 450 [get_ports {uop_valid* uop_data*}]
set_input_delay {*}$core -min 0 [get_ports {uop_valid* uop_data*}]
set_output_delay {*}$core -max 500 [get_ports uop_ready*]
set_output_delay {*}$core -min 0 [get_ports uop_ready*]

# retire and recovery, west
set_input_delay {*}$core -max 401 [get_ports {retire_* recover_*}]
set_input_delay {*}$core -min 0 [get_ports {retire_* recover_*}]

# issue ports, east
set_output_delay {*}$core -max 500 [get_ports issue_*]
set_output_delay {*}$core -min 0 [get_ports issue_*]

# load return, east
set_input_delay {*}$core -max 549 [get_ports load_*]
set_input_delay {*}$core -min 0 [get_ports load_*]

# crossing bus, south in and north out
set_input_delay {*}$core -max 401 [get_ports xbus_in_*]
set_input_delay {*}$core -min 0 [get_ports xbus_in_*]
set_output_delay {*}$core -max 401 [get_ports xbus_out_*]
set_output_delay {*}$core -min 0 [get_ports xbus_out_*]

# AXI4-Lite clock pin, into the gate's enable and a flop on clk (35% of the clk period)
# The pin changes at a clk rising edge, so its hold check against that same edge must hold.
set_input_delay {*}$core -max 350 [get_ports s_axi_aclk]
set_input_delay {*}$core -min 0 [get_ports s_axi_aclk]

# AXI4-Lite slave, north (35% of 2000 ps)
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 700 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 700 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports, south (30% of the clk period)
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESET PINS
# rst_n and s_axi_aresetn are asynchronous at the pins and reach only the first stage of their
# two-flop synchronizers. Their wires are bounded to one clk period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# Hold is meaningless on an asynchronous pin, which the synchronizer samples at any time.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
