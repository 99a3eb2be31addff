# Platform parasitics, with M8 and M9 from the extraction rules

# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis (PSM-0021) once the top's mesh uses them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
