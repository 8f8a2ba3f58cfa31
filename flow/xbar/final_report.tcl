# Layer resistance for the final report

# Give M8 and M9 the resistance of M7 per square
# The technology has none for them, and the drop analysis of the final report stops on a layer without one.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
