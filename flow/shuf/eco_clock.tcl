# ----------------------------------------------------------------------------
# eco_clock.tcl  SRAM clock pins off gated leaves, routed database
# ----------------------------------------------------------------------------

# post_cts.tcl joins each SRAM clock pin to the leaf of the nearest register,
# and that leaf can sit under a clock gate, which then gates the SRAM's clock
# with an unrelated enable. The pins found there move to the nearest ungated
# leaf, and the nets on both sides are routed again. The database is written
# in place of 5_route.odb, since the extraction and hold steps after it are
# the partition's too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] sram_clock.tcl]

set block  [ord::get_db_block]
set output $::env(RESULTS_DIR)/5_eco_clock.odb
set moves  [sram_clock_moves $block]
puts "eco_clock: [llength $moves] SRAM clock pins on gated leaves"
if {![llength $moves]} {
  orfs_write_db $output
  return
}

# Move and route again
global_route -start_incremental
set nets [dict create]
foreach move $moves {
  lassign $move inst old new
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $new
  puts "eco_clock: [$inst getName]/clk from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$new getName]"
  foreach net [list $old $new] {
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_clock_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
if {![design_is_routed]} {
  error "eco_clock.tcl: nets left unrouted"
}

# Every SRAM ungated
unset -nocomplain ::clock_net_state
set left [sram_clock_moves $block]
if {[llength $left]} {
  error "eco_clock.tcl: [llength $left] SRAM clock pins still on gated leaves"
}
orfs_write_db $output
