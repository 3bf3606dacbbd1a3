# ----------------------------------------------------------------------------
# clock_wire.tcl  Clock wire model for the tree builder
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, about M2's figure. Clock
# nets are routed on the upper layers, so the tree is sized with the
# resistance of CLOCK_WIRE_LAYER, which keeps buffers fewer and further apart.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
