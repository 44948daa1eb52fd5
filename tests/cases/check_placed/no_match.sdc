# Constraint on a port that the slice lacks

# Time a misspelt port
# Deliberate test fault: seg_pops is no port of the slice, so the check must find that this matches nothing.
set_false_path -from [get_ports seg_pops]
