# SCAN FLOPS
# Every plain flop becomes the SDFH flop of its drive and flavour. SDFH has only
# QN, like DFFHQN, so the data path keeps its polarity. A DFFHQx4 takes an
# inverter behind its QN. SE goes straight to scan_en here and gets its tree
# when the chains are stitched after the first placement, and SI stays open until then.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> complement drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]

  foreach pin {D CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  if {$complement eq "N"} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
  } else {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavour] "${name}_q_inverter"]
      set complement_net [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $complement_net
      [$inverter findITerm A] connect $complement_net
      [$inverter findITerm Y] connect $output
      incr inverted
    }
  }

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set plain [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
if {$plain != 0} {
  error "scan_swap.tcl: $plain flops left without a scan twin"
}
puts "scan_swap.tcl: $swapped flops swapped to SDFH, $inverted of them behind an inverter"
