# ----------------------------------------------------------------------------
# gray_bus.tcl  Launch-to-synchroniser delay and bit spread of crossings
# ----------------------------------------------------------------------------

# Run with the inputs of read_design.tcl, flat or on the partition alone. The
# exit status is 1 on a bus over a limit and on anything that can't run.

set check gray_bus

if {[catch {

source [file join [file dirname [info script]] read_design.tcl]

set delay_limit  [setting CHECK_DELAY_PS 800]
set spread_limit [setting CHECK_SPREAD_PS 200]

# ----------------------------------------------------------------------------
# First synchroniser stages
# ----------------------------------------------------------------------------
# Every synchroniser wrapper is an instance u_sync*, and its first flop is
# stage1. The reset synchronisers clear asynchronously and sample a constant,
# so they carry no bus and are left out.
set buses  [dict create]
set resets 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^(.*u_sync[^./]*)\.stage1(\[\d+\])?\$} $name -> bus]} continue
  if {[llength [get_pins -quiet $name/RESETN]] || [llength [get_pins -quiet $name/SETN]]} {
    incr resets
    continue
  }
  dict lappend buses $bus $name
}
if {![dict size $buses]} {
  stop "no first synchroniser stage (u_sync*.stage1) found"
}

# ----------------------------------------------------------------------------
# Arrival at each first stage
# ----------------------------------------------------------------------------
# The latest arrival at D over the paths launched by another clock. A path's
# points carry raw arrivals, clock latency included, even where the SDC's
# max delay ignores that latency. A stage that only its own clock launches (a reset released through a reset
# synchroniser of that clock) is no crossing and is listed apart.
proc launch_arrival {pin} {
  set worst ""
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 64 -endpoint_path_count 64]
  if {[llength $paths]} {
    set worst own
  }
  foreach path $paths {
    set start [get_property $path startpoint_clock]
    set end   [get_property $path endpoint_clock]
    if {$start eq "" || $end eq "" || [get_name $start] eq [get_name $end]} continue
    if {[get_property [get_property $path startpoint] is_port]} continue
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {[llength $worst] < 3 || $arrival > [lindex $worst 0]} {
      set worst [list $arrival [get_name $start] [get_name $end]]
    }
  }
  return $worst
}

# Partition buses are reported once for all instances, with the worst one
set rows    [dict create]
set missing {}
set own     {}
set bits    0
foreach bus [lsort -dictionary [dict keys $buses]] {
  set instance [expr {$level eq "flat" ? "top" : "-"}]
  set label    $bus
  if {[regexp {^(u_port\d+)/(.*)$} $bus -> instance label]} {
    set label "u_port*/$label"
  }
  set arrivals {}
  foreach name [dict get $buses $bus] {
    set found [launch_arrival [get_pins $name/D]]
    if {$found eq ""} {
      lappend missing $name
      continue
    }
    if {$found eq "own"} {
      lappend own $name
      continue
    }
    lassign $found arrival launch capture
    lappend arrivals $arrival
    incr bits
  }
  if {![llength $arrivals]} continue
  set delay  [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$delay - [tcl::mathfunc::min {*}$arrivals]}]
  set crossing [regsub -all {p\d+_} "$launch>$capture" {p*_}]
  dict lappend rows $label [list $instance [llength $arrivals] $crossing $delay $spread]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set misses 0
puts ""
puts [format "%-58s %4s %-22s %9s %-8s %10s %-8s %s" bus bits clocks "delay ps" at "spread ps" at result]
dict for {label found} $rows {
  set by_delay  [lindex [lsort -real -decreasing -index 3 $found] 0]
  set by_spread [lindex [lsort -real -decreasing -index 4 $found] 0]
  lassign $by_delay instance count clocks delay
  set spread    [lindex $by_spread 4]
  set spread_at [lindex $by_spread 0]
  set result ok
  if {$delay > $delay_limit || $spread > $spread_limit} {
    set result FAIL
    incr misses
  }
  if {$level eq "flat" && [string match u_port* $label] && [llength $found] != 8} {
    set result "FAIL (in [llength $found] of 8 partitions)"
    incr misses
  }
  puts [format "%-58s %4d %-22s %9.1f %-8s %10.1f %-8s %s" $label $count $clocks $delay $instance $spread $spread_at $result]
}
puts ""
if {!$bits} {
  stop "no first synchroniser stage has a path from another clock"
}
puts "[llength [join [dict values $rows]]] buses, $bits bits timed; $resets reset synchroniser stages left out"
puts "limits: delay $delay_limit ps, spread $spread_limit ps, late arrivals at D with launch clock arrival"
if {$clocks eq "ideal"} {
  puts "note: ideal clocks, so the launch clock arrival is zero"
}
if {[llength $own]} {
  puts "[llength $own] first stages launched by their own clock only, no crossing: [lsort -unique [lmap name $own {regsub {^u_port\d+/} $name {u_port*/}}]]"
}
if {[llength $missing]} {
  puts "FAIL  [llength $missing] first stages with no timed path: [lrange $missing 0 4]"
  incr misses
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "gray_bus: could not run"
  exit 1
}

if {$misses} {
  puts "gray_bus: $misses failed"
  exit 1
}
puts "gray_bus: passed"
exit 0
