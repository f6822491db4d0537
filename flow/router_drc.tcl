# The detailed router's own check of a finished database over the whole die, fixed
# supply wires included. The marker count is written beside the report, so that a
# report cut short cannot pass for a clean one.
read_db $::env(DRC_DB)
drt::check_drc -output_file $::env(DRC_REPORT)

set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "router_drc.tcl: the check left no marker category"
}
set out [open $::env(DRC_SUMMARY) w]
puts $out "database $::env(DRC_DB)"
puts $out "markers [$category getMarkerCount]"
close $out
