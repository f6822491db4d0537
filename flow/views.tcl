# DESIGN
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(VIEW_DIR)
set top [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)

if {$corner eq ""} {
  # ABSTRACT, PARASITICS AND CONSTRAINTS
  # One session without a corner writes the LEF, the SPEF and the constraints as they
  # stand on the built tree, with every port delay against its reference pin.
  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/$top.spef

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/$top.sdc
} else {
  # TIMING MODEL OF ONE CORNER
  # Only this corner's libraries are loaded, so the arcs take its own clock-to-output.
  # The constraints come without set_driving_cell, which would count the input driver
  # into every arc.
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/$top.spef
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
}
