# ----------------------------------------------------------------------------
# canonicalize.tcl  Partition black boxes without parameters
# ----------------------------------------------------------------------------

# Each partition instance carries the RTL's default DESKEW_DEPTH, which the
# timing tools' netlist reader refuses on a cell that only Liberty describes.
# The top overrides no parameter, so the default stands.
setparam -unset DESKEW_DEPTH t:shuf_port
