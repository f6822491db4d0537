# Hold repair on the routed layout. The estimates of the earlier stages read hold some ps
# apart from the extracted layout, so the earlier stages repair only what they see
# failing, and this stage pads what the extracted layout still misses at any corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# EXTRACTION
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_summary {label} {
  set short 0
  set worst 1e9
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr short
    }
  }
  foreach macro_pin [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == input"] {
    set slack [get_property $macro_pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "eco_hold.tcl: %s: worst register hold %.1f ps, %d register pins below zero" $label $worst $short]
}

extract_corners $spef
hold_summary "routed"
report_worst_slack -min
report_worst_slack -max

# DELAY CELLS
# Each pin short of the margin gets one cell in front of it: the smallest whose delay at
# the fast corner covers the deficit, if the pin's setup slack pays for its delay at the
# slow corner (Liberty, 10 ps input slew, 3 fF). Larger deficits take more rounds.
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

set inserted 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set short {}
  set ends [concat [all_registers -data_pins] \
    [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == input"]]
  foreach pin $ends {
    set slack_min [get_property $pin slack_min]
    if {$slack_min eq "" || $slack_min >= $hold_margin} {
      continue
    }
    lappend short $pin [expr {$hold_margin - $slack_min}] [get_property $pin slack_max]
  }
  if {[llength $short] == 0} {
    break
  }

  set chosen {}
  foreach {pin deficit setup_slack} $short {
    set cell [delay_cell $deficit $setup_slack $delay_cells]
    if {$cell ne ""} {
      lappend chosen $pin $cell
    }
  }
  if {[llength $chosen] == 0} {
    break
  }

  # Cells that legalization moves lose their wires with the new ones.
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set origins $inst [$inst getOrigin]
  }
  global_route -start_incremental
  set touched {}
  foreach {pin cell} $chosen {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold]
    set inst [$block findInst [get_full_name $buffer]]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    lappend touched $inst
    incr inserted
  }
  detailed_placement
  dict for {inst origin} $origins {
    if {[$inst getOrigin] ne $origin} {
      lappend touched $inst
    }
  }
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 0
  puts "eco_hold.tcl: round $round, [expr {[llength $chosen] / 2}] of [expr {[llength $short] / 3}] pins padded, [llength [lsort -unique $touched]] cells placed or moved"

  extract_corners $spef
  hold_summary "round $round"
}

puts "eco_hold.tcl: $inserted delay cells inserted"
report_worst_slack -min
report_worst_slack -max
report_tns -min
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
