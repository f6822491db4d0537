# Functional ECO on the routed layout: the edit of scripts/eco_cones.py is applied, and
# only what it adds is placed, routed and repaired.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set started [clock seconds]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

proc report_step {text} {
  puts "eco_function.tcl: $text"
}

# EXTRACTION
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  set text {}
  foreach side {max min} {
    with_output_to_variable report { report_worst_slack -$side -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $report] -> slack
    lappend text $slack
  }
  return [format "worst setup %s ps, worst hold %s ps" {*}$text]
}

extract_corners $spef
set slacks_before [worst_slacks]
report_step "before: $slacks_before"

# Setup slack of every driver in the release layout, before new loads change it.
set base_slack [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set base_slack $iterm [get_property [sta::db_to_sta_pin $iterm] slack_max]
    }
  }
}

# STARTING PLACEMENT
set origins [dict create]
foreach inst [$block getInsts] {
  dict set origins $inst [list [$inst getOrigin] [$inst getPlacementStatus]]
}
set instances_before [llength [$block getInsts]]

# EDIT
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
source $::env(ECO_EDIT)
set added [dict create]
foreach inst $::eco_cells {
  dict set added $inst 1
}
report_step "edit: [llength $::eco_cells] cells added, [llength $::eco_flops] of them registers,\
[llength [lsort -unique $::eco_released]] nets released"

# NETS THAT CHANGE
# Every net that gains or loses a pin is routed again, so the list grows with each
# step below.
set touched_nets [concat $::eco_nets $::eco_released]
set destroyed [dict create]
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend ::touched_nets $net
    }
  }
}

# CLOCK ROOTS
# A register's clock is the clock gate or port at the root of its clock net, through
# the tree's buffers and inverters.
set roots [dict create]
proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root "none"
  if {[llength [$net getBTerms]] > 0} {
    set root "port [[lindex [$net getBTerms] 0] getName]"
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root "gate [$inst getName]"
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        if {[llength $inputs] == 1} {
          set root [clock_root [lindex $inputs 0]]
        }
      }
    }
  }
  dict set ::roots $net $root
  return $root
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {x y candidates} {
  set best ""
  set best_distance 1e30
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    dict lappend flops_by_root [clock_root $clock] $inst
  }
}

# SCAN CHAINS
set chain_members [dict create]
set chain_index 0
set chains {}
foreach chain $::eco_chains {
  lassign $chain scan_in scan_out clock names
  set members {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_function.tcl: chain flop $name is not in the layout"
    }
    lappend members $inst
    dict set chain_members $inst $chain_index
  }
  lappend chains [list $scan_in $scan_out $clock $members]
  incr chain_index
}

proc chain_net {inst} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set name "$::eco_prefix[string map {\\ {} [ _ ] _ $ _ . _} [$inst getName]]_scan"
    $output connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$output getNet]
}

# The register ahead of which a flop goes, or from which one is taken, gets its scan
# input from the new link; the last register of a chain feeds the scan output's buffer.
proc chain_successor_pin {chain position} {
  lassign $chain scan_in scan_out clock members
  if {$position < [llength $members]} {
    return [[lindex $members $position] findITerm SI]
  }
  set port_net [[[ord::get_db_block] findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  error "eco_function.tcl: no buffer drives $scan_out"
}

proc relink {pin net} {
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $pin disconnect
  }
  $pin connect $net
  lappend ::touched_nets $net
}

# REMOVED REGISTERS
set removed 0
foreach inst $::eco_removed_flops {
  set index [dict get $chain_members $inst]
  set chain [lindex $chains $index]
  set members [lindex $chain 3]
  set position [lsearch -exact $members $inst]
  set previous [[$inst findITerm SI] getNet]
  set members [lreplace $members $position $position]
  lset chains $index 3 $members
  relink [chain_successor_pin [lindex $chains $index] $position] $previous
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend ::eco_released [$iterm getNet]
    }
  }
  touch_inst $inst
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  incr removed
}

# SWEEP
# Cells left without a load go, and then the cells that fed only them. Registers,
# macros, clock gates, the clock tree, taps, fill, cells kept by dont_touch and the
# ports with their buffers stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|TAPCELL|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set swept 0
set candidates $::eco_released
while {[llength $candidates] > 0} {
  set next {}
  foreach net [lsort -unique $candidates] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $added $inst] || ![sweepable $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
      touch_inst $inst
      dict set destroyed $inst 1
      odb::dbInst_destroy $inst
      incr swept
      break
    }
  }
  set candidates $next
}

# Nets left with no pin at all go too.
set emptied 0
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr emptied
  }
}
set touched_nets [lmap net $touched_nets {expr {[dict exists $destroyed $net] ? [continue] : $net}}]
report_step "sweep: $swept cells without a load removed, $removed registers removed, $emptied empty nets deleted"

# FIRST PLACE
# Each new cell starts at the centre of the pins it connects to. Cells that connect only
# to other new cells wait for those, in rounds.
set unplaced $::eco_cells
for {set round 0} {[llength $unplaced] > 0 && $round < 64} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco_function.tcl: [llength $unplaced] new cells connect to nothing placed"
}

# NEW REGISTERS ON THE CLOCK TREE AND IN THE CHAINS
# New registers hang on new leaf buffers, each a copy of the leaf buffer of the nearest
# register of their own clock on the same parent net, with at most leaf_sinks registers,
# so that the existing leaves keep their load and slew. A new register takes its scan
# enable from the nearest register of a chain of its domain, and its place in that chain
# after it, or before it where that one ends the chain.
set leaf_sinks 12
set scan_enable [[$block findBTerm scan_en] getNet]
set new_leaves [dict create]
foreach entry $::eco_flops {
  lassign $entry inst kind source scan_clock
  lassign [centre $inst] x y
  set root "$kind [string map {\\ {}} $source]"
  set same_clock {}
  dict for {flop_root flops} $flops_by_root {
    if {[string map {\\ {}} $flop_root] eq $root} {
      set same_clock $flops
    }
  }
  if {[llength $same_clock] == 0} {
    error "eco_function.tcl: no register of the layout is clocked by $root"
  }
  set neighbour [nearest $x $y $same_clock]
  set leaf [[$neighbour findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || [llength [$leaf_buffer getITerms]] < 2} {
    error "eco_function.tcl: the clock leaf [$leaf getName] of [$neighbour getName] has no buffer"
  }
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  dict lappend new_leaves [list $parent [[$leaf_buffer getMaster] getName]] $inst
}

set leaf_count 0
dict for {key flops} $new_leaves {
  lassign $key parent master
  set ordered [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $flops]
  for {set first 0} {$first < [llength $ordered]} {incr first $leaf_sinks} {
    set group [lrange $ordered $first [expr {$first + $leaf_sinks - 1}]]
    set name "$::eco_prefix[format clkbuf_leaf_%d $leaf_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "$::eco_prefix[format clknet_leaf_%d $leaf_count]"]
    $net setSigType CLOCK
    incr leaf_count
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      [$flop findITerm CLK] connect $net
      lassign [centre $flop] fx fy
      incr sum_x $fx
      incr sum_y $fy
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict set added $buffer 1
    lappend ::eco_cells $buffer
    lappend touched_nets $parent $net
  }
}
report_step "clock: [dict size $new_leaves] parent nets, $leaf_count new leaf buffers for [llength $::eco_flops] registers"

foreach entry $::eco_flops {
  lassign $entry inst kind source scan_clock
  lassign [centre $inst] x y

  set stitched {}
  foreach chain $chains {
    if {[lindex $chain 2] eq $scan_clock} {
      set stitched [concat $stitched [lindex $chain 3]]
    }
  }
  set neighbour [nearest $x $y $stitched]
  set index [dict get $chain_members $neighbour]
  set members [lindex $chains $index 3]
  set position [expr {[lsearch -exact $members $neighbour] + 1}]
  if {$position == [llength $members]} {
    incr position -1
  }
  set successor [chain_successor_pin [lindex $chains $index] $position]
  [$inst findITerm SI] connect [$successor getNet]
  lappend touched_nets [$successor getNet]
  relink $successor [chain_net $inst]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect [expr {$enable ne "NULL" ? $enable : $scan_enable}]
  lappend touched_nets [[$inst findITerm SE] getNet]
  lset chains $index 3 [linsert $members $position $inst]
  dict set chain_members $inst $index
}
global_connect

# LEGAL PLACE
# Every cell that was placed before stays where it is: it is LOCKED while the new
# cells are legalized around it, and PLACED again afterwards. insert_buffer shifts the
# neighbours of the cell it inserts, so they go back to their places first.
proc legalize {} {
  dict for {inst start} $::origins {
    if {![dict exists $::destroyed $inst] && [$inst getOrigin] ne [lindex $start 0]} {
      $inst setOrigin {*}[lindex $start 0]
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # New cells that moved or changed size lose their wires with the rest of the change.
  foreach inst $::eco_cells {
    set place [list [$inst getOrigin] [[$inst getMaster] getName]]
    if {![dict exists $::eco_places $inst] || [dict get $::eco_places $inst] ne $place} {
      touch_inst $inst
      dict set ::eco_places $inst $place
    }
  }
}
set eco_places [dict create]
legalize

proc moved_cells {} {
  set moved {}
  dict for {inst start} $::origins {
    if {![dict exists $::destroyed $inst] && [$inst getOrigin] ne [lindex $start 0]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved] > 0} {
    report_step "moved: [lrange $moved 0 9]"
  }
  return [llength $moved]
}
report_step "place: [llength $::eco_cells] cells placed, [moved_cells] cells of the layout moved"

# ROUTE
# The base layout's own route report may list violations (the supply straps on M8 and
# M9), and only violations beyond those count against the ECO.
proc drc_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
    lappend markers [list [string trim $type] [lsort [string trim $sources]] [string trim $box]]
  }
  return $markers
}
set base_markers [dict create]
foreach marker [drc_markers $::env(RESULTS_DIR)/5_2_route_base_drc.rpt] {
  dict set base_markers $marker 1
}

proc route_touched {label} {
  set nets {}
  foreach net [lsort -unique $::touched_nets] {
    if {[dict exists $::destroyed $net] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_2_route_eco1_drc.rpt
  detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 0
  set found [drc_markers $report]
  set violations 0
  foreach marker $found {
    if {![dict exists $::base_markers $marker]} {
      incr violations
    }
  }
  report_step "$label: [llength $nets] nets routed again, [llength $found] routing violations,\
$violations of them not in the base layout"
  set ::touched_nets {}
  return $violations
}
set violations [route_touched route]

extract_corners $spef
report_step "routed: [worst_slacks]"

# SETUP ON CHANGED PATHS
# Only the ends that the edit rewired and the new registers are judged. If one of them
# misses, repair may resize and buffer the new cells alone: the rest of the layout is
# held by dont_touch meanwhile.
set changed_ends {}
foreach iterm $::eco_endpoints {
  lappend changed_ends [sta::db_to_sta_pin $iterm]
}
foreach entry $::eco_flops {
  lappend changed_ends [sta::db_to_sta_pin [[lindex $entry 0] findITerm D]]
}
proc worst_changed {ends side} {
  set worst 1e30
  foreach pin $ends {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set changed_setup [worst_changed $changed_ends max]
report_step [format "changed paths: worst setup %.1f ps at %d ends" $changed_setup [llength $changed_ends]]

# NEW LOADS ON THE LAYOUT'S NETS
# A new cone that reads an existing net adds its loads to that net, which slows the old
# paths through it and can break the slew limit of a weak driver. Where the driver had
# less than isolate_slack of setup slack in the release, or is of the smallest size and now drives four
# loads or more, the new loads get a buffer of their own, so the old net sees one small
# input instead.
set isolate_slack 120
set isolate_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set new_loads {}
  set load_count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr load_count
      if {[dict exists $added [$iterm getInst]]} {
        lappend new_loads $iterm
      }
    }
  }
  if {$driver eq "" || [dict exists $added [$driver getInst]] || [llength $new_loads] == 0} {
    continue
  }
  set slack [expr {[dict exists $base_slack $driver] ? [dict get $base_slack $driver] : ""}]
  set weak [regexp {x1_|xp[0-9]+_} [[[$driver getInst] getMaster] getName]]
  if {($slack eq "" || $slack >= $isolate_slack) && !($weak && $load_count >= 4)} {
    continue
  }
  set name "$::eco_prefix[format isolate_%d $isolated]"
  set buffer [odb::dbInst_create $block $isolate_cell $name]
  set isolated_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $isolated_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $isolated_net
  }
  # Beside the driver, so that the old net gains little wire.
  $buffer setLocation {*}[centre [$driver getInst]]
  $buffer setPlacementStatus PLACED
  dict set added $buffer 1
  lappend ::eco_cells $buffer
  lappend touched_nets $net $isolated_net
  incr isolated
}
report_step "isolation: new loads of $isolated nets of the layout behind a buffer of their own"

# REPAIR OF THE NEW CELLS
# Synthesis leaves the buffering of wide nets to layout, so the copied cones get the
# flow's slew, capacitance and fanout repair first, then setup repair to the margin.
# Every other cell is dont_touch meanwhile.
set kept {}
foreach inst [$block getInsts] {
  if {![dict exists $added $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set before [llength [$block getInsts]]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before $net 1
}

# For the electrical repair, nets that the layout's own cells drive stay as they are,
# so that no buffer lands on a path that the patch does not change. The repair keeps
# a fifth of the slew and capacitance limits in hand, since sign-off's extraction of
# the routed nets reads up to 15% above the estimate here.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set driver_added 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $added [$iterm getInst]]} {
      set driver_added 1
    }
  }
  if {!$driver_added} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# Setup repair may buffer the layout's nets too, where new loads slow an old path
# that they share, but it still leaves the layout's cells alone. It weighs slack
# against area, and here only a few hundred cells are at stake.
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
foreach inst $kept {
  $inst setDoNotTouch 0
}

# Cells and nets that repair adds take the ECO's prefix too.
foreach inst [$block getInsts] {
  if {![dict exists $origins $inst] && ![dict exists $added $inst]} {
    $inst rename $::eco_prefix[$inst getName]
    dict set added $inst 1
    lappend ::eco_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $nets_before $net] && ![string match $::eco_prefix* [$net getName]]} {
    $net rename $::eco_prefix[$net getName]
  }
}
legalize
set violations [route_touched "repair"]
extract_corners $spef
report_step [format "repair: %d cells added, changed paths now %.1f ps" \
  [expr {[llength [$block getInsts]] - $before}] [worst_changed $changed_ends max]]

# HOLD
# As in the hold ECO of the release: one delay cell in front of each register or macro
# input short of the margin at any corner, if its setup slack pays for it.
set delay_cells {
  10 26 HB1xp67_ASAP7_75t_R
  17 40 HB2xp67_ASAP7_75t_R
  25 56 HB3xp67_ASAP7_75t_R
  33 73 HB4xp67_ASAP7_75t_R
}
proc delay_cell {deficit setup_slack cells} {
  set choice ""
  foreach {cover cost cell} $cells {
    if {$setup_slack < $cost + 10} {
      break
    }
    set choice $cell
    if {$deficit <= $cover} {
      break
    }
  }
  return $choice
}

set padded 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set chosen {}
  set short 0
  set ends [concat [all_registers -data_pins] \
    [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == input"]]
  foreach pin $ends {
    set slack_min [get_property $pin slack_min]
    if {$slack_min eq "" || $slack_min >= $hold_margin} {
      continue
    }
    incr short
    set cell [delay_cell [expr {$hold_margin - $slack_min}] [get_property $pin slack_max] $delay_cells]
    if {$cell ne ""} {
      lappend chosen $pin $cell
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  global_route -start_incremental
  foreach {pin cell} $chosen {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${::eco_prefix}hold \
      -net_name ${::eco_prefix}hold]
    set inst [$block findInst [get_full_name $buffer]]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    dict set added $inst 1
    lappend ::eco_cells $inst
    touch_inst $inst
    incr padded
  }
  legalize
  set violations [route_touched "hold round $round"]
  extract_corners $spef
  report_step "hold round $round: [expr {[llength $chosen] / 2}] of $short pins padded, [worst_slacks]"
}

# RESULT
set instances_after [llength [$block getInsts]]
set cells_added [expr {[llength $::eco_cells]}]
set cells_removed [expr {$swept + $removed}]
report_step "summary: $cells_added cells added ([llength $::eco_flops] registers, $padded delay cells),\
$cells_removed removed, [moved_cells] moved, instances $instances_before to $instances_after"
report_step "summary: before $slacks_before"
report_step "summary: after [worst_slacks], changed paths setup\
[format %.1f [worst_changed $changed_ends max]] ps, hold [format %.1f [worst_changed $changed_ends min]] ps"
report_step "summary: $violations routing violations, [expr {[clock seconds] - $started}] s"
check_placement

# CHAIN LIST
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "\{"
puts $out "  \"generated_by\": \"flow/scan_stitch.tcl\","
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"inverting_stages\": true,"
puts $out "  \"names\": \"as in the Verilog netlist, without the escape\","
puts $out "  \"chains\": \["
set entries {}
foreach chain $chains {
  lassign $chain scan_in scan_out clock members
  set names {}
  foreach inst $members {
    lappend names "\"[string map {\\ {}} [$inst getName]]\""
  }
  lappend entries "    \{\"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\",\
\"clock\": \"$clock\", \"length\": [llength $members],\n     \"flops\": \[[join $names ", "]\]\}"
}
puts $out [join $entries ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

if {$violations > 0} {
  error "eco_function.tcl: $violations routing violations left"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
