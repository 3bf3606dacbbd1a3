# ----------------------------------------------------------------------------
# grt_repair.tcl  Timing repair with global-route parasitics (POST_GLOBAL_ROUTE_TCL)
# ----------------------------------------------------------------------------

# The flow's own repair at global route (SKIP_INCREMENTAL_REPAIR = 0) starts
# with repair_design over every net, which went at about 400 nets a minute
# on the top (run T12G). This hook repairs only the endpoints that miss:
# setup on the worst TNS_END_PERCENT of them, then hold with buffers, each
# change routed again by the global router's incremental mode. The detailed
# router then routes the hold buffers with everything else, where a hold ECO
# on the routed database would route them in a second pass over the whole
# die (T15G: 25 setup and about 380 hold endpoints short before repair).
#
# The flow has routed globally, set propagated clocks and estimated the
# parasitics from the global route before it sources this file.

proc grt_repair_report {when} {
  puts [format "grt_repair: %s, worst setup %.1f ps, worst hold %.1f ps" $when \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

grt_repair_report "before repair"
set grt_repair_start [clock seconds]

global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
grt_repair_report [format "after repair (%d s)" [expr {[clock seconds] - $grt_repair_start}]]

# The guides that the flow wrote before this hook predate the repair
write_guides $::env(RESULTS_DIR)/route.guide
