# ----------------------------------------------------------------------------
# clock_slack.tcl  Worst and total slack of each clock
# ----------------------------------------------------------------------------

# Run by the flow's 'run' target, so that its corners and libraries are set,
# with SLACK_DB (a database) and SLACK_SDC (the committed constraints).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $::env(SLACK_DB)
read_sdc $::env(SLACK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc group_slack {group side corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

# Path groups are the capture clocks, plus the tool's own for asynchronous
# pins and unclocked path delays.
set groups [lsort [sta::path_group_names]]
puts [format "%-14s %-5s %-6s %10s %12s %8s %8s" group check corner "WNS (ps)" "TNS (ps)" failing endpoints]
foreach group $groups {
  foreach {side corner check} {max slow setup min slow hold min fast hold} {
    lassign [group_slack $group $side $corner] worst total failing count
    if {$worst eq ""} continue
    puts [format "%-14s %-5s %-6s %10.1f %12.1f %8d %8d" $group $check $corner $worst $total $failing $count]
  }
}

report_checks -path_delay max -corner slow -group_path_count 1 -format end -fields {slew cap}
