# ----------------------------------------------------------------------------
# cts_repair.tcl  Timing repair against the built clock tree
# ----------------------------------------------------------------------------

# Constraints again, with the tree built
# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands. SDC_FILE is unset by this
# step, so TIMING_SDC names the same file.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose

# SLVT share after the repair
source [file join [file dirname [info script]] vt_limit.tcl]

# Slack and clocks after the repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
