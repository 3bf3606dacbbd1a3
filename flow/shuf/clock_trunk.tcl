# ----------------------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk to the partitions and tap nets
# ----------------------------------------------------------------------------

# The trunk is a one-dimensional H-tree in the north band. It reaches the
# eight partition core_clk pins through equal lengths of wire and equal
# buffers, so it needs no balancing of its own. A tap for the top's own
# sinks of each column hangs on an earlier trunk node, and the tree builder
# grows a tree under each tap net only. SRAM clock pins wait off the tree
# until post_cts.tcl hangs them on the register tree. ORFS sources this file
# inside a procedure, so names shared with post_cts.tcl are global.
global trunk_cells trunk_nets tap_nets partition_leaves sram_clock_pins free_nets gated_nets trunk_wide_nets

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set free_buffer  [$db findMaster BUFx12f_ASAP7_75t_L]
foreach master [list $trunk_buffer $free_buffer] {
  if {$master eq "NULL"} {
    utl::error FLW 940 "clock_trunk.tcl: a trunk buffer master is missing"
  }
}

# Clock wire model
# grt.tcl holds every clock net that drives buffers to M4 to M7, so the tree
# builder's nets are estimated with M6's own values (M4's and M7's are within
# 6% in capacitance; M4 is 70% more resistive). The trunk is five times as
# wide, on each of those layers, which the layer model overstates fivefold in
# resistance; after each estimate, trunk_parasitics gives every trunk net the
# pi model of a distributed line of that width instead. At default width the
# trunk read 450 ps at SS with 100 um segments, and the buffer delay alone
# keeps any default-width trunk above 300 ps.
set_wire_rc -clock -layer M6
set segment_length 260.0

# Wide trunk wire per um: resistance by the width ratio, capacitance taken
# as 1.4 times the default (plate area up fivefold, coupling down at double
# spacing)
set ::trunk_resistance  [expr {1.18619E-02 * 0.032 / 0.16}]
set ::trunk_capacitance 0.25

proc trunk_parasitics {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $::trunk_wide_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set length 0.0
    set pin_capacitance 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set port [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      set capacitance [get_property $port capacitance]
      lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $distance $capacitance]
      set length [expr {$length + $distance}]
      set pin_capacitance [expr {$pin_capacitance + $capacitance}]
    }
    set wire_resistance  [expr {$::trunk_resistance * $length}]
    set wire_capacitance [expr {$::trunk_capacitance * $length}]
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    sta::set_pi_model $driver_pin [expr {max(1e-4, $wire_capacitance / 6.0)}] \
      [expr {max(1e-4, 12.0 * $wire_resistance / 25.0)}] [expr {5.0 * $wire_capacitance / 6.0 + $pin_capacitance}]
    foreach load $loads {
      lassign $load pin distance capacitance
      set elmore [expr {$::trunk_resistance * $distance * ($::trunk_capacitance * $distance / 2.0 + $capacitance)}]
      sta::set_elmore $driver_pin $pin [expr {max(1e-4, $elmore)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks of core_clk
# ----------------------------------------------------------------------------
# Buffers that earlier stages left between a clock port and its sinks are
# removed, so every sink hangs on the port net.
proc port_sinks {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pending [list $port_net]
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          foreach load [$output getITerms] {
            $load disconnect
            $load connect $port_net
          }
          odb::dbNet_destroy $output
        }
        lappend pending $port_net
        continue
      }
      if {[lsearch -exact $sinks $iterm] < 0} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set port_net [[$block findBTerm core_clk] getNet]
set sinks [port_sinks core_clk]
port_sinks ring_clk

# A gate placed far from its registers is cloned by the tree builder, and
# the clone's input gets no tree (127 registers at over 1 ns). Such a gate
# moves to the middle of its registers before the sinks are sorted.
set moved_gates 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 50 * $dbu} {
    $inst setLocation $x $y
    incr moved_gates
  }
}

set partition_pins {}
set sram_clock_pins {}
set column_sinks {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "shuf_port"} {
    lappend partition_pins $iterm
  } elseif {[$master getName] eq "fakeram_256x128"} {
    lappend sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } else {
    lappend column_sinks $iterm
  }
}
if {[llength $partition_pins] != 8} {
  utl::error FLW 941 "clock_trunk.tcl: core_clk reaches [llength $partition_pins] partitions, expected 8"
}

# Partition pins from west to east
set pins {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [trunk_um $x] [trunk_um $y] $iterm]
}
set pins [lsort -real -index 0 $pins]
set pin_x [lmap pin $pins {lindex $pin 0}]
set partition_bottom [lindex $pins 0 1]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Nodes sit 3 um under the partition row. The root is midway between the
# middle pins and each branch node midway between the nodes it feeds.
# Repeaters split every branch into equal segments of at most
# segment_length, so mirrored branches get the same stages.
set trunk_y [expr {$partition_bottom - 3.0}]
set trunk_cells {}
set trunk_nets {}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Every trunk buffer's output is a node: its place and its number of stages
# from the port.
set ::trunk_nodes {}
set ::trunk_depth [dict create]

proc trunk_buffer {name master x y input_net} {
  global trunk_cells trunk_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  lappend trunk_cells $name
  lappend trunk_nets ${name}_out
  set input_name [$input_net getName]
  set depth [expr {[dict exists $::trunk_depth $input_name] ? [dict get $::trunk_depth $input_name] + 1 : 1}]
  dict set ::trunk_depth ${name}_out $depth
  lappend ::trunk_nodes [list $x $y $output $depth $name]
  return $output
}

# Buffers along a path of points, the last at its end
proc trunk_path {name master points input_net length} {
  set total 0.0
  set legs {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set total [expr {$total + $leg}]
  }
  set count [expr {max(1, int(ceil($total / $length - 1e-6)))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$total * $k / $count}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$distance <= $leg_length + 1e-6 || $leg eq [lindex $legs end]} break
      set distance [expr {$distance - $leg_length}]
    }
    set fraction [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 1.0}]
    set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
    set suffix [expr {$k == $count ? "" : "_$k"}]
    set net [trunk_buffer ${name}${suffix} $master $x $y $net]
  }
  return $net
}

# Riser from the south pin through the SRAM band. It climbs in the channel
# between SRAMs nearest the pin, since no cell can sit on a macro.
set port_x [trunk_um [lindex [[$block findBTerm core_clk] getFirstPinLocation] 1]]
set core_bottom [trunk_um [[$block getCoreArea] yMin]]
set root_x [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]

set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend spans [list [trunk_um [$box xMin]] [trunk_um [$box xMax]]]
}
set spans [lsort -real -index 0 $spans]
set channel_x $port_x
set best 1e9
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  if {[lindex $right 0] - [lindex $left 1] < 8.0} continue
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {abs($middle - $port_x) < $best} {
    set best [expr {abs($middle - $port_x)}]
    set channel_x $middle
  }
}

set port_y [expr {$core_bottom + 1.0}]
set riser [trunk_buffer clock_trunk_port $trunk_buffer $port_x $port_y $port_net]
set root [trunk_path clock_trunk_root $trunk_buffer \
  [list [list $port_x $port_y] [list $channel_x [expr {$port_y + 10.0}]] \
        [list $channel_x $trunk_y] [list $root_x $trunk_y]] $riser $segment_length]

set partition_leaves {}
foreach side {0 1} half {west east} {
  set node_x [mean [lrange $pin_x [expr {4 * $side}] [expr {4 * $side + 3}]]]
  set node [trunk_path clock_trunk_${half} $trunk_buffer \
    [list [list $root_x $trunk_y] [list $node_x $trunk_y]] $root $segment_length]
  foreach pair {0 1} {
    set index [expr {4 * $side + 2 * $pair}]
    set pair_x [mean [lrange $pin_x $index [expr {$index + 1}]]]
    set branch [trunk_path clock_trunk_pair${index} $trunk_buffer \
      [list [list $node_x $trunk_y] [list $pair_x $trunk_y]] $node $segment_length]
    foreach column [list $index [expr {$index + 1}]] {
      set x [lindex $pin_x $column]
      set leaf [trunk_path clock_leaf${column} $trunk_buffer \
        [list [list $pair_x $trunk_y] [list $x $trunk_y]] $branch $segment_length]
      [lindex $pins $column 2] disconnect
      [lindex $pins $column 2] connect $leaf
      lappend partition_leaves clock_leaf${column}
    }
  }
}

# A column's own sinks need about 250 ps below their tap, against about 170
# inside a partition, so each tap is fed from the trunk node with the fewest
# stages within three quarters of a column pitch, repeaters included (the
# root for the middle columns, the first repeater of a half for the next
# ones). With only the ends of each branch as feeds, the third and sixth
# columns hung one stage later than they need (48 ps) and their gated groups
# reached 600 to 668 ps. A buffer at the node keeps the tap's wire off the
# trunk; a BUFx6f there gave the tap 64 ps of slow edge over 100 um.
# post_cts.tcl delays each tap to its target.
set feed_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set pitch [expr {([lindex $pin_x 7] - [lindex $pin_x 0]) / 7.0}]
set taps {}
set tap_nets {}
foreach column {0 1 2 3 4 5 6 7} {
  set x [lindex $pin_x $column]
  set feed_x ""
  set best ""
  foreach node $::trunk_nodes {
    lassign $node node_x node_y node_net depth name
    if {[string match clock_leaf* $name] || abs($node_y - $trunk_y) > 1.0} continue
    if {abs($node_x - $x) >= 0.75 * $pitch} continue
    set key [list $depth [expr {abs($node_x - $x)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best $key
      set feed_x $node_x
      set feed_net $node_net
    }
  }
  if {$feed_x eq ""} {
    utl::error FLW 943 "clock_trunk.tcl: no trunk node within reach of column $column"
  }
  set feed [trunk_buffer clock_tap${column}_feed $feed_buffer $feed_x [expr {$trunk_y - 2.0}] $feed_net]
  set tap [trunk_buffer clock_tap${column} $trunk_buffer $x [expr {$trunk_y - 2.0}] $feed]
  lappend taps $tap
  lappend tap_nets [$tap getName]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each sink goes to the tap of its column, split midway between partition
# pins. A clock gate is a sink, and its gated net gets a tree of its own.
# Ungated registers are cut by location into groups of at most 128 behind
# one buffer each, the size of a typical gate's group, so that every
# register lies one tree below its tap, behind a gate or such a buffer, and
# post_cts.tcl can balance these groups against each other.
set column_bounds {}
for {set i 0} {$i < 7} {incr i} {
  lappend column_bounds [expr {([lindex $pin_x $i] + [lindex $pin_x [expr {$i + 1}]]) / 2}]
}
foreach column {0 1 2 3 4 5 6 7} {
  set gates($column) {}
  set registers($column) {}
}
foreach iterm $column_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [trunk_um $x]
  set column 0
  while {$column < 7 && $x > [lindex $column_bounds $column]} {
    incr column
  }
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates($column) $iterm
  } else {
    lappend registers($column) [list $iterm $x [trunk_um $y]]
  }
}

# Halves along the longer side until a group has at most size members
proc split_groups {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_groups [lrange $members 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $members $half end] $size]]
}

# Each gate drives a tree of up to 135 registers. The synthesised ICGx1 (RVT)
# took 89 ps from a slow input edge and gave the first buffer below it a slow
# edge too; the gates of core_clk take the fourfold LVT gate, like the tree
# builder's LVT buffers.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  utl::error FLW 944 "clock_trunk.tcl: no ICGx4_ASAP7_75t_L"
}
set sized_gates 0
set free_nets {}
set gated_nets {}
set counts {}
foreach column {0 1 2 3 4 5 6 7} tap $taps {
  foreach iterm $gates($column) {
    if {[[[$iterm getInst] getMaster] getName] ne [$gate_master getName]} {
      [$iterm getInst] swapMaster $gate_master
      incr sized_gates
    }
    $iterm connect $tap
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
  set groups [split_groups $registers($column) 128]
  set index 0
  foreach group $groups {
    if {![llength $group]} continue
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set free [trunk_buffer clock_free${column}_[incr index] $free_buffer [mean $xs] [mean $ys] $tap]
    foreach entry $group {
      [lindex $entry 0] connect $free
    }
    lappend free_nets [$free getName]
  }
  lappend counts "[llength $gates($column)]+$index"
}
utl::info FLW 942 "clock_trunk.tcl: gates+register groups by column $counts, $moved_gates gates moved to their registers, $sized_gates gates sized up, [llength $sram_clock_pins] SRAM clock pins held off"

# Trunk wires five times the default width on M4 to M7. The global router
# may lay a trunk net on any layer of the clock range that grt.tcl sets, and
# a rule on M6 and M7 alone left its runs on M4 or M2 at default width.
create_ndr -name clock_trunk -width {M4:M7 0.16} -spacing {M4:M7 0.08}
set ::trunk_wide_nets {}
foreach name $trunk_nets {
  if {![regexp {^clock_(tap|free)} $name]} {
    assign_ndr -ndr clock_trunk -net $name
    lappend ::trunk_wide_nets $name
  }
}

# The free buffers are sinks of the tree builder, which must reconnect them.
# The trunk's cells are tied to the supplies first: global_connect skips a
# cell marked dont_touch (ODB-0383), which left the supply pins of the
# trunk's 73 buffers on no net in the routed top (run T19's grid check).
global_connect
foreach name $trunk_cells {
  if {![string match clock_free* $name]} {
    set_dont_touch [get_cells $name]
  }
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# No -repair_clock_nets: it would split the trunk's own wires, which are
# buffered by design and kept dont_touch.
# ring_clk enters on the west edge, far from its node. Unbuffered, its pin
# wire read 400 to 840 ps and its gates 400 ps after its registers, so it
# gets a buffer at the pin and repeaters to the middle of its sinks.
set ring_port [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
set ring_gated {}
set xs {}
set ys {}
foreach iterm [$ring_port getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend ring_sinks $iterm
  lassign [$iterm getAvgXY] found x y
  lappend xs [trunk_um $x]
  lappend ys [trunk_um $y]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend ring_gated [$gated getName]
    }
  }
}
lassign [[$block findBTerm ring_clk] getFirstPinLocation] found ring_x ring_y
set ring_x [expr {max([trunk_um $ring_x], [trunk_um [[$block getCoreArea] xMin]] + 1.0)}]
set ring_y [trunk_um $ring_y]
set ring_input [trunk_buffer clock_ring_port $trunk_buffer $ring_x $ring_y $ring_port]
foreach iterm $ring_sinks {
  $iterm disconnect
}
set ring_tap [trunk_path clock_ring_tap $trunk_buffer \
  [list [list $ring_x $ring_y] [list [mean $xs] $ring_y] [list [mean $xs] [mean $ys]]] $ring_input 100.0]
foreach iterm $ring_sinks {
  $iterm connect $ring_tap
}
global_connect
set_dont_touch [get_cells clock_ring_*]
set ring_net [concat [list [$ring_tap getName]] $ring_gated]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -clk_nets [concat $tap_nets $free_nets $gated_nets $ring_net]]
