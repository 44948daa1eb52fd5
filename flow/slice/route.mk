# Slice routing settings

export MIN_CLK_ROUTING_LAYER = M4
export SKIP_INCREMENTAL_REPAIR = 0
