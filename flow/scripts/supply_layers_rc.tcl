# resistance of the supply layers
# The platform gives M8 and M9 no resistance, which stops the power-grid analysis of the final report. The values
# are those of the kit's extraction rules, and only the supply straps use these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
