# Llanrwst-SHUF port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Static drop: 0.5% of the 2% budget inside a partition, 1.5% at the top
[limits]
ir_drop_pct = 0.5

[power]
corner = "SS"

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.2045
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]
