# ----------------------------------------------------------------------------
# grt_layers.tcl  Global route capacity by layer
# ----------------------------------------------------------------------------

# With 0.25 on every layer, M2 reached 51% of its capacity against 2% on M5,
# and detailed routing left 14,000 violations after its first pass, most of
# them end-of-line and short markers on M2. Less M2 capacity moves the
# longer wires up to M3 and M4.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
