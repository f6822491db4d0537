# The 1.0 GHz grade's flow constraints: its functional ones with scan_en free, as in release 1.2.
source [file join [file dirname [info script]] isq_1g_func.sdc]

# SCAN ENABLE
# The flow leaves scan_en free so that repair sees the shift paths (flop to scan input) beside the
# functional ones and fixes their hold, which the shift period does not help. scan_en keeps its
# functional input budget, and test_mode stays low.
unset_case_analysis [get_ports scan_en]

# RESET PINS
# The timer counts an endpoint whose only bound is a set_max_delay from an unclocked port as
# unconstrained. Both reset pins therefore get a zero input delay here, so that the flow can fail on
# any unconstrained endpoint. Their set_max_delay and cut hold check stay as in the functional mode.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock s_axi_aclk 0 [get_ports s_axi_aresetn]
