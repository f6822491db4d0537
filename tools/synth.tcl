set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# Standard cells in Vt order (LVT, RVT, SLVT), macros last since the first file sets the units.
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# CELL CHOICE
# Every flop must have an SDFH scan twin for the swap after the floorplan, so the
# negative-edge, asynchronous and Q-output flops and the latches are barred.
# Clock gates come only from the RTL wrapper, never from inference.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $env(SYNTH_THREADS)

# SOURCES
# Values that the RTL leaves open (reads past the end of an array) are fixed as the
# design is read, so that the word-level reference below holds no x.
read_rtl -undefined fixed -top $top -parameter ENTRIES=$env(SYNTH_ENTRIES) {*}$env(SYNTH_SOURCES)

# REGISTERS
# The sign-off rtl check pairs registers by name, so none is joined, dropped for a
# constant value or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] == 0} {
  error "no kit clock gate in the design: the stand-in for isq_clock_gate was not read"
}
set_dont_touch $clock_gates

# BUILD
# The stages and the word-level design guide and serve the equivalence check.
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages -words $out/words.v

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
