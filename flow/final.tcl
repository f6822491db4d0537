# STRAP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the
# final report. These are the extraction rules' values in ohm/um.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
