# Instance names of one stage's database, taps, fill and decap left out, for
# flow/stage_counts.py.
read_db $::env(COUNT_DB)
set out [open $::env(COUNT_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  puts $out "[$inst getName] [$master getName]"
}
close $out
