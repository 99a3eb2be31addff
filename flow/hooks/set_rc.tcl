# Platform parasitics, with M8 and M9 from the extraction rules and clock wires on M5

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021) once the top's mesh uses them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M4
# and M5, which have 20 and 19.
set_wire_rc -clock -layer M5
