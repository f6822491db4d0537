# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# The bumps feed M9 at a 50 um pitch, alternating VDD and VSS, so each rail's
# bumps stand 71 um apart and each carries about 15 mA at the virus estimate of
# 50 mW (71 mA a rail). M8 and M9 straps of 1.6 um at a 6.0 um pitch give each
# rail 27% of both layers. flow/sheet_drop.py takes them as a sheet of 0.4 ohm
# a square, M8 carrying east-west and M9 north-south, with the pads held and the
# macros' own power on top of a uniform load. It gives 7.2 mV on VDD and 6.6 mV
# on VSS, inside the 10 mV that M8 and M9 are given (7.7 mV at a 6.4 um pitch,
# exactly a quarter).
#
# Below M8 the current runs only a few microns to the next via stack. At the
# average load of 3.1 uA/um2 we sum the drop along half a pitch of each layer:
# M1 and M2 rails to the M5 straps every 10.8 um (0.3 mV), M5 to M6 every 5.4 um
# (0.5 mV), M6 to M7 every 10.8 um (0.3 mV) and M7 to M8 every 6.0 um (0.1 mV),
# 1.2 mV in all, which leaves room for twice that under the tag lines within the
# 3 mV given to them. The straps take about 3% of M5, 13% of M6 and 11% of M7.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5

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
