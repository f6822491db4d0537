# DESIGN AND CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REPORT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# PORT REGISTERS
# A register is on a port path if an input port reaches its data pin or it reaches an
# output port. The clock, the reset pins (each into its synchronizer, without a port
# budget) and the test pins (held by case analysis) are left out.
set skipped {clk rst_n s_axi_aresetn scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  if {[get_full_name $cell] ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}

# CLOCK ARRIVALS
# The latency of a clock pin is the midpoint of its early and late arrival of the
# rising edge, for each clock that reaches it, at each corner.
proc rising_latencies {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

set latencies {}
set faults {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![dict exists $port_registers [get_full_name $cell]] || [get_property $cell is_macro]} {
    continue
  }
  foreach corner {slow fast} {
    set found [rising_latencies $pin $corner]
    if {[dict size $found] == 0} {
      lappend faults "[get_full_name $pin] has no clock arrival at $corner"
    }
    dict for {clock latency} $found {
      dict lappend latencies [list $clock $corner] $latency
    }
  }
}
if {[dict size $latencies] == 0} {
  lappend faults "no port register found"
}

# The port budgets count from the mean arrival over all registers of the clock, which
# the constraints' own helper gives (budget_ps). off_budget_ps is the largest distance
# of a port register from it.
set out [open $::env(REPORT_OUT) w]
puts $out [format "%-12s %-6s %9s %9s %9s %9s %9s %9s %13s" clock corner registers min_ps mean_ps \
  max_ps skew_ps budget_ps off_budget_ps]
foreach key [lsort [dict keys $latencies]] {
  lassign $key clock corner
  set values [dict get $latencies $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set budget [mean_clock_arrival $clock $corner]
  set off [expr {max($high - $budget, $budget - $low)}]
  puts $out [format "%-12s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %13.1f" $clock $corner \
    [llength $values] $low $mean $high [expr {$high - $low}] $budget $off]
}

# WHOLE TREES
puts $out ""
with_output_to_variable text { report_clock_latency -digits 1 }
puts $out $text
with_output_to_variable text { report_clock_skew -digits 1 }
puts $out $text
close $out

if {[llength $faults] > 0} {
  error "clock_report.tcl: [llength $faults] faults, first: [join [lrange $faults 0 4] {; }]"
}
