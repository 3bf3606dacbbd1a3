# ----------------------------------------------------------------------------
# grt.tcl  Global routing layers of the top level
# ----------------------------------------------------------------------------

# Signal nets use M2 to M7. Clock nets that drive no register (the core_clk
# trunk and the tree builder's upper levels) are held to M5 to M7, so that
# the trunk's horizontal runs lie on M6 and its vertical run from the south
# port on M5 or M7, each at the trunk's wide rule (clock_trunk.tcl).
#
# Global routes of T10C's tree on M2 to M7 put the north trunk's 400 um runs
# on M2 at default width (46 ohm/um against about 2.4 on the wide M6), and
# the partition pins read 740 to 850 ps at SS where the tree stage had
# estimated 325 ps. Strips without M2 to M5 capacity along the trunk moved
# only some of its nets, since the router stepped one or two grid cells
# aside. Held to M5 to M7 with the wide rule, every trunk run lay on M6 and
# the pins read 265 to 309 ps. Held to M6 and M7 alone, the tree builder's
# subtree roots had overflowed single grid cells by 180 tracks (run T5).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)

# The SRAMs block M1 to M4, so a net that crosses the SRAM row from east to
# west has only M6 there. In a probe route of T14C's tree (three congestion
# iterations) M6 carried 4 to 8 wires in most 0.57 um grid rows over the
# final set's SRAMs, against 6 tracks after the platform's 25% adjustment,
# and the router took nets round the row's end on M2 and M3 instead: one
# net of 118 um between two pair channels got 393 um of guides and 331 ps of
# wire delay, on the worst setup path (-358.5 ps). M6 over the SRAM row has
# no pins and few vias, so it keeps its full capacity. The same probe with M6
# at full capacity: overflow 83 against 567 after three iterations, setup
# -292.0 ps against -358.5 (TNS -116,537 ps against -209,906), hold -42.4 ps
# (probes T14G and T14H, recorded in runs/T15-top-route.rst).
set_global_routing_layer_adjustment M6 0.0

# The first detailed-route iteration of T15G's global route left 70,392
# violations, 34,299 of them on M2 (eolKeepOut 15,345, Recheck 8,543, Short
# 5,697) and 14,757 on M3, while M5 and M7 carried 183,000 and 37,000 um of
# wire against 507,000 on M2 and 543,000 on M3. The partition, whose M2 had
# the same share at 25% on every layer and left about 14,000 violations after
# the first iteration, routes with less M2 and M3 capacity (grt_layers.tcl);
# its routed P9 left 11,404. Less capacity on M2 and M3 moves the longer
# wires up to M4, M5 and M7. On T15C's tree M2's demand fell by 23% and M4
# and M5 took it up, with no overflow (runs T16A and T16B).
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15
