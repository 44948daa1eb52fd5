# Wire resistance and capacitance for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, well above the 19 ohm/um of M5 where the trunks run.
set_wire_rc -clock -layer M5

# Give M8 and M9 their resistance
# The platform leaves them at zero, which stops the drop analysis once the top has straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
