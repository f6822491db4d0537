# Hold and setup slack of every register and SRAM input of one stage's database, on
# the global routes' estimate or on an extracted SPEF, for flow/hold_correlation.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DUMP_ODB) $::env(DUMP_SDC)
set_propagated_clock [all_clocks]
if {$::env(DUMP_SPEF) eq ""} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(DUMP_SPEF)
  }
}

set out [open $::env(DUMP_OUT) w]
set ends [concat [all_registers -data_pins] \
  [get_pins -quiet -of_objects [get_cells -hierarchical *u_macro*] -filter "direction == input"]]
foreach pin $ends {
  set slack [get_property $pin slack_min]
  if {$slack ne ""} {
    puts $out "[get_full_name $pin] $slack [get_property $pin slack_max]"
  }
}
close $out
