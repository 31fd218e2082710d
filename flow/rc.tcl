# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# at zero, which stops the power grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01

# Estimate clock wires as M5. The platform's clock value (51 ohm/um) is
# almost three times the resistance of the layer the tree is routed on.
set_wire_rc -clock -layer M5
