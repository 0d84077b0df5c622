# Top metal resistance

# Give M8 and M9 the extraction rules' resistance, since the platform leaves it
# at zero and the drop analysis then stops with PSM-0021
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
