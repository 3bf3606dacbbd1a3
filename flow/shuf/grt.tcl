# ----------------------------------------------------------------------------
# grt.tcl  Global routing layers of the top level
# ----------------------------------------------------------------------------

# Clock nets that drive only buffers, the core_clk trunk and the upper tree
# levels, route on M6 and M7, whose resistance is under two thirds of M5's.
# Leaf nets and signals use M2 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
