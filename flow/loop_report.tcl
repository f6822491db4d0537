# Worst path of the wakeup loop, from the entries' request flops back into their
# ready flops, on the final layout at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set sources [get_cells -hierarchical -filter "is_sequential" {*u_entry.ready* *u_entry.valid*}]
set ends [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential" *u_entry.ready*] -filter "direction == input"]
puts "loop_report.tcl: [llength $sources] request flops, [llength $ends] ready flop inputs"
report_checks -from $sources -to $ends -corner slow -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
