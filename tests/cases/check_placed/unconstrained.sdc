# Output without a delay

# Drop the budget of rc_valid
# Deliberate test fault: the output is left unconstrained, which the check must find in every mode.
unset_output_delay -clock clk_core [get_ports rc_valid]
