set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_size [expr {max([$core dx], [$core dy])}]

proc scan_net_of_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return [$bterm getNet]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock domain of a flop: the port at the root of its clock, or s_axi_aclk behind
# the AXI clock gate (the SDC's name for that clock).
proc scan_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      if {[string match u_axi_clock* [$inst getName]]} {
        return s_axi_aclk
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1} {
        return "logic:[$inst getName]"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return "deep"
}

# A flop whose D comes from a port through buffers or inverters only, or the
# first stage of a synchronizer.
proc scan_samples_pin {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$cell getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc hilbert_index {order x y} {
  set last [expr {(1 << $order) - 1}]
  set index 0
  for {set step [expr {1 << ($order - 1)}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_curve_key {inst core_left core_bottom core_size} {
  set order 10
  set cells [expr {1 << $order}]
  lassign [$inst getLocation] x y
  set column [expr {min($cells - 1, int(double($x - $core_left) / $core_size * $cells))}]
  set row [expr {min($cells - 1, int(double($y - $core_bottom) / $core_size * $cells))}]
  return [hilbert_index $order [expr {max(0, $column)}] [expr {max(0, $row)}]]
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_domain [$inst findITerm CLK]]
  if {$domain ne "clk" && $domain ne "s_axi_aclk"} {
    error "scan_stitch.tcl: [$inst getName] is clocked from $domain"
  }
  dict lappend domains $domain [list [scan_curve_key $inst $core_left $core_bottom $core_size] $inst]
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}

# CHAIN COUNT BY DOMAIN
# The 16 chains are shared by flop count, and the AXI4-Lite registers behind
# their clock gate get chains of their own.
set counts [dict create]
set given 0
foreach domain [lsort [dict keys $domains]] {
  if {$domain eq "clk"} {
    continue
  }
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $domains $domain]] / $total))}]
  dict set counts $domain $share
  incr given $share
}
dict set counts clk [expr {$chain_count - $given}]

# OLD DRIVERS OF SCAN_OUT
# The RTL ties the scan outputs low; those ties and the buffers between the
# outputs go before the chains drive them.
set dead {}
for {set index 0} {$index < $chain_count} {incr index} {
  set driver [scan_driver [scan_net_of_port $block "scan_out\[$index\]"]]
  if {$driver ne "NULL"} {
    lappend dead [$driver getInst]
  }
}
while {[llength $dead] > 0} {
  set next {}
  foreach inst [lsort -unique $dead] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      error "scan_stitch.tcl: a flop [$inst getName] drives a scan output"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        lappend next [[scan_driver $net] getInst]
      }
    }
  }
  set dead $next
}

# STITCH
# Each domain's flops are taken along a Hilbert curve over the core, which they
# were placed on, and cut into chains of equal length.
set chains {}
set index 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach domain [lsort [dict keys $counts]] {
  set flops {}
  foreach entry [lsort -integer -index 0 [dict get $domains $domain]] {
    lappend flops [lindex $entry 1]
  }
  set count [dict get $counts $domain]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {[llength $chain] == 0} {
      error "scan_stitch.tcl: chain $index of $domain is empty"
    }

    # A chain must not end on a synchronizer's first stage, so the last flop that
    # samples no pin is moved to its end.
    if {[scan_samples_pin [lindex $chain end]]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![scan_samples_pin [lindex $chain $position]]} {
          break
        }
      }
      if {$position < 0} {
        error "scan_stitch.tcl: every flop of chain $index samples a pin"
      }
      set last [lindex $chain $position]
      set chain [concat [lreplace $chain $position $position] [list $last]]
    }

    set previous [scan_net_of_port $block "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$output getNet]
    }

    # The last QN drives scan_out through a buffer, since the output port needs
    # its own net.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [scan_net_of_port $block "scan_out\[$index\]"]
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]

    set names {}
    foreach inst $chain {
      lappend names "\"[string map {\\ {}} [$inst getName]]\""
    }
    lappend chains [list $index $domain [llength $chain] [join $names ", "]]
    incr index
  }
}

# SCAN ENABLE TREE
# Loads are gathered in curve order into groups of at most 24, each under a
# buffer at their centre; the buffers are grouped again until the port drives at
# most 12. The buffers keep dont_touch so the timing-driven placement does not
# remove them.
set scan_enable [scan_net_of_port $block scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [list [scan_curve_key [$iterm getInst] $core_left $core_bottom $core_size] $iterm]
}
set level 0
set tree_buffers 0
set tree_names {}
while {[llength $loads] > 12} {
  set fanout [expr {$level == 0 ? 24 : 12}]
  set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set sorted [lsort -integer -index 0 $loads]
  set loads {}
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
    set group [lrange $sorted $first [expr {$first + $fanout - 1}]]
    set name "scan_enable_buffer_${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend tree_names $name
    lappend loads [list [scan_curve_key $buffer $core_left $core_bottom $core_size] [$buffer findITerm A]]
    incr tree_buffers
  }
  incr level
}
set_dont_touch [get_cells $tree_names]

# The new buffers take their supplies by the grid's global connections.
global_connect

# CHAIN LIST
# SDFH has only QN, so every stage inverts the shifted data.
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "\{"
puts $out "  \"generated_by\": \"flow/scan_stitch.tcl\","
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"inverting_stages\": true,"
puts $out "  \"names\": \"as in the Verilog netlist, without the escape\","
puts $out "  \"chains\": \["
set entries {}
foreach chain $chains {
  lassign $chain index domain length names
  lappend entries "    \{\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\",\
\"clock\": \"$domain\", \"length\": $length,\n     \"flops\": \[$names\]\}"
}
puts $out [join $entries ",\n"]
puts $out "  \]"
puts $out "\}"
close $out

foreach chain $chains {
  lassign $chain index domain length
  puts "scan_stitch.tcl: chain $index on $domain, $length flops"
}
puts "scan_stitch.tcl: $total flops in [llength $chains] chains, scan_en tree of $tree_buffers buffers in $level levels"
