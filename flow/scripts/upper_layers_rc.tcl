# Resistance of the top metals

# Take M8 and M9 from the kit's extraction rules, since the platform leaves them without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
