# Final report preparation

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves it at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
