# The chains are stitched by location as in release 1.2. The pins then take release
# 1.2's boxes, read from its placed layout, and are fixed, so that the flow's pin
# placer leaves them there.
source [file join [file dirname [info script]] scan_stitch.tcl]

# RELEASE PINS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set boxes [open $::env(GRADE_PINS)]
while {[gets $boxes line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins_1g.tcl: no port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
close $boxes

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins_1g.tcl: $unplaced pins have no box in $::env(GRADE_PINS)"
}
puts "pins_1g.tcl: every pin placed as in $::env(GRADE_PINS)"
