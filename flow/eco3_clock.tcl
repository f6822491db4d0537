# The AXI4-Lite branch of the clock tree leaves its gate on clk and takes a root of its
# own at the s_axi_aclk pin. The root is a chain of the tree's own buffers, as long as
# it must be for the branch's mean arrival to match clk's at the core registers.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_function.odb
set ::clock_tree_built 1
read_sdc $::env(ECO3_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set corners {slow fast}
set gate_name $::env(ECO3_AXI_GATE)

proc report_step {text} {
  puts "eco3_clock.tcl: $text"
}

# ARRIVALS
# The latency of a clock pin is the midpoint of its early and late arrival of the
# rising edge at a corner.
proc rising_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "eco3_clock.tcl: no rising clock arrival at [get_full_name $pin] at $corner"
}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rising_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The registers behind a clock net, through the tree's buffers and inverters.
proc branch_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
        lappend found $inst
      } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

proc clock_pins {insts} {
  return [lmap inst $insts {get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"}]
}

# THE GATE AND ITS BRANCH
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "eco3_clock.tcl: no clock gate $gate_name in the layout"
}
set branch_net [[$gate findITerm GCLK] getNet]
set clock_net [[$gate findITerm CLK] getNet]
set enable_net [[$gate findITerm ENA] getNet]
set axi_registers [branch_registers $branch_net]
set axi_names [dict create]
foreach inst $axi_registers {
  dict set axi_names [$inst getName] 1
}
set core_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $axi_names [$inst getName]]} {
    lappend core_registers $inst
  }
}
report_step "branch [$branch_net getName]: [llength $axi_registers] registers, [llength $core_registers] registers on the rest of the tree"
set axi_pins [clock_pins $axi_registers]
set core_pins [clock_pins $core_registers]
set gate_output [get_pins -of_objects [get_cells $gate_name] -filter "name == GCLK"]

# TARGET
# Below the gate the branch keeps its buffers, so the root must deliver at the branch
# net what the gate's output delivered, adjusted by the branch's offset from the core
# registers' mean.
estimate_parasitics -placement
set target [dict create]
foreach corner $corners {
  set core [mean_latency $core_pins $corner]
  set axi [mean_latency $axi_pins $corner]
  set at_gate [rising_latency $gate_output $corner]
  dict set target $corner [expr {$at_gate + $core - $axi}]
  report_step [format "%s: core registers %.1f ps, AXI4-Lite registers %.1f ps, gate output %.1f ps, root target %.1f ps" \
    $corner $core $axi $at_gate [dict get $target $corner]]
}

# REMOVE THE GATE
# Its enable logic goes with it where nothing else reads it.
global_route -start_incremental
set touched_nets [list $branch_net $clock_net]
foreach iterm [$gate getITerms] {
  $iterm disconnect
}
set gate_origin [$gate getOrigin]
odb::dbInst_destroy $gate
set swept 0
set candidates [list $enable_net]
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates net]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isFixed] || [string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend candidates [$input getNet]
        lappend touched_nets [$input getNet]
      }
    }
    foreach other [$inst getITerms] {
      $other disconnect
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  odb::dbNet_destroy $net
}
set touched_nets [lmap net $touched_nets {expr {[catch {$net getName}] ? [continue] : $net}}]
report_step "gate $gate_name removed with $swept cells of its enable logic"

# THE PIN
# The enable logic may have taken the pin's input buffer with it. The root then starts
# at the pin itself, and in any case the pin's net only clocks the branch from here on.
set port_net [[$block findBTerm s_axi_aclk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set pin_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getOrigin] start_x start_y
} elseif {[llength $port_loads] == 0} {
  set pin_net $port_net
  set pin_box [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
  set start_x [$pin_box xMin]
  set start_y [$pin_box yMin]
} else {
  error "eco3_clock.tcl: s_axi_aclk still drives [llength $port_loads] loads"
}
set other_loads [lmap iterm [$pin_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $other_loads] > 0} {
  error "eco3_clock.tcl: the pin's net still drives [llength $other_loads] loads"
}
$pin_net setSigType CLOCK
lappend touched_nets $pin_net

# ROOT CHAIN
# The chain runs in a straight line from the pin's buffer to the gate's old place, in
# the buffer cell that drove the gate.
set clock_driver ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_driver [$iterm getInst]
  }
}
if {$clock_driver eq ""} {
  error "eco3_clock.tcl: the gate's clock net has no driver"
}
set root_master [$clock_driver getMaster]
report_step "root cells: [$root_master getName], as the tree's driver of the gate"
lassign $gate_origin end_x end_y

set root_cells {}
set root_nets {}
proc build_chain {count} {
  global block root_master pin_net branch_net root_cells root_nets start_x start_y end_x end_y
  foreach inst $root_cells {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net $root_nets {
    odb::dbNet_destroy $net
  }
  set root_cells {}
  set root_nets {}
  set input $pin_net
  for {set i 1} {$i <= $count} {incr i} {
    set inst [odb::dbInst_create $block $root_master "eco3_axi_root_$i"]
    set fraction [expr {double($i) / $count}]
    $inst setLocation [expr {int($start_x + ($end_x - $start_x) * $fraction)}] \
      [expr {int($start_y + ($end_y - $start_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    if {$i < $count} {
      set output [odb::dbNet_create $block "eco3_axi_root_net_$i"]
      $output setSigType CLOCK
      lappend root_nets $output
    } else {
      set output $branch_net
    }
    [$inst findITerm Y] connect $output
    lappend root_cells $inst
    set input $output
  }
}

# LEGAL PLACE
# Cells of the layout stay where they are; only the root's cells are legalized.
proc legalize {} {
  global block root_cells
  set new [dict create]
  foreach inst $root_cells {
    dict set new $inst 1
  }
  set unlocked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
}

# CHAIN LENGTH
# The slow corner sets the length: each count is placed and timed, and the one closest
# to the target wins. The core registers' mean does not move with the root.
set core_mean [dict create]
foreach corner $corners {
  dict set core_mean $corner [mean_latency $core_pins $corner]
}
proc mismatch {corner} {
  global axi_pins core_mean
  return [expr {[mean_latency $axi_pins $corner] - [dict get $core_mean $corner]}]
}
set best_count 0
set best_error 1e9
set tried [dict create]
set count $::env(ECO3_ROOT_START)
set built 0
while {![dict exists $tried $count] && $count >= 1 && $count <= 40} {
  build_chain $count
  legalize
  set built $count
  estimate_parasitics -placement
  set error [mismatch slow]
  dict set tried $count $error
  report_step [format "root of %d cells: AXI4-Lite registers %+.1f ps from the core registers at slow, %+.1f ps at fast" \
    $count $error [mismatch fast]]
  if {abs($error) < abs($best_error)} {
    set best_error $error
    set best_count $count
  }
  set count [expr {$count + ($error < 0 ? 1 : -1)}]
}
if {$built != $best_count} {
  build_chain $best_count
  legalize
}
report_step "root: $best_count cells"
foreach net $root_nets {
  lappend touched_nets $net
}
lappend touched_nets $branch_net

# ROUTE
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_2_route_eco3_clock_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 0
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
report_step "routed [llength [lsort -unique $touched_nets]] nets, $violations routing violations"

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_clock.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
foreach corner $corners {
  set axi [mean_latency $axi_pins $corner]
  set core [mean_latency $core_pins $corner]
  report_step [format "extracted %s: AXI4-Lite registers %.1f ps, core registers %.1f ps, difference %+.1f ps" \
    $corner $axi $core [expr {$axi - $core}]]
}
check_placement
if {$violations > 0} {
  error "eco3_clock.tcl: $violations routing violations left"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_clock.odb
