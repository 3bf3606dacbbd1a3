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

# Endpoints below the hold margin and their total shortfall
proc grt_repair_hold_state {margin} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $margin]
  set short 0.0
  foreach path $paths {
    set short [expr {$short + $margin - [get_property $path slack]}]
  }
  return [list [llength $paths] $short]
}

# repair_timing -hold goes on while each pass inserts a buffer, and counts
# its passes by endpoint. On T15C's global route (runs T16A and T16B) about
# twenty endpoints, the worst u_final.g_port[3].u_link.near_data[96] at
# -8.5 ps, took a buffer in every pass without gaining any slack: once the
# total shortfall had fallen from about 3,250 ps to 155 ps, within the first
# pass over the 746 and 735 short endpoints, it stood still for 200 further
# endpoint repairs, one buffer each, and the command would have gone on to
# its default pass limit. Here each round covers each short endpoint once
# (-max_passes), and the rounds stop once a round gains less than a tenth of
# the shortfall, or after four. What is left goes to the ECO on the routed
# database.
proc grt_repair_hold {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  lassign [grt_repair_hold_state $margin] count short
  for {set round 1} {$count > 0 && $round <= 4} {incr round} {
    repair_timing_helper -hold -max_buffer_percent 10 -max_passes $count
    lassign [grt_repair_hold_state $margin] next_count next_short
    puts [format "grt_repair: hold round %d, %d endpoints %.1f ps short of %s ps, now %d endpoints %.1f ps" \
            $round $count $short $margin $next_count $next_short]
    set gain [expr {$short - $next_short}]
    set count $next_count
    if {$gain < 0.1 * $short} {
      break
    }
    set short $next_short
  }
}

grt_repair_report "before repair"
set grt_repair_start [clock seconds]

global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing_helper -setup
grt_repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
grt_repair_report [format "after repair (%d s)" [expr {[clock seconds] - $grt_repair_start}]]

# The guides that the flow wrote before this hook predate the repair
write_guides $::env(RESULTS_DIR)/route.guide
