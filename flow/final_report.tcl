# TIMING AT EACH CORNER
# The stock report reads the SPEF once for all corners, which leaves the fast corner's
# hold a few ps off. Each corner reads it again on its own before the figures below.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set out [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -corner $corner -format end -group_path_count 1
    }
    puts $out "$corner $side"
    puts $out $text
  }
}
with_output_to_variable text { report_tns -max }
puts $out $text
with_output_to_variable text { report_tns -min }
puts $out $text
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $out $text
close $out
