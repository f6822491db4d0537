# HOLD LEFT BY REPAIR
# The global routes read some paths a few ps faster than the placement did, and
# repair leaves ends short of the margin again. They get the same buffers as after
# the tree, and the nets that these touch are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] hold_fix.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
