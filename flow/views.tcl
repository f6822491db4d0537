# DESIGN
set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)

if {$step eq "constraints"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(VIEW_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} elseif {$step eq "model"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set top [[ord::get_db_block] getName]

if {$step eq "layout"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  # PARASITICS OF EACH CORNER
  # VIEW_EXTRACTION pairs each corner with its model in the extraction rules.
  foreach {corner model} $::env(VIEW_EXTRACTION) {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $out/${top}_$corner.spef
  }
}

if {$step eq "constraints"} {
  # CONSTRAINTS OF ONE MODE
  # The mode's SDC is read on the built tree with both corners loaded, so that each
  # port delay takes the register nearest the mean clock arrival at both corners as
  # its reference pin. The written file holds only plain commands on named objects.
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${top}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set file $out/${top}_$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $file

  # The writer names the slow library in set_driving_cell, which a session of the fast
  # corner alone can't find, and gives set_clock_uncertainty a bare name that is also
  # a port (s_axi_aclk). Both are made corner-free and explicit.
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  regsub -all -line {^(set_clock_uncertainty .*) ([A-Za-z_][^\s\[\]{}]*)$} $text {\1 [get_clocks {\2}]} text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {$step eq "model"} {
  # TIMING MODEL OF ONE CORNER
  # Only this corner's libraries are loaded, so the arcs take its own clock-to-output.
  # The constraints come without set_driving_cell, which would count the input driver
  # into every arc.
  set corner $::env(VIEW_CORNER)
  read_spef $out/${top}_$corner.spef
  read_sdc $::env(VIEW_SDC)
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
}
