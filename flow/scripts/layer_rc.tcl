source $::env(PLATFORM_DIR)/setRC.tcl

# the kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# clock nets are routed on M4 and M5 with the tree's non-default rule, far below the platform's 51 ohm/um
set_wire_rc -clock -layer M5
