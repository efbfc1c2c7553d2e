# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, since the platform leaves it out and the grid analysis then stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, where the router puts the tree's long wires; the platform's clock figure is that of
# the thin lower layers and overstates the tree's delay by about half
set_wire_rc -clock -layer M5
