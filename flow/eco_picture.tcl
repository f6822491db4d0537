# ECO PICTURE
# The cells that the ECO added, highlighted over the placement, in the smallest window
# that holds them all. New flops keep their register names, so they are found by the
# names that PICTURE_NEW lists.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(PICTURE_PREFIX)* $name]} {
    lappend added $inst
    continue
  }
  foreach pattern $::env(PICTURE_NEW) {
    if {[string match $pattern $name]} {
      lappend added $inst
      break
    }
  }
}
if {[llength $added] == 0} {
  error "eco_picture.tcl: no added cell in $::env(PICTURE_DEF)"
}

set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]

# HIGHLIGHT
# The highlights need the layout viewer, which runs here without a window.
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
proc draw_changes {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  select -name "$::env(PICTURE_PREFIX)*" -type Inst -highlight 0
  foreach pattern $::env(PICTURE_NEW) {
    select -name $pattern -type Inst -highlight 1
  }
  save_image -area $::area -width 1000 $::env(PICTURE_PNG)
}
gui::show draw_changes false
puts "eco_picture.tcl: [llength $added] cells in ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) to ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) um"
