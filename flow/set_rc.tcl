# Layer parasitics: the platform's, plus the two supply-only layers

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power analysis (PSM-0021).
# These are the extraction rules' values; no signal routes there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Clock nets mostly run on M5, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer M5
