# ----------------------------------------------------------------------------
# shuf_func.sdc  Top level, functional mode (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set links {0 1 2 3 4 5 6 7}
set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

foreach link $links {
    create_clock -name p${link}_tx_clk -period 1204.5 [get_ports p${link}_tx_clk]
    foreach lane $lanes {
        create_clock -name p${link}_rx_clk${lane} -period 1204.5 [get_ports p${link}_rx_clk${lane}]
    }
}

set lane_clocks [get_clocks {p*_rx_clk* p*_tx_clk}]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -setup 35 $lane_clocks
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan controls low, so only the capture paths are
# timed. The flow leaves scan_en free (see the scan ports below), so that its
# net gets a buffer tree and the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {p*_rx_data* p*_rx_valid* ring_in*}]

set south_inputs  [get_ports {s_row_tdata* s_row_tvalid s_row_tlast m_distinct_tready m_spill_tready}]
set south_outputs [get_ports {s_row_tready m_distinct_tdata* m_distinct_tvalid m_distinct_tlast m_spill_tdata* m_spill_tvalid m_spill_tlast}]

set_load 4.0  [all_outputs]
set_load 10.0 $south_outputs

# ----------------------------------------------------------------------------
# North edge: lane receive and transmit, at the pins
# ----------------------------------------------------------------------------
foreach link $links {
    foreach lane $lanes {
        set lane_inputs [get_ports [list p${link}_rx_data${lane}* p${link}_rx_valid${lane}]]
        set_input_delay -clock p${link}_rx_clk${lane} -max 480 $lane_inputs
        set_input_delay -clock p${link}_rx_clk${lane} -min 0 $lane_inputs
    }
    set_output_delay -clock p${link}_tx_clk -max 480 [get_ports p${link}_tx_data*]
    set_output_delay -clock p${link}_tx_clk -min 0 [get_ports p${link}_tx_data*]
}

# ----------------------------------------------------------------------------
# South edge: row input, distinct and spill outputs
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 450 $south_inputs
set_input_delay  {*}$core_outside -min 0   $south_inputs
set_output_delay {*}$core_outside -max 450 $south_outputs
set_output_delay {*}$core_outside -min 0   $south_outputs

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000 [get_ports ring_in*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# chain clocks: six for each link, then two core chains and the ring chain
set chain_clocks {}
foreach link $links {
    lappend chain_clocks core_clk p${link}_tx_clk
    foreach lane $lanes {
        lappend chain_clocks p${link}_rx_clk${lane}
    }
}
lappend chain_clocks core_clk core_clk ring_clk

foreach clock [lsort -unique $chain_clocks] {
    set chain_outside($clock) [at_mean_arrival $clock]
}

# Scan enable in the flow: not timed. It changes only between shift and
# capture with the clocks stopped, and a 1 GHz budget on its 28,000 loads
# serves no mode.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0   [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

set chain 0
foreach clock $chain_clocks {
    set_input_delay  {*}$chain_outside($clock) -max 450 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside($clock) -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside($clock) -max 450 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside($clock) -min 0   [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {core_rst_n ring_rst_n p*_rx_rst_n p*_tx_rst_n}]

# Every reset pin is asynchronous and reaches only reset synchronisers, so its
# path is bounded to the first stage without clock latency and has no hold check.
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Crossings: ring and core
# ----------------------------------------------------------------------------
# The request and acknowledge toggles pass two-stage synchronisers, and address,
# write flag and data are held from the toggle until the acknowledge returns.
# Each path is bounded to 800 ps from the launch flop, clock latency excluded,
# and the held words make a hold check meaningless.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Crossings: lane and transmit clocks against the core clock
# ----------------------------------------------------------------------------
# Flat, these paths lie inside the partitions. With the partitions hardened,
# the core reset delivered by the top reaches each partition's lane and
# transmit reset synchronisers through the view's core_rst_n arcs, checked
# against the lane clocks, and the same bound applies there.
# Gray pointers, the credit limit and link state bits pass two-stage
# synchronisers, FIFO words are read only after their pointer has crossed,
# and the delivered reset reaches only reset synchronisers. Each path is
# bounded to 800 ps from the launch flop, clock latency excluded, and has no
# hold check between unrelated clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# The other direction exists only flat: a hardened partition's views give no
# path from a lane clock to the top's core_clk registers.
set partitions [get_cells -quiet -hierarchical -filter "ref_name == shuf_port"]
if {[llength $partitions] && [get_property [lindex $partitions 0] is_hierarchical]} {
    set_max_delay 800 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
    set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
}
