# ----------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew of every clock
# ----------------------------------------------------------------------------

# Run with the inputs of read_design.tcl at SS with propagated clocks, flat
# or on the partition alone. CHECK_CORE_INSERTION_PS sets the core clock's
# insertion limit (600 flat, 220 inside a partition). The exit status is 1 on
# a clock over a limit and on anything that can't run.

set check clock_tree

if {[catch {

source [file join [file dirname [info script]] read_design.tcl]
if {$clocks ne "propagated"} {
  stop "clock trees are measured with propagated clocks only"
}

set core_insertion [setting CHECK_CORE_INSERTION_PS [expr {$level eq "flat" ? 600 : 220}]]
set core_skew      [setting CHECK_CORE_SKEW_PS 100]
set lane_insertion [setting CHECK_LANE_INSERTION_PS 350]
set lane_skew      [setting CHECK_LANE_SKEW_PS 80]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins, and the clock pins of the SRAMs, which are no
# registers to the timer.
set sinks [all_registers -clock_pins]
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros]} {
  set sinks [concat $sinks [get_pins -of_objects $macros -filter "is_register_clock == 1"]]
}
if {![llength $sinks]} {
  stop "no clock sinks"
}

# Late arrival of the rising edge at every sink, by clock and by level. A
# falling-edge sink or an inverting tree reads half a period more, so it
# fails rather than passes.
set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
  set reaching [get_property $pin clocks]
  if {![llength $reaching]} {
    incr unclocked
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set where   [expr {[regexp {^(u_port\d+)/} [get_full_name $pin] -> partition] ? "partition" : "top"}]
  foreach clock $reaching {
    dict lappend arrivals [get_name $clock] [list $arrival $where]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Lane clocks are reported by family, with the worst clock of each
proc family {name} {
  regsub {^p\d+_} $name {p*_} name
  regsub {rx_clk\d+$} $name {rx_clk*} name
  return $name
}

set macro_pins [get_pins -quiet -of_objects $macros -filter "is_register_clock == 1"]
set families [dict create]
foreach name [lsort -dictionary [dict keys $arrivals]] {
  set times     [lmap entry [dict get $arrivals $name] {lindex $entry 0}]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew      [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  set on_macros 0
  foreach pin $macro_pins {
    if {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      incr on_macros
    }
  }
  dict lappend families [family $name] [list $name [llength $times] $on_macros $insertion $skew]
}
set lane_clocks [lmap clock [get_clocks -quiet {*rx_clk* *tx_clk}] {get_name $clock}]
set missing {}
foreach name [concat core_clk $lane_clocks] {
  if {![dict exists $arrivals $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] clocks reach no sink: [lrange $missing 0 4]"
}

set misses 0
puts ""
puts [format "%-12s %6s %7s %6s %-14s %9s %6s %-14s %8s %6s  %s" \
        clock clocks sinks macros "worst clock" "insert ps" limit "worst clock" "skew ps" limit result]
dict for {group entries} $families {
  if {$group eq "core_clk"} {
    lassign [list $core_insertion $core_skew] insertion_limit skew_limit
  } elseif {[regexp {rx_clk|tx_clk} $group]} {
    lassign [list $lane_insertion $lane_skew] insertion_limit skew_limit
  } else {
    puts [format "%-12s %6d %7s %6s (no limit in the specification)" $group [llength $entries] "" ""]
    continue
  }
  set sinks_total  [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
  set macros_total [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
  set by_insertion    [lindex [lsort -real -decreasing -index 3 $entries] 0]
  set by_skew         [lindex [lsort -real -decreasing -index 4 $entries] 0]
  set insertion_clock [lindex $by_insertion 0]
  set insertion       [lindex $by_insertion 3]
  set skew_clock      [lindex $by_skew 0]
  set skew            [lindex $by_skew 4]
  set result ok
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set result FAIL
    incr misses
  }
  puts [format "%-12s %6d %7d %6d %-14s %9.1f %6.0f %-14s %8.1f %6.0f  %s" $group [llength $entries] \
          $sinks_total $macros_total $insertion_clock $insertion $insertion_limit $skew_clock $skew $skew_limit $result]
}
if {$level eq "flat"} {
  set core_places [lsort -unique [lmap entry [dict get $arrivals core_clk] {lindex $entry 1}]]
  if {$core_places ne {partition top}} {
    stop "core_clk reaches sinks only in '$core_places', not at the top and in the partitions"
  }
}
puts ""
puts "insertion: latest late arrival at a sink; skew: spread of late arrivals"
if {$unclocked} {
  puts "$unclocked sinks reached by no clock are left out"
}
if {$corner ne "SS"} {
  puts "note: the limits apply at SS, this run is at $corner"
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "clock_tree: could not run"
  exit 1
}

if {$misses} {
  puts "clock_tree: $misses clocks over a limit"
  exit 1
}
puts "clock_tree: passed"
exit 0
