# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# The bumps feed M9 at a 50 um pitch, alternating VDD and VSS, so each rail's
# bumps stand 71 um apart. M8 and M9 carry no signals. Each rail takes 2.0 um straps
# every 6.25 um with 1.125 um gaps, the top grid of release 1.2: the gaps keep the
# wide-metal spacing rules, and eight pitches span the bump pitch, so every pad of a
# rail lands on its straps at the same phase. The offsets give the strap centres.
#
# Below M8 the current runs only a few microns to the next via stack: M1 and M2
# rails to the M5 straps every 5.4 um, M5 to M6 every 5.4 um, M6 to M7 every
# 5.4 um and M7 to M8 every 4.8 um. M5 every 5.4 um keeps the rails beside the
# payload SRAMs, which start at the macro halo, short. The straps take about 6% of
# M5, 11% of M6 and 20% of M7, the top signal layer.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.875 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.375 -starts_with POWER

# VIAS
# The stock via arrays break the cut spacing of V6 and V8, so those two connections
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PAYLOAD COLUMNS
# Each payload SRAM draws about ten times the logic's power density, so the few vias
# down to it set its drop. Each rail gets a second M7 strap over each macro, midway
# between the core's, and M6 straps at twice the core's density over the macros
# themselves (the payload grid below). The channel between the columns and the logic
# around them keep their M7 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set payloads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend payloads $inst
  }
}
if {[llength $payloads] != 8} {
  error "pdn.tcl: expected 8 payload SRAMs, found [llength $payloads]"
}
set columns {}
foreach inst $payloads {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $core_left}]
  set right [expr {double([$box xMax]) / $dbu - $core_left}]
  for {set strap [expr {int(ceil($left / 5.4))}]} {$strap * 5.4 + 1.632 <= $right} {incr strap} {
    lappend columns $strap
  }
}
foreach strap [lsort -integer -unique $columns] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset [expr {$strap * 5.4}] \
    -number_of_straps 1
}

# SRAM GRIDS
# The macros' supply pins are M4 rails across their full width. M5 straps over each
# macro reach every rail pair and rise to the M6 straps. A macro grid takes the place
# of the core grid on its layers over the macro. Over both kinds of SRAM the M5
# straps stand at twice the core's density and the M6 straps at twice its density and
# width, with their own V6 arrays up to the M7 straps. Without them the core's M6
# straps missed part of each checkpoint SRAM's rails.
define_pdn_grid -name sram -macro -cells {fakeram_32x46} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 0.216
add_pdn_stripe -grid sram -layer M6 -width 0.576 -spacing 0.288 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name payload -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 0.216
add_pdn_stripe -grid payload -layer M6 -width 0.576 -spacing 0.288 -pitch 2.7 -offset 0.6
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078
