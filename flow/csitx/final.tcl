# Top final report setup

# Give M8 and M9 their resistance
# The platform leaves it out, and the drop analysis stops without it. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
