# ECO 3's filled layout without its fill cells, as the base of the repair ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_fill.odb eco3_fill.sdc

set block [ord::get_db_block]
set before [llength [$block getInsts]]
remove_fillers
set after [llength [$block getInsts]]
puts "eco4_base.tcl: [expr {$before - $after}] fill cells removed, $after instances left"

orfs_write_db $::env(RESULTS_DIR)/5_2_route_base.odb
