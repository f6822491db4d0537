# HOLD LEFT BY REPAIR
# Hold repair stops at many ends below the margin, reporting no room in rows that
# are half empty. Worst are the registers that input ports feed straight from their
# port buffers: that data leaves at the mean clock arrival, and gated branches clock
# some of those registers up to 20 ps later. Each register pin that still misses the
# margin gets a buffer in front of it, round by round, where its setup slack can pay
# for the buffer. The buffers stay out of the crossing-bus fence, which its flops fill.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_reserve 60
set parasitics [expr {[grt::have_routes] ? "-global_routing" : "-placement"}]
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > $setup_reserve} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_port \
      -net_name hold_port]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
  }
  estimate_parasitics $parasitics
  puts "hold_fix.tcl: round $round, [llength $short] register pins buffered"
}
