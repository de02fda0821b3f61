# ROUTING
# Signals use M2 to M6 and the clock M4 to M6. M6 also carries the supply
# straps, which are the bank's supply pins, so nothing is routed above it.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
