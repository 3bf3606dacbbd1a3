# ----------------------------------------------------------------------------
# shuf_port_shift.sdc  Port partition, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty.

set lane_clocks  {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set all_clocks   [concat core_clk tx_clk $lane_clocks]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester runs every clock at 10 ns during shift.
foreach clock $all_clocks {
  create_clock -name $clock -period 10000.0 [get_ports $clock]
}

set_clock_uncertainty -setup 35 [get_clocks $all_clocks]
set_clock_uncertainty -hold  10 [get_clocks $all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_data* rx_valid*}]

set_load 4  [get_ports {tx_data*}]
set_load 10 [get_ports {txq_ready rxq_* stat_* scan_out*}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain order: 0 core_clk, 1 tx_clk, 2 to 5 rx_clk0 to rx_clk3. Each chain's
# ports are timed against its own clock, which the tester also drives.
source /opt/signoff/sdc.tcl
foreach clock $all_clocks chain {0 1 2 3 4 5} {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 3000 [get_ports scan_in\[$chain\]]
  set_input_delay  {*}$outside -min 0    [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max 3000 [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0    [get_ports scan_out\[$chain\]]
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The functional ports keep their own clocks and edges at the shift period,
# so that every path into and out of a chain stays timed.
foreach lane {0 1 2 3} {
  set inputs [get_ports [list rx_data$lane* rx_valid$lane]]
  set_input_delay -clock rx_clk$lane -max 480 $inputs
  set_input_delay -clock rx_clk$lane -min 0   $inputs
}
set_output_delay -clock tx_clk -max 480 [get_ports {tx_data*}]
set_output_delay -clock tx_clk -min 0   [get_ports {tx_data*}]

set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n txq_data* txq_valid rxq_release rxq_free* cfg_*}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0   $core_inputs
set core_outputs [get_ports {txq_ready rxq_data* rxq_valid rxq_commit rxq_abort stat_*}]
set_output_delay {*}$core_outside -max 300 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set link_resets [get_ports {rx_rst_n tx_rst_n}]
# Asynchronous link resets: bounded, no hold relation to any clock
set_max_delay 800 -ignore_clock_latency -from $link_resets
# Asynchronous link resets: no hold relation to any clock
set_false_path -hold -from $link_resets

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Chains never mix clocks, so the only paths between clocks are the
# functional crossings. The tester's clocks are not phase-aligned to each
# other, so the crossings keep the functional mode's bound.
foreach launch $all_clocks {
  foreach capture $all_clocks {
    if {$launch eq $capture} continue
    # Asynchronous crossing: data path bounded to 800 ps
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous crossing: no hold relation between the clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
