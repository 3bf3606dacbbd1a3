# ----------------------------------------------------------------------------
# shuf_port.toml  Sign-off configuration of the port partition
# ----------------------------------------------------------------------------
include = "signoff/shuf_port.limits.toml"
design  = "designs/shuf_port.json"

# -D layout=... points a run at an earlier stage's database.
[vars]
layout = "build/shuf_port/final.odb"

[files]
synth = "build/shuf_port/synth.v"
odb   = "$layout"
gds   = "build/shuf_port/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition holds no SRAM, but the top's bench around it does. The kit's
# model ORs each write into the old word, so the project's own stands in.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/shuf_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shuf_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# North ports face the PHY and keep the top's budgets, timed at the pin. The
# south ports meet a register of the top in the north band, about 30 um away,
# so the top's side gets 300 ps of each 1,000 ps cycle and the partition keeps
# the rest.
[[timing.port]]
name     = "rx_data*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.48]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rx_valid*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.48]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "tx_data*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.48]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Synthesis stores the transmit FIFO's eight 128-bit words as two 512-bit
# words, so the netlist's rows[W][128*K+B] holds the RTL's rows[4*W+K][B]. The
# RTL's rows[1] then shares its names with the netlist's rows[1][0:127], which
# hold rows[4], and must not be paired with them by name.
[[retimed]]
registers = ["u_tx.u_queue.rows[1]"]
reason    = "synthesis merged the transmit FIFO's words into two 512-bit words, which moved rows[1] to rows[0][255:128] of the netlist and gave its names to rows[4]"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rxq_free"]
reason = "the receive credit follows the partition's own count of writes, aborts and releases, which a link restart keeps, so rxq_free feeds only an RTL assertion on that count and synthesis drops it"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition needs no test-mode logic, because its clock gates take their test enable from scan_en, and its reset synchronisers and the flops that drive them (writer_rst_n) stay off the chains, so no reset moves in shift while the tester holds the reset pins inactive. The port keeps the interface of the top"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rx_rst_n", "tx_rst_n", "core_rst_n", "writer_rst_n", "u_sync_tx_reset.rst_n", "u_rx.g_reset*.u_sync_write_reset.rst_n"]
reason = "resets in scan shift, where the tester holds the reset pins inactive, and neither a reset synchroniser nor a flop that drives one (writer_rst_n, and at the top the core reset's delivery stages) is on a chain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rx_rst_n", "tx_rst_n"]
reason = "asynchronous link reset pins, each released through a two-stage reset synchroniser in every domain that it clears"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_rx.g_reset*.u_sync_write_reset.stage1", "u_rx.g_reset*.u_sync_write_reset.rst_n"]
reason = "the core reset joined into each lane's write-side reset synchroniser, so that every deskew FIFO is reset from the union of both sides"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["writer_rst_n", "u_sync_tx_reset.rst_n", "u_rx.g_reset*.u_sync_write_reset.rst_n"]
reason = "one side's synchronised reset joined into the other side's reset synchroniser, so that every FIFO between clocks is reset from the union of both sides"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_deskew.write_gray", "*u_deskew.read_gray", "*u_deskew.write_binary[4]", "*u_deskew.read_binary[4]"]
reason = "deskew FIFO write and read pointers, Gray-coded, between each rx_clk and core_clk. The Gray and binary top bits are equal, so synthesis keeps one flop under either name"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_queue.write_gray", "u_tx.u_framer.read_gray"]
reason = "transmit FIFO write and read pointers, Gray-coded, between core_clk and tx_clk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx.u_credit.limit_gray"]
gated_by = ["u_tx.u_framer.link_up"]
reason   = "credit limit, a Gray count that moves at most one step each core cycle. Both stages are cleared synchronously while the tx_clk side sees the link down, because the core's limit falls to 0 some cycles after the link goes down"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_framer.request", "u_tx.u_framer.acknowledge"]
reason = "toggle request and acknowledge of the status word handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx.u_framer.rows_flushed"]
reason = "flush report back to core_clk, a level held until the next session"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.u_framer.word_hold"]
to     = ["u_tx.u_framer.word"]
reason = "status word (state, epoch, echo), held in core_clk until acknowledged and loaded in tx_clk only when the synchronised request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["*u_deskew.memory*"]
reason = "deskew FIFO words, read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.u_queue.rows*", "u_tx.u_queue.end_count"]
reason = "transmit FIFO rows, read after their pointer has crossed, and the accepted end-marker count, loaded only while the transmit side is in reset"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL drives the scan outputs low until then"
