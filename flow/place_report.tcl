# PLACED TIMING AND CONGESTION AT THE SLOW CORNER
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_worst_slack -max -digits 1 > $out/worst_slack.rpt
report_tns -digits 1 >> $out/worst_slack.rpt
report_worst_slack -min -digits 1 >> $out/worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {net fanout} \
  -digits 1 > $out/paths.rpt
report_design_area > $out/area.rpt

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
