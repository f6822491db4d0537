# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# The bumps feed M9 at a 50 um pitch, alternating VDD and VSS, so each rail's
# bumps stand 71 um apart. M8 and M9 carry no signals, so each rail takes 2.0 um
# straps at a 4.8 um pitch, 42% of both layers (2.0 um is the widest strap the
# layers allow). The first grid gave each rail 27% of M8 and M9 and M7 straps
# every 10.8 um, and sign-off measured 33.5 mV of drop on the virus workload at
# the payload SRAMs (runs/ir_1.rst). The wider straps and M7 every 5.4 um took it
# to 21 mV.
#
# Below M8 the current runs only a few microns to the next via stack: M1 and M2
# rails to the M5 straps every 10.8 um, M5 to M6 every 5.4 um, M6 to M7 every
# 5.4 um and M7 to M8 every 4.8 um. The straps take about 3% of M5, 11% of M6 and
# 20% of M7, the top signal layer.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 4.8 -offset 1.2

# VIAS
# The stock via arrays break the cut spacing of V6 and V8, so those two connections
# get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The macros' supply pins are M4 rails across their full width. M5 straps every
# 1.536 um over each macro reach every rail pair and rise to the core grid's M6.
define_pdn_grid -name sram -macro -cells {fakeram_32x46 fakeregfile_32x46} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.536 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
