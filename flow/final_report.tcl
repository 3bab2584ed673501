# Resistance of M8 and M9 for the final report

# The platform leaves both at zero, and the drop analysis stops on that (PSM-0021). The values
# are the extraction rules' sheet resistances, as in pdn.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
