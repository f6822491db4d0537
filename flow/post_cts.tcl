# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints read from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
source [file join [file dirname [info script]] hold_fix.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK TREE DEF
# The picture of the tree is drawn from it.
write_def $::env(RESULTS_DIR)/4_cts.def
