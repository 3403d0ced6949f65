# Unit top power layers

# Give M8 and M9 the resistance of the extraction rules, because the platform
# leaves them at zero and the drop analysis stops with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
