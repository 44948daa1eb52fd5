# Registers of release 2.3 whose next state differs from release 2.2, by fault

# Reset nets taken from the base
reset u_reg_reset

group Register reset after a take: the holding register copies the shadow set once the core can take no set
u_config_cdc.holding*
u_config_cdc.wanted*
u_config_cdc.request*
u_config_cdc.committing*

group Dropped lines of a quiet frame: the merge flags a frame that it closes or retires once quiet
u_merge.line_dropped*
