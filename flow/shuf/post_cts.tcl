# ----------------------------------------------------------------------------
# post_cts.tcl  SRAM clocks, balance to the partitions, timing repair
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the names shared with
# clock_trunk.tcl are global.
global trunk_cells trunk_nets tap_nets partition_leaves sram_clock_pins trunk_bounds free_nets gated_nets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register that a tree
# buffer drives, so the SRAM and its address and data registers share a leaf.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} continue
  set driver [$clock getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $clock]
}

foreach entry $sram_clock_pins {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "post_cts.tcl: no register leaf for $name"
  }
  $iterm connect $best
}
utl::info FLW 951 "post_cts.tcl: [llength $sram_clock_pins] SRAM clock pins on register leaves"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The partition's registers see its core_clk pin plus its own insertion. The
# slow view gives that insertion as its clock tree path. A view written
# before the partition had a tree shows an undriven clock net (its pin load
# is the whole register set) and no usable figure, so 0 stands in for it.
proc port_latency {} {
  if {[info exists ::env(TOP_PORT_LATENCY)] && $::env(TOP_PORT_LATENCY) ne ""} {
    return $::env(TOP_PORT_LATENCY)
  }
  set handle [open $::env(PORT_VIEWS)/shuf_port_SS.lib]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("core_clk"\)\s*\{(.*?)\n    \}} $text -> body]} {
    utl::error FLW 952 "post_cts.tcl: no core_clk pin in the partition's slow view"
  }
  regexp {capacitance\s*:\s*([0-9.]+)} $body -> capacitance
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {[regexp $pattern $body -> value]} {
      lappend values $value
    }
  }
  if {$capacitance > 100 || [llength $values] != 2} {
    utl::warn FLW 953 "post_cts.tcl: the partition view has no clock tree (core_clk pin $capacitance fF), insertion taken as 0"
    return 0.0
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Mean late core_clk latency of the pins, in ps, through the sign-off
# scripts' own reading of the clock paths
source /opt/signoff/sdc.tcl
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set latest ""
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 0] ne "core_clk"} continue
      if {$latest eq "" || $seconds > $latest} {
        set latest $seconds
      }
    }
    if {$latest eq ""} continue
    set total [expr {$total + $latest * 1e12}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Groups: every register lies behind one gate or one column's free buffer,
# which is the root of its group. Each group's mean arrival is taken from at
# most 40 of its registers.
set roots {}
foreach name $gated_nets {
  set root [[[$block findNet $name] getFirstOutput] getInst]
  dict set roots $name [list [$root getName] CLK]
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
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set members [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin name]]
  set group [group_of $iterm $roots]
  if {$group ne ""} {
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

# Delay buffers (about 25 ps each) go ahead of a group's root, or ahead of
# every partition leaf, until each arrives within half a buffer of a target
# set once from the latest group and the partitions' registers.
proc delay_ahead {name pin count round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set touched [expr {[lsearch -exact $::trunk_cells $name] >= 0}]
  if {$touched} {
    unset_dont_touch [get_cells -quiet $name]
  }
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin $name/$pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$touched} {
    set_dont_touch [get_cells -quiet $name]
  }
}

set latency [port_latency]
set step 25.0
set inserted 0
set target ""
for {set round 0} {$round < 6} {incr round} {
  set pin_arrival [mean_arrival $partition_pins]
  set arrivals [dict create]
  dict for {group pins} $samples {
    dict set arrivals $group [mean_arrival $pins]
  }
  set values [dict values $arrivals]
  if {$target eq ""} {
    set target [tcl::mathfunc::max [expr {$pin_arrival + $latency}] {*}$values]
  }
  utl::info FLW 954 [format "post_cts.tcl: round %d, partition pins %.1f ps + %.1f ps inside, %d groups %.1f to %.1f ps, target %.1f ps" \
    $round $pin_arrival $latency [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

  set moved 0
  set count [expr {round(($target - $pin_arrival - $latency) / $step)}]
  if {$count > 0} {
    foreach name $partition_leaves {
      delay_ahead $name A $count $round
      incr inserted $count
    }
    incr moved
  }
  dict for {group arrival} $arrivals {
    set count [expr {round(($target - $arrival) / $step)}]
    if {$count > 0} {
      lassign [dict get $roots $group] name pin
      delay_ahead $name $pin $count $round
      incr inserted $count
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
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
estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set pin_arrival [mean_arrival $partition_pins]
set values [lmap group [dict keys $samples] {mean_arrival [dict get $samples $group]}]
utl::info FLW 956 [format "post_cts.tcl: partition pins %.1f ps, groups %.1f to %.1f ps" \
  $pin_arrival [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
