# Final report preparation

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves it at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Leave the static drop to the sign-off, which feeds the grid at the supply's bumps. The flow's own
# analysis of the two rails took about half of the closed design's final report and served no decision.
unset -nocomplain ::env(PWR_NETS_VOLTAGES) ::env(GND_NETS_VOLTAGES)
