# Metal-only ECO of the top grid: the M8 and M9 straps of the routed layout and the
# vias that reach them are drawn anew. Cells, wires and vias up to M7 stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_base.odb 6_1_fill_base.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc report_step {text} {
  puts "eco_grid.tcl: $text"
}

proc microns {value} {
  return [expr {round($value * $::dbu)}]
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# REMOVAL
# Every M8 and M9 shape of the supply nets goes, with the M7-M8 and M8-M9 vias. The
# vias of the old arrays are kept as templates for the new ones.
set templates [dict create]
set removed [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom ni {M7 M8}} {
          continue
        }
        if {![dict exists $templates $bottom] && [$box getBlockVia] ne "NULL"} {
          dict set templates $bottom [$box getBlockVia]
        }
        dict incr removed "via $bottom-$top"
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          continue
        }
        dict incr removed $layer
      }
      odb::dbSBox_destroy $box
    }
  }
}
foreach bottom {M7 M8} {
  if {![dict exists $templates $bottom]} {
    error "eco_grid.tcl: the layout has no generated via from $bottom to take as a template"
  }
}
dict for {kind count} $removed {
  report_step "removed $count $kind shapes"
}

# STRAPS
# TOP_GRID_M8 and TOP_GRID_M9 give the VDD width, the VSS width, the gap and the
# offset of a VDD strap's lower or left edge from the core's edge, in um. VSS follows
# each VDD strap after the gap, and the pair repeats every two widths and two gaps
# both ways, as far as the straps fit inside the core.
proc strap_spans {setting low high} {
  lassign $setting vdd_width vss_width gap offset
  set period [expr {$vdd_width + $vss_width + 2 * $gap}]
  set start [expr {$low + $offset - ceil($offset / $period) * $period}]
  set spans [dict create VDD {} VSS {}]
  for {} {$start < $high} {set start [expr {$start + $period}]} {
    set vss_start [expr {$start + $vdd_width + $gap}]
    if {$start >= $low && $start + $vdd_width <= $high} {
      dict lappend spans VDD [list [microns $start] [microns [expr {$start + $vdd_width}]]]
    }
    if {$vss_start >= $low && $vss_start + $vss_width <= $high} {
      dict lappend spans VSS [list [microns $vss_start] [microns [expr {$vss_start + $vss_width}]]]
    }
  }
  return $spans
}

set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set rows [strap_spans $::env(TOP_GRID_M8) $core_bottom $core_top]
set columns [strap_spans $::env(TOP_GRID_M9) $core_left $core_right]

set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach span [dict get $rows $net_name] {
    lassign $span y0 y1
    odb::dbSBox_create $swire $m8 [$core xMin] $y0 [$core xMax] $y1 STRIPE
  }
  foreach span [dict get $columns $net_name] {
    lassign $span x0 x1
    odb::dbSBox_create $swire $m9 $x0 [$core yMin] $x1 [$core yMax] STRIPE
  }
  report_step "$net_name: [llength [dict get $rows $net_name]] M8 and [llength [dict get $columns $net_name]] M9 straps"
}

# VIAS
# A new array keeps its template's cuts, cut spacing and the enclosure along each
# strap, and fills the crossing across each strap's width. The bottom strap of V7
# (M7) and the top strap of V8 (M9) run upright, so x lies across them.
proc cut_count {width margin cut spacing} {
  return [expr {int(floor(($width - 2 * $margin + $spacing) / double($cut + $spacing)))}]
}

proc crossing_via {bottom width_x width_y} {
  set name "eco2_via_${bottom}_${width_x}_${width_y}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set template [dict get $::templates $bottom]
  set params [$template getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set spacing_x [$params getXCutSpacing]
  set spacing_y [$params getYCutSpacing]
  if {$bottom eq "M7"} {
    set columns [cut_count $width_x [$params getXBottomEnclosure] $cut_x $spacing_x]
    set rows [cut_count $width_y 0 $cut_y $spacing_y]
  } else {
    set columns [cut_count $width_x [$params getXTopEnclosure] $cut_x $spacing_x]
    set rows [cut_count $width_y [$params getYTopEnclosure] $cut_y $spacing_y]
  }
  if {$rows < 2 || $columns < 2} {
    error "eco_grid.tcl: a $bottom crossing of $width_x by $width_y dbu holds $columns by $rows cuts"
  }
  set array_x [expr {$columns * $cut_x + ($columns - 1) * $spacing_x}]
  set array_y [expr {$rows * $cut_y + ($rows - 1) * $spacing_y}]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  if {$bottom eq "M7"} {
    $params setXBottomEnclosure [expr {($width_x - $array_x) / 2}]
    $params setYTopEnclosure [expr {($width_y - $array_y) / 2}]
  } else {
    $params setYBottomEnclosure [expr {($width_y - $array_y) / 2}]
    $params setXTopEnclosure [expr {($width_x - $array_x) / 2}]
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set m7_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach box [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      dict lappend m7_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

foreach net_name {VDD VSS} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set count [dict create V7 0 V8 0 partial 0]
  foreach row [dict get $rows $net_name] {
    lassign $row y0 y1
    foreach column [dict get $columns $net_name] {
      lassign $column x0 x1
      set via [crossing_via M8 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      dict incr count V8
    }
    # An M7 strap that ends inside an M8 strap gets no via there.
    foreach strap [dict get $m7_straps $net_name] {
      lassign $strap x0 bottom x1 top
      if {$bottom > $y1 || $top < $y0} {
        continue
      }
      if {$bottom > $y0 || $top < $y1} {
        dict incr count partial
        continue
      }
      set via [crossing_via M7 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      dict incr count V7
    }
  }
  report_step "$net_name: [dict get $count V7] V7 and [dict get $count V8] V8 arrays,\
    [dict get $count partial] M7 straps ending inside an M8 strap"
}
foreach via [$block getVias] {
  if {[string match eco2_via_* [$via getName]]} {
    set params [$via getViaParams]
    report_step "[$via getName]: [$params getNumCutCols] x [$params getNumCutRows] cuts"
  }
}

# BUMP SOURCES
# The sign-off's feed points move with the M9 and M8 straps under each bump.
source [file join [file dirname [info script]] bumps.tcl]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
report_step "done"
