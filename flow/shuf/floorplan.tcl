# ----------------------------------------------------------------------------
# floorplan.tcl  Top level macros, keep-outs and pins
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the names that the procedures
# below share are declared global.
global block dbu sram_width sram_bottom sram_height pair_channel channel_density

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set row_height  0.27
set m5_pitch    0.048

# Instances of one master, in the order of the numbers in their names
proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set key [lmap number [regexp -all -inline {\d+} [$inst getName]] {format %04d $number}]
      lappend found [list [join $key .] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 911 "floorplan.tcl: no instance of $master"
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] straps.tcl]

set partitions [instances_of shuf_port]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Eight in a row along the north edge, under a strip of port buffers. The step
# is a whole number of strap pitches, and the channel the widest up to 12 um.
# Each origin lies on the M5 track grid, so the partition's pins stay on track.
set strip_height  4.05
set channel_limit 12.0

set step [expr {floor(($partition_width + $channel_limit) / $strap_pitch) * $strap_pitch}]
set channel [expr {$step - $partition_width}]
set row_width [expr {7 * $step + $partition_width}]
set partition_left [snap [expr {($core_left + $core_right - $row_width) / 2}] $m5_pitch]
set partition_bottom [snap [expr {$core_top - $strip_height - $partition_height}] $row_height]
set partition_top [expr {$partition_bottom + $partition_height}]

set index 0
foreach inst $partitions {
  place_fixed $inst [expr {$partition_left + $index * $step}] $partition_bottom R0
  incr index
}

# The band holds no cells: its channels are for routing, and row pieces there
# would be too short for taps. Rows in it are removed before tapcell.
foreach row [$block getRows] {
  set y [um [lindex [$row getOrigin] 1]]
  if {$y >= $partition_bottom - 1e-6 && $y < $partition_top - 1e-6} {
    odb::dbRow_destroy $row
  }
}

puts "floorplan: partitions step $step um, channel [format %.3f $channel] um, M5 straps every $strap_pitch um"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# One upright row. Each pair faces pin edge to pin edge across a channel that
# holds its registers and hold buffers: the west SRAM is mirrored, the east
# one is not. Pairs abut back to back, so no row piece is left between them.
#
# The north band carries what runs along the strip: the core_clk trunk, the
# router bus out to the transmit buffers and the partitions' write streams in
# to the receive buffers, each with a register stage about every 250 um, and
# the registers at the partitions' south pins. These are a few thousand flops
# spread over the whole width, so 40 um is enough. The rest of the height
# goes to the south band, where ingress, hash, local set, merge, final set and
# egress meet the south pins and the centre SRAMs. That logic is most of the
# top's cells and gathers at the centre, so a taller band keeps it compact.
set north_band   40.0
set sram_margin  3.0
set pair_channel 20.0

# The set SRAMs are told by their wrapper's name, the buffers by their unit's.
set sram_kinds {lset *u_lset_ram* fset *u_fset_ram* txbuf *u_txbuf* rxbuf *u_rxbuf*}
foreach {kind pattern} $sram_kinds {
  set bank($kind) {}
}
foreach inst [instances_of fakeram_256x128] {
  set kind ""
  foreach {candidate pattern} $sram_kinds {
    if {$kind eq "" && [string match $pattern [$inst getName]]} {
      set kind $candidate
    }
  }
  if {$kind eq ""} {
    utl::error FLW 913 "floorplan.tcl: SRAM [$inst getName] belongs to no buffer or set"
  }
  lappend bank($kind) $inst
}
foreach {kind count} {txbuf 8 rxbuf 8 lset 4 fset 8} {
  if {[llength $bank($kind)] != $count} {
    utl::error FLW 914 "floorplan.tcl: [llength $bank($kind)] SRAMs of $kind, expected $count"
  }
}

set sram_master [[lindex $bank(fset) 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set pair_width  [expr {2 * $sram_width + $pair_channel}]
# The row sits on a multiple of 2.16 um, where both the cell rows and the M4
# tracks of the SRAM pins line up.
set sram_bottom [snap [expr {$partition_bottom - $north_band - $sram_margin - $sram_height}] 2.16]
set sram_top    [expr {$sram_bottom + $sram_height}]

# SRAMs in pairs, eastward from x
proc place_pairs {srams x} {
  global sram_width sram_bottom sram_height pair_channel channel_density
  foreach {west east} $srams {
    place_fixed $west $x $sram_bottom MY
    place_fixed $east [expr {$x + $sram_width + $pair_channel}] $sram_bottom R0
    set blockage [odb::dbBlockage_create $::block [dbu [expr {$x + $sram_width}]] [dbu $sram_bottom] \
      [dbu [expr {$x + $sram_width + $pair_channel}]] [dbu [expr {$sram_bottom + $sram_height}]]]
    $blockage setMaxDensity $channel_density
    $blockage setSoft
    set x [expr {$x + 2 * $sram_width + $pair_channel}]
  }
}

# Each pair channel is for the cells on the SRAMs' pins and their hold
# buffers: on T13C's tree the first took 1 to 4% of a channel and the second
# at most 1.5%. The SRAMs block M1 to M4, so a net between two channels
# crosses the SRAM row on M6 or goes round it through a band. On T12C's tree
# the placer had filled the centre channels to 33 to 43% with the final
# set's and receive buffers' logic, and the global router took a 109 um net
# of the worst path round the row in 380 um of guides, mostly on M2 and M3,
# which alone cost 160 ps at SS. A partial blockage holds each channel to
# 20% in global placement, so the rest of that logic goes to the bands, where
# nets run freely east-west. It is soft: global placement fills its share of
# it all the same, while detailed placement, which takes any other blockage
# as a hard one, and the repairs keep the channel free for the SRAM pins'
# cells and hold buffers. As a hard blockage, detailed placement of T14 was
# still moving cells out of the channels after 20 minutes (4 minutes in T12).
set channel_density 20.0

# Receive buffers, local set and final set at the centre, beside the merge
set centre [concat [lrange $bank(rxbuf) 0 3] [lrange $bank(lset) 0 1] $bank(fset) \
                   [lrange $bank(lset) 2 3] [lrange $bank(rxbuf) 4 7]]
set centre_width [expr {10 * $pair_width}]
set die_middle   [expr {($core_left + $core_right) / 2}]
set centre_left  [snap [expr {$die_middle - $centre_width / 2}] $m5_pitch]
place_pairs $centre $centre_left

# Transmit buffers toward the ends: the outer pair under its two partitions,
# the inner pair against the centre group
set outer_west [snap [expr {$partition_left + $step - $channel / 2 - $pair_width / 2}] $m5_pitch]
place_pairs [lrange $bank(txbuf) 0 1] $outer_west
place_pairs [lrange $bank(txbuf) 2 3] [expr {$centre_left - $pair_width}]
place_pairs [lrange $bank(txbuf) 4 5] [expr {$centre_left + $centre_width}]
set outer_east [snap [expr {$partition_left + 6 * $step + $partition_width + $channel / 2 - $pair_width / 2}] $m5_pitch]
place_pairs [lrange $bank(txbuf) 6 7] $outer_east

puts "floorplan: SRAM row at y $sram_bottom to $sram_top, centre group from $centre_left um"
puts [format "floorplan: die %.2f x %.2f um, partition band %.2f to %.2f, north band %.2f um, south band %.2f um" \
  [um [$die dx]] [um [$die dy]] $partition_bottom $partition_top \
  [expr {$partition_bottom - $sram_top}] [expr {$sram_bottom - $core_bottom}]]

source [file join [file dirname [info script]] pins.tcl]
