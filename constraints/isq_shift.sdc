# TESTER CLOCK
# scan_en holds the AXI4-Lite clock gate open in shift, so its flops take every clk edge and need no
# clock of their own. A plain OpenSTA session leaves them unclocked, because it passes no rising edge
# through a clock gate whose test pin is held high.
create_clock -name clk -period 10000 [get_ports clk]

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
# Every scan flop takes its scan input in shift, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives both resets straight past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# RESET PINS
# rst_n and s_axi_aresetn stay asynchronous in shift, as in func. Every scan flop takes its scan
# input here, so no reset path ends on a captured D pin. Their wires are bounded to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
# Hold is meaningless on an asynchronous pin, and the D pins that it reaches are not captured in shift.
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
