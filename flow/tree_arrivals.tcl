# Mean clock arrival of each clock's registers at the slow and fast corners, on a
# finished layout with the parasitics of each corner. Two clocks of a fixed phase must
# reach their registers at about the same time.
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
read_spef -corner slow $::env(REPORT_SLOW_SPEF)
read_spef -corner fast $::env(REPORT_FAST_SPEF)

# ARRIVALS
# The latency of a clock pin is the midpoint of its early and late arrival of the
# rising edge. Macros and clock gates are no registers of the tree.
proc rising_latency {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> found early late] && $found eq $clock} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

set clocks $::env(REPORT_CLOCKS)
set out [open $::env(REPORT_OUT) w]
set faults {}
set means [dict create]
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    lappend faults "no register on $clock"
    continue
  }
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set latency [rising_latency $pin $corner $clock]
      if {$latency eq ""} {
        lappend faults "[get_full_name $pin] has no arrival of $clock at $corner"
        continue
      }
      set sum [expr {$sum + $latency}]
      incr count
    }
    if {$count > 0} {
      dict set means $clock $corner [expr {$sum / $count}]
      puts $out [format "%-12s %-5s %6d registers  mean arrival %7.1f ps" $clock $corner $count [expr {$sum / $count}]]
    }
  }
}

# DIFFERENCE
set bound $::env(REPORT_BOUND)
set first [lindex $clocks 0]
foreach clock [lrange $clocks 1 end] {
  foreach corner {slow fast} {
    if {![dict exists $means $clock $corner] || ![dict exists $means $first $corner]} {
      continue
    }
    set difference [expr {[dict get $means $clock $corner] - [dict get $means $first $corner]}]
    puts $out [format "%-12s %-5s %+7.1f ps from %s (bound %g ps)" $clock $corner $difference $first $bound]
    if {abs($difference) > $bound} {
      lappend faults [format "%s is %+.1f ps from %s at %s" $clock $difference $first $corner]
    }
  }
}
foreach fault $faults {
  puts $out "FAIL  $fault"
}
puts $out [expr {[llength $faults] ? "TREE ARRIVALS FAIL" : "TREE ARRIVALS PASS"}]
close $out
