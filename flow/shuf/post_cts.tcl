# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, balance to the partitions, timing repair
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the names shared with
# clock_trunk.tcl are global.
global trunk_cells trunk_nets tap_nets partition_leaves sram_clock_pins free_nets gated_nets trunk_wide_nets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc estimate_clock {} {
  estimate_parasitics -placement
  trunk_parasitics
}

# ----------------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------------
# The tree builder leaves the clones of a root buffer or gate at the die's
# west edge, a millimetre from their loads; each goes back beside its
# original, and detailed placement below legalises it.
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} {
    set source [$block findInst $original]
    if {$source ne "NULL"} {
      $inst setLocation {*}[$source getLocation]
    }
  }
}

# The tree builder also clones a gate now and then and gives the clone's
# registers no tree. Those get one level of buffers, 16 registers each, and
# the clone's net joins the gated groups.
set split 0
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]]} continue
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [$output getName]
  }
  if {[llength $loads] <= 16} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 16} {
    set chunk [lrange $loads $first [expr {$first + 15}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 0}]] / double([llength $chunk]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk {lindex $load 1}]] / double([llength $chunk]) / $dbu}]
    set buffer clock_split_[incr split]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap load $chunk {sta::find_pin [lindex $load 2]}] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
  }
}
utl::info FLW 958 "post_cts.tcl: $split buffers under cloned gates"

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register that a tree
# buffer drives, so the SRAM and its address and data registers share a leaf.
# Leaves under a clock gate, or under any cell with more than one input, are
# left out (sram_clock.tcl's rule): an SRAM there would be clocked only while
# an unrelated enable is high. The ECO stage, which moved such pins after the
# route, then finds none to move.
source [file join [file dirname [file normalize [info script]]] .. common sram_clock.tcl]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  set driver [$clock getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[clock_net_gated $clock]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $clock [$inst getName]/CLK]
}
unset -nocomplain ::clock_net_state

# Of the ten nearest leaves the earliest is taken, since balancing below
# only delays a group. A gate whose enable is held at 1 passes no edge to
# the timer, so its leaves are left out: an SRAM there would go untimed in
# the flow.
estimate_clock

foreach entry $sram_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net register
    lappend nearest [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net $register]
  }
  set best ""
  set earliest 1e9
  foreach candidate [lrange [lsort -real -index 0 $nearest] 0 9] {
    lassign $candidate distance net register
    set arrival [get_property [get_pins $register] arrival_max_rise]
    if {$arrival > -1e6 && $arrival < $earliest} {
      set earliest $arrival
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "post_cts.tcl: no register leaf for $name"
  }
  $iterm connect $best
}
utl::info FLW 951 "post_cts.tcl: [llength $sram_clock_pins] SRAM clock pins on register leaves"
estimate_clock

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The partition's registers see its core_clk pin plus its own insertion,
# which its slow view gives as the mean of its clock tree paths.
proc port_latency {} {
  set handle [open $::env(PORT_VIEWS)/shuf_port_SS.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    utl::error FLW 952 "post_cts.tcl: no core_clk pin in the partition's slow view"
  }
  set body [string range $text $start [expr {[string first {pin(} $text [expr {$start + 10}]] - 1}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $body]
    if {$at >= 0 && [regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $body $at end] -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2 || [lindex $values 1] < 50.0} {
    utl::error FLW 953 "post_cts.tcl: the partition's slow view has no clock tree paths"
  }
  return $values
}

# Median late arrival at the pins, in ps
proc median_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e6} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Groups: every register lies behind one gate or one free buffer, which is
# the root of its group. Each group's arrival is the median of at most 40 of
# its registers.
set roots [dict create]
foreach name $gated_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set roots $name [list [[[$net getFirstOutput] getInst] getName] CLK]
}
foreach name $free_nets {
  dict set roots $name [list [[[[$block findNet $name] getFirstOutput] getInst] getName] A]
}

proc group_of {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    if {[dict exists $roots [$net getName]]} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set members [dict create]
set loose 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_register_clock == 1"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set group [group_of [$inst findITerm [get_property $pin lib_pin_name]] $roots]
  if {$group eq ""} {
    incr loose
  } else {
    dict lappend members $group $pin
  }
}
set samples [dict create]
dict for {group pins} $members {
  set step [expr {max(1, [llength $pins] / 40)}]
  set picked {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend picked [lindex $pins $i]
  }
  dict set samples $group $picked
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == shuf_port"] -filter "name == core_clk"]

# Column of each group: the tap above its root
proc column_of {name pin} {
  set net [[[ord::get_db_block] findInst $name] findITerm $pin]
  set net [$net getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^clock_tap(\d+)$} [$inst getName] -> column]} {
      return $column
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set columns [dict create]
dict for {group pins} $samples {
  set column [column_of {*}[dict get $roots $group]]
  if {$column ne "" && [median_arrival $pins] ne ""} {
    dict lappend columns $column $group
  }
}
utl::info FLW 959 "post_cts.tcl: [dict size $samples] register groups, $loose registers outside them"

# Delay buffers go ahead of a group's root, or ahead of every partition
# leaf, until each arrives within half a buffer of the target: the
# partition pins plus the partition's own insertion.
proc delay_ahead {name pin count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set touched {}
  foreach cell [list $name [[[[$iterm getNet] getFirstOutput] getInst] getName]] {
    if {[lsearch -exact $::trunk_cells $cell] >= 0} {
      lappend touched $cell
      unset_dont_touch [get_cells $cell]
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    set buffer clock_delay_[incr ::clock_delay_count]
    insert_buffer -buffer_cell $::delay_cell -load_pins [sta::find_pin $name/$pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
  }
  foreach cell $touched {
    set_dont_touch [get_cells $cell]
  }
}

lassign [port_latency] latency_min latency_max
set latency [expr {($latency_min + $latency_max) / 2}]
set ::delay_cell BUFx4_ASAP7_75t_L
set ::clock_delay_count 0
set step 22.0
set inserted 0
for {set round 0} {$round < 5} {incr round} {
  set pin_arrival [median_arrival $partition_pins]
  set arrivals [dict create]
  dict for {group pins} $samples {
    set arrival [median_arrival $pins]
    if {$arrival ne ""} {
      dict set arrivals $group $arrival
    }
  }
  set values [lsort -real [dict values $arrivals]]
  set target [expr {$pin_arrival + $latency}]
  set latest [lindex $values [expr {[llength $values] * 19 / 20}]]
  if {$round == 0} {
    foreach {group arrival} [lsort -real -stride 2 -index 1 $arrivals] {
      if {$arrival > $target + 100.0 || $arrival < $target - 150.0} {
        utl::warn FLW 957 [format "post_cts.tcl: group %s (%d registers) arrives at %.1f ps" \
          $group [llength [dict get $members $group]] $arrival]
      }
    }
  }
  utl::info FLW 954 [format "post_cts.tcl: round %d, partition pins %.1f ps, registers inside %.1f to %.1f ps, %d groups %.1f to %.1f ps (95%% by %.1f)" \
    $round $pin_arrival [expr {$pin_arrival + $latency_min}] [expr {$pin_arrival + $latency_max}] \
    [llength $values] [lindex $values 0] [lindex $values end] $latest]

  # First each tap is delayed as a whole, so that the median group of its
  # column meets the target, but never so far that its latest group passes
  # the target by more than half a buffer. Unlimited, the taps of two
  # columns took their latest groups from 509 to 561 ps (run T20), the
  # tree's widest skew.
  set moved 0
  if {$round == 0} {
    dict for {column groups} $columns {
      set column_values [lsort -real [lmap group $groups {dict get $arrivals $group}]]
      set column_arrival [lindex $column_values [expr {[llength $groups] / 2}]]
      set count [expr {int(floor(($target - $column_arrival) / $step + 0.5))}]
      set limit [expr {int(floor(($target + $step / 2 - [lindex $column_values end]) / $step))}]
      set count [expr {min($count, $limit)}]
      utl::info FLW 960 [format "post_cts.tcl: column %d, %d groups, median %.1f ps, latest %.1f ps, %d delay buffers at the tap" \
        $column [llength $groups] $column_arrival [lindex $column_values end] [expr {max(0, $count)}]]
      if {$count > 0} {
        delay_ahead clock_tap$column A $count
        incr inserted $count
        incr moved
      }
    }
    if {$moved} {
      estimate_clock
      continue
    }
  }

  # Groups later than the partitions' registers hold them back, all but the
  # latest twentieth, which are reported above as structural faults, and
  # never past the specification's 300 ps to a partition pin (less 5 ps for
  # routing). Held back to the top's groups, the pins reached 427 ps.
  set count [expr {int(floor(($latest - $target - $step / 2) / $step + 0.5))}]
  set room  [expr {int(floor((295.0 - $pin_arrival) / $step))}]
  set count [expr {min($count, $room)}]
  if {$count > 0} {
    foreach pin $partition_pins {
      delay_ahead {*}[split [get_full_name $pin] /] $count
      incr inserted $count
    }
    set target [expr {$target + $count * $step}]
    incr moved
  }
  dict for {group arrival} $arrivals {
    set count [expr {int(floor(($target - $arrival) / $step + 0.25))}]
    if {$count > 0} {
      lassign [dict get $roots $group] name pin
      delay_ahead $name $pin [expr {min($count, 8)}]
      incr inserted [expr {min($count, 8)}]
      incr moved
    }
  }
  if {!$moved} break
  estimate_clock
}
utl::info FLW 955 "post_cts.tcl: $inserted delay buffers"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Constraints again with the tree built, so that port budgets count from the
# registers' mean clock arrival. SDC_FILE is unset by now.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The chains were stitched by location before the tree existed. Stitched
# again leaf by leaf, most hops launch and capture on one leaf net and need
# no hold buffer (scan_reorder.tcl). The step drops the repeaters of the old
# hops and port wires, so the new ones are buffered here.
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
estimate_clock
repair_design_helper
estimate_clock
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# TOP_HOLD_REPAIR = 0 leaves hold to a later round, for a quick route.
# Hold repair may use the HB delay cells, which the platform's *xp* pattern
# bars with the small cells, and more buffers than the default fifth of the
# instances: at the default it stopped (RSZ-0060) after 30,240 buffers, since
# each of about 3,800 SRAM inputs needs 50 ps and each scan input whose
# predecessor sits in an earlier group needs a few.
repair_timing_helper -setup
if {![info exists ::env(TOP_HOLD_REPAIR)] || $::env(TOP_HOLD_REPAIR)} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing_helper -hold -max_buffer_percent 40
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_clock

set pin_arrival [median_arrival $partition_pins]
set values {}
dict for {group pins} $samples {
  set arrival [median_arrival $pins]
  if {$arrival ne ""} {
    lappend values $arrival
  }
}
utl::info FLW 956 [format "post_cts.tcl: partition pins %.1f ps, groups %.1f to %.1f ps" \
  $pin_arrival [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
report_worst_slack -max
report_worst_slack -min
