# ----------------------------------------------------------------------------
# shuf_port_func.sdc  Port partition, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty.

set lane_clocks  {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set all_clocks   [concat core_clk tx_clk $lane_clocks]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Lane and transmit clocks use the fastest period, 830.08 MHz plus 100 ppm.
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name tx_clk   -period 1204.5 [get_ports tx_clk]
foreach clock $lane_clocks {
  create_clock -name $clock -period 1204.5 [get_ports $clock]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks [concat tx_clk $lane_clocks]]
set_clock_uncertainty -hold  10 [get_clocks $all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The PHY drives the lane inputs, the top's buffers drive everything else.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_data* rx_valid*}]

# The PHY input on the north edge, and about 30 um of the top's wiring and a
# register pin on the south edge
set_load 4  [get_ports {tx_data*}]
set_load 10 [get_ports {txq_ready rxq_* stat_* scan_out*}]

# ----------------------------------------------------------------------------
# Lane receive, north edge
# ----------------------------------------------------------------------------
# Timed at the pin against each lane's own clock, as the PHY abuts the edge.
foreach lane {0 1 2 3} {
  set inputs [get_ports [list rx_data$lane* rx_valid$lane]]
  set_input_delay -clock rx_clk$lane -max 480 $inputs
  set_input_delay -clock rx_clk$lane -min 0   $inputs
}

# ----------------------------------------------------------------------------
# Lane transmit, north edge
# ----------------------------------------------------------------------------
set_output_delay -clock tx_clk -max 480 [get_ports {tx_data*}]
set_output_delay -clock tx_clk -min 0   [get_ports {tx_data*}]

# ----------------------------------------------------------------------------
# Core interfaces, south edge
# ----------------------------------------------------------------------------
# Budgets count from the mean core_clk arrival at the partition's registers.
# The top registers every partition port in its north band, so its share of
# a core cycle is one clock-to-output or setup plus about 30 um of wire and a
# buffer, well under 300 ps at SS. The partition keeps the other 670 ps, which
# leaves room for the input and output registers' own fan-in and fan-out.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst_n txq_data* txq_valid rxq_release rxq_free* cfg_*}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0   $core_inputs

set core_outputs [get_ports {txq_ready rxq_data* rxq_valid rxq_commit rxq_abort stat_*}]
set_output_delay {*}$core_outside -max 300 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Each chain's ports are timed against that chain's clock, with the south
# budget of the core interfaces, from the mean arrival as in shift mode.
set chain_clocks [concat core_clk tx_clk $lane_clocks]
foreach clock $chain_clocks chain {0 1 2 3 4 5} {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 300 [get_ports scan_in\[$chain\]]
  set_input_delay  {*}$outside -min 0   [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 300 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0   [get_ports scan_out\[$chain\]]
}

# The implementation flow reads this file with the test controls free, so
# that shift paths also get hold repair. Sign-off's functional mode holds
# them low.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Test controls are low in functional operation
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
  set_input_delay {*}$core_outside -max 300 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_outside -min 0   [get_ports {scan_en scan_mode}]
  # Scan enable: not timed in the flow. It changes only between shift and
  # capture with the clocks stopped, and a 1 GHz budget on its 7,300 loads,
  # bounded again at 800 ps into every other clock, serves no mode.
  set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The link resets only reach reset synchronisers, which release them two
# stages later in each clock. They are bounded like a crossing.
set link_resets [get_ports {rx_rst_n tx_rst_n}]
# Asynchronous link resets: bounded, no hold relation to any clock
set_max_delay 800 -ignore_clock_latency -from $link_resets
# Asynchronous link resets: no hold relation to any clock
set_false_path -hold -from $link_resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Every pair of clocks is asynchronous. Each crossing ends in a synchroniser
# or in a FIFO word that a synchronised Gray pointer qualifies, so only the
# launch-to-capture wire matters. It is held to the specification's 800 ps.
foreach launch $all_clocks {
  foreach capture $all_clocks {
    if {$launch eq $capture} continue
    # Asynchronous crossing: data path bounded to 800 ps
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing: no hold relation between the clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
