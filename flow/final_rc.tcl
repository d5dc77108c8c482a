# Final report resistances

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them at zero, and the power grid analysis of the final report stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
