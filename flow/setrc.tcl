source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform's clock estimate (51 ohm/um) is far above the M5 that the tree
# is routed on, so the clock takes M5's own values.
set_wire_rc -clock -layer M5

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops power analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
