# Resistance of the supply-only layers

# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021).
# Use the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
