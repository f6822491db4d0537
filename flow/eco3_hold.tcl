# Hold repair after the AXI4-Lite root: the crossings between s_axi_aclk and clk first,
# then any register or macro input that the extracted layout still finds short.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_clock.odb
set ::clock_tree_built 1
read_sdc $::env(ECO3_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set hold_margin $::env(ECO3_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

proc report_step {text} {
  puts "eco3_hold.tcl: $text"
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

# The clock of a register pin, by the first clock that its arrival report names.
proc pin_clock {pin} {
  with_output_to_variable text { report_arrival -digits 1 $pin }
  if {[regexp {\((\S+) \^\)} $text -> clock]} {
    return $clock
  }
  return ""
}

# DELAY CELLS
# Cover at the fast corner and cost at the slow one, in ps, as in the release's hold ECO.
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

extract_corners $spef
report_step "start: [worst_slacks]"

# AXI4-LITE REGISTERS
set axi_registers [dict create]
foreach pin [all_registers -clock s_axi_aclk -clock_pins] {
  dict set axi_registers [get_full_name [get_cells -of_objects $pin]] 1
}
report_step "[dict size $axi_registers] registers on s_axi_aclk"

# ROUNDS
# A register of s_axi_aclk whose output reaches clk registers short of hold gets its
# delay on its own net, right after it and before the net fans out, because its loads
# in the core (the counters' clear, uop_ready behind hold) have little setup to spare.
# Any other input short of hold gets a delay cell in front of it, as in the release's
# hold ECO, where its setup slack pays.
set inserted 0
set launch_inserted 0
for {set round 1} {$round <= $::env(ECO3_HOLD_ROUNDS)} {incr round} {
  set launch {}
  set capture {}
  set launched_from [dict create]
  foreach pin [concat [all_registers -data_pins] \
      [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == input"]] {
    set slack_min [get_property $pin slack_min]
    if {$slack_min eq "" || $slack_min >= $hold_margin} {
      continue
    }
    set deficit [expr {$hold_margin - $slack_min}]
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    set start [get_property $path startpoint]
    set start_cell [get_full_name [get_cells -quiet -of_objects $start]]
    set end_cell [get_full_name [get_cells -of_objects $pin]]
    if {$start_cell ne "" && [dict exists $axi_registers $start_cell] && ![dict exists $axi_registers $end_cell]} {
      if {![dict exists $launched_from $start_cell] || [dict get $launched_from $start_cell] < $deficit} {
        dict set launched_from $start_cell $deficit
      }
    } else {
      lappend capture $pin $deficit [get_property $pin slack_max]
    }
  }
  if {[dict size $launched_from] == 0 && [llength $capture] == 0} {
    break
  }

  set chosen_launch {}
  dict for {cell_name deficit} $launched_from {
    set output [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
    set cell [delay_cell $deficit [get_property $output slack_max] $delay_cells]
    if {$cell ne ""} {
      lappend chosen_launch $output $cell
      report_step [format "round %d: %s, %.1f ps short, takes %s" $round $cell_name $deficit $cell]
    } else {
      report_step "round $round: $cell_name is $deficit ps short of hold and its setup pays for no delay cell"
    }
  }
  set chosen_capture {}
  foreach {pin deficit setup_slack} $capture {
    set cell [delay_cell $deficit $setup_slack $delay_cells]
    if {$cell ne ""} {
      lappend chosen_capture $pin $cell
    }
  }
  if {[llength $chosen_launch] == 0 && [llength $chosen_capture] == 0} {
    break
  }

  # Cells that legalization moves lose their wires with the new ones.
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set origins $inst [$inst getOrigin]
  }
  global_route -start_incremental
  set touched {}
  foreach {output cell} $chosen_launch {
    set net [get_nets -of_objects $output]
    set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name eco3_crossing -net_name eco3_crossing]
    lappend touched [$block findInst [get_full_name $buffer]]
    incr launch_inserted
  }
  foreach {pin cell} $chosen_capture {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco3_hold -net_name eco3_hold]
    lappend touched [$block findInst [get_full_name $buffer]]
  }
  foreach inst $touched {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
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
  set drc_report $::env(REPORTS_DIR)/5_2_route_eco3_hold_drc.rpt
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 0
  report_step "round $round: [expr {[llength $chosen_launch] / 2}] crossing nets delayed at their launching register,\
[expr {[llength $chosen_capture] / 2}] of [expr {[llength $capture] / 3}] other inputs padded, [llength [lsort -unique $touched]] cells placed or moved"

  extract_corners $spef
  report_step "round $round: [worst_slacks]"
}

# RESULT
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_2_route_eco3_hold_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/5_2_route_eco3_hold_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
report_step "summary: $inserted delay cells, $launch_inserted of them on crossing nets, $violations routing violations"
report_step "summary: [worst_slacks]"
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
check_placement
if {$violations > 0} {
  error "eco3_hold.tcl: $violations routing violations left"
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
