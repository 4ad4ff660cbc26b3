# M8 and M9 resistances for the final drop analysis
# The platform leaves both layers without resistance, and the drop analysis
# stops on them. The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
