# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 and
# above. M5's 19 ohm/um keeps the builder from adding levels for wire that is not there.
set_wire_rc -clock -layer M5
