# ----------------------------------------------------------------------------
# shuf.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/shuf.limits.toml"
design  = "design.json"
patience = 4

# The partition's views come from its own flow; -D port_views=... points a
# run at another copy, such as an early abstract, and -D layout=... at an
# earlier stage's database.
[vars]
port_views = "build/shuf_port/views"
layout     = "build/shuf/final.odb"

[files]
synth = "build/shuf/synth.v"
odb   = "$layout"
gds   = "build/shuf/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs each write into the old word, so the project's own
# model stands in for it.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.v"]

[[macro]]
name = "shuf_port"
lef  = "$port_views/shuf_port.lef"
gds  = "$port_views/shuf_port.gds"
lib  = { slow = "$port_views/shuf_port_SS.lib", typical = "$port_views/shuf_port_TT.lib", fast = "$port_views/shuf_port_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/shuf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shuf_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification budgets the scan ports in no mode and the functional ports
# in functional mode only. Scan ports take the south edge's budget at speed
# and a quarter of the 10 ns period in shift, and the functional ports keep
# their own budgets in shift.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "p*_rx_data*"
modes     = ["shift"]
input_ns  = [0.0, 0.48]

[[timing.port]]
name      = "p*_rx_valid*"
modes     = ["shift"]
input_ns  = [0.0, 0.48]

[[timing.port]]
name      = "p*_tx_data*"
modes     = ["shift"]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "s_row_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "m_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ring_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Shift mode comes first for the resets: the chains hold no synchroniser, and
# the reset pins are only constant there, so the entry stands on its reason.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "ring_rst_n", "p*_rx_rst_n", "p*_tx_rst_n"]
reason = "reset pins in scan shift, where the tester holds them inactive and no reset synchroniser is on a chain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through a two-stage reset synchroniser in every domain that it clears"

[[crossing]]
scheme = "other"
from   = ["p*_rx_rst_n", "p*_tx_rst_n"]
reason = "link reset pins that pass straight to their partition, whose own sign-off judges the reset synchronisers inside"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_toggle", "u_regs.acknowledge_toggle"]
reason = "register request and acknowledge toggles between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data", "u_regs.acknowledge_data"]
reason = "access words held from the request toggle until the acknowledge toggle returns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL drives the scan outputs low until then"
