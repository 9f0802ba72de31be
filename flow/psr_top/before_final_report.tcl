# Final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
