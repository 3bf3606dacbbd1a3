# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the hierarchy, flat
# ----------------------------------------------------------------------------

# Run under sta with the flat inputs of read_design.tcl. The exit status is 1
# on negative slack (setup at SS, hold at SS and FF) and on anything that
# can't run.

set check flat_timing

if {[catch {

source [file join [file dirname [info script]] read_design.tcl]
if {$level ne "flat"} {
  stop "flat timing needs the top and partition netlists, not a database"
}

# ----------------------------------------------------------------------------
# Slack by clock group
# ----------------------------------------------------------------------------
# Path groups are the capture clocks, plus the tool's own for path delays and
# asynchronous pins. The lane clocks of all partitions make one group each
# for receive and transmit.
proc family {group} {
  regsub {^p\d+_} $group {p*_} group
  regsub {rx_clk\d+$} $group {rx_clk*} group
  return $group
}

set groups [sta::path_group_names]
if {![llength $groups]} {
  stop "no path groups, so nothing is timed"
}
set worst [dict create]
foreach group $groups {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set failing [llength $paths]
    if {!$failing} {
      set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
      if {![llength $paths]} continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set ends  "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    set clock $group
    set key   [list [family $group] $check]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] old_slack old_clock old_failing old_ends
      incr failing $old_failing
      if {$old_slack <= $slack} {
        set slack $old_slack
        set clock $old_clock
        set ends  $old_ends
      }
    }
    dict set worst $key [list $slack $clock $failing $ends]
  }
}
foreach family {core_clk p*_rx_clk* p*_tx_clk} {
  if {![dict exists $worst [list $family setup]]} {
    stop "no timed paths captured by $family"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set misses 0
set worst_paths {}
puts ""
puts [format "%-14s %-6s %-6s %-16s %10s %8s  %s" group check corner "worst clock" "WNS (ps)" failing result]
foreach key [lsort [dict keys $worst]] {
  lassign $key group check
  lassign [dict get $worst $key] slack clock failing ends
  set judged [expr {$check eq "hold" || $corner eq "SS"}]
  set result [expr {!$judged ? "not judged" : ($slack < 0 ? "FAIL" : "ok")}]
  if {$judged && $slack < 0} {
    incr misses
    lappend worst_paths "$group $check: $ends"
  }
  puts [format "%-14s %-6s %-6s %-16s %10.1f %8d  %s" $group $check $corner $clock $slack $failing $result]
}
puts ""
foreach line $worst_paths {
  puts "worst $line"
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "flat_timing: could not run"
  exit 1
}

if {$misses} {
  puts "flat_timing: $misses groups with negative slack"
  exit 1
}
puts "flat_timing: passed"
exit 0
