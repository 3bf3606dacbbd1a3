# ----------------------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk to the partitions and tap nets
# ----------------------------------------------------------------------------

# The trunk is a one-dimensional H-tree in the north band. It reaches the
# eight partition core_clk pins through equal lengths of wire and equal
# buffers, so it needs no balancing of its own. Each leaf node also drives a
# tap that takes the top's own sinks of its column, and the tree builder
# grows a tree under each tap net only. SRAM clock pins wait off the tree
# until post_cts.tcl hangs them on the register tree. ORFS sources this file
# inside a procedure, so names shared with post_cts.tcl are global.
global trunk_cells trunk_nets tap_nets partition_leaves sram_clock_pins trunk_bounds free_nets gated_nets

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set trunk_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_buffer  [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_buffer   [$db findMaster BUFx12f_ASAP7_75t_L]
foreach master [list $trunk_buffer $leaf_buffer $tap_buffer] {
  if {$master eq "NULL"} {
    utl::error FLW 940 "clock_trunk.tcl: a trunk buffer master is missing"
  }
}

# The platform's clock wire model is 51 ohm/um; trees here are estimated on
# M5 (19 ohm/um), which their upper levels use.
set_wire_rc -clock -layer M5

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
# middle pins, each branch node midway between the nodes it feeds, and a
# repeater halves each root branch (about 390 um).
set trunk_y [expr {$partition_bottom - 3.0}]
set trunk_cells {}
set trunk_nets {}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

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
  return $output
}

# Root at the south pin, then up to the north band
set port_x [trunk_um [lindex [[$block findBTerm core_clk] getFirstPinLocation] 1]]
set core_bottom [trunk_um [[$block getCoreArea] yMin]]
set root_x [expr {([lindex $pin_x 3] + [lindex $pin_x 4]) / 2}]
set riser [trunk_buffer clock_trunk_riser $trunk_buffer $port_x [expr {$core_bottom + 1.0}] $port_net]
set root  [trunk_buffer clock_trunk_root $trunk_buffer $root_x $trunk_y $riser]

set taps {}
set tap_nets {}
set partition_leaves {}
foreach side {0 1} half {west east} {
  set group [lrange $pin_x [expr {4 * $side}] [expr {4 * $side + 3}]]
  set node_x [mean $group]
  set repeater [trunk_buffer clock_trunk_${half} $trunk_buffer [expr {($root_x + $node_x) / 2}] $trunk_y $root]
  set node [trunk_buffer clock_trunk_${half}_node $trunk_buffer $node_x $trunk_y $repeater]
  foreach pair {0 1} {
    set index [expr {4 * $side + 2 * $pair}]
    set pair_x [mean [lrange $pin_x $index [expr {$index + 1}]]]
    set branch [trunk_buffer clock_trunk_pair${index} $trunk_buffer $pair_x $trunk_y $node]
    foreach column [list $index [expr {$index + 1}]] {
      set x [lindex $pin_x $column]
      set leaf [trunk_buffer clock_leaf${column} $leaf_buffer $x [expr {$partition_bottom - 1.5}] $branch]
      [lindex $pins $column 2] disconnect
      [lindex $pins $column 2] connect $leaf
      lappend partition_leaves clock_leaf${column}
      set tap [trunk_buffer clock_tap${column} $tap_buffer $x $trunk_y $branch]
      lappend taps $tap
      lappend tap_nets [$tap getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each sink goes to the tap of its column, split midway between partition
# pins. A clock gate is a sink, and its gated net gets a tree of its own. The
# column's ungated registers stand behind one buffer in the same way, so that
# every register lies one tree below its tap, behind a gate or that buffer,
# and post_cts.tcl can balance these groups against each other.
set trunk_bounds {}
for {set i 0} {$i < 7} {incr i} {
  lappend trunk_bounds [expr {([lindex $pin_x $i] + [lindex $pin_x [expr {$i + 1}]]) / 2}]
}
set free_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set free_nets {}
set gated_nets {}
set counts {}
foreach column {0 1 2 3 4 5 6 7} {
  set gates($column) {}
  set registers($column) {}
}
foreach iterm $column_sinks {
  lassign [$iterm getAvgXY] found x y
  set x [trunk_um $x]
  set column 0
  while {$column < 7 && $x > [lindex $trunk_bounds $column]} {
    incr column
  }
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates($column) $iterm
  } else {
    lappend registers($column) [list $iterm [trunk_um $x] [trunk_um $y]]
  }
}

foreach column {0 1 2 3 4 5 6 7} tap $taps {
  foreach iterm $gates($column) {
    $iterm connect $tap
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
  if {[llength $registers($column)]} {
    set xs [lmap entry $registers($column) {lindex $entry 1}]
    set ys [lmap entry $registers($column) {lindex $entry 2}]
    set free [trunk_buffer clock_free$column $free_buffer [mean $xs] [mean $ys] $tap]
    foreach entry $registers($column) {
      [lindex $entry 0] connect $free
    }
    lappend free_nets [$free getName]
  }
  lappend counts "[llength $gates($column)]+[llength $registers($column)]"
}
utl::info FLW 942 "clock_trunk.tcl: gates+registers by column $counts, [llength $sram_clock_pins] SRAM clock pins held off"

# Trunk wires are wide on M6 and M7, where the trunk runs.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}
foreach name $trunk_nets {
  if {[lsearch -exact [concat $tap_nets $free_nets] $name] < 0} {
    assign_ndr -ndr clock_trunk -net $name
  }
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# No -repair_clock_nets: it would split the trunk's own long wires, which are
# buffered by design and kept dont_touch.
set ring_net [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -clk_nets [concat $tap_nets $free_nets $gated_nets [list $ring_net]]]
