# ----------------------------------------------------------------------------
# grt.tcl  Global routing layers of the top level
# ----------------------------------------------------------------------------

# Clock nets use every layer. Held to M6 and M7, the tree builder's subtree
# roots overflowed single grid cells by 180 tracks; the trunk keeps its wide
# M6 and M7 rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
