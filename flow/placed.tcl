# PLACED DESIGN CHECKS
# The placement stops here on an unconstrained endpoint, a macro off the core or
# off the placement grid, or a cell supply pin left unconnected.
set block [ord::get_db_block]
set faults {}

set text [with_output_to_variable report { check_setup -unconstrained_endpoints }]
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $report -> verb count]} {
  lappend faults "$count unconstrained endpoints"
}

set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend faults "macro [$inst getName] is off the site grid"
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins unconnected"
}

if {[llength $faults] > 0} {
  error "placed.tcl: [join $faults {; }]"
}

# PLACED DESIGN
# The DEF carries the layout to the other tools and to the early sign-off run.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
