# Llanrwst-SHUF top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Static drop: 1.5% of the 2% budget at the top, 0.5% inside a partition
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power and static drop at the slow corner, 4 mW for each SRAM
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0

# Clocks
[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "p*_rx_clk*"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "p*_tx_clk"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# North edge: lane interfaces, timed at the pins against each lane clock
[[timing.port]]
name = "p*_rx_data*"
modes = ["func"]
input_ns = [0.0, 0.48]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "p*_rx_valid*"
modes = ["func"]
input_ns = [0.0, 0.48]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "p*_tx_data*"
modes = ["func"]
output_ns = [0.0, 0.48]
against = "pin"
load_ff = 4.0

# South edge: row input, distinct output, spill output
[[timing.port]]
name = "s_row_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "m_distinct_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "m_spill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 4.0

# Clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload through the final set
[[goal]]
figure = "bench_rows_in_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rows_final_per_kcycle"
min = 1000
