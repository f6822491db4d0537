source [file join [file dirname [info script]] scan_swap.tcl]

# CROSSING-BUS FENCE
# The bus flops and their clock gate stay inside a box at mid height in the
# channel, so the bus wires run straight from the south pins to the north pins.
source $::env(OBJECTS_DIR)/floorplan/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::bus_fence left bottom right top

set region [odb::dbRegion_create $block crossing_bus]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
set group [odb::dbGroup_create $region crossing_bus]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_xbus* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "floorplan.tcl: no instance under u_xbus for the crossing-bus fence"
}
puts "floorplan.tcl: $members crossing-bus cells fenced in $::bus_fence"

