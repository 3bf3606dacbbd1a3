# ----------------------------------------------------------------------------
# floorplan.tcl  Top level macros, keep-outs and pins
# ----------------------------------------------------------------------------

# ORFS sources this file inside a procedure, so the names that the procedures
# below share are declared global.
global block dbu core_left strap_first strap_width strap_spacing strap_pitch strap_offset \
  m5_pitch m5_offset sram_width sram_bottom sram_top pair_channel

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
set m5_offset   0.012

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

set strap_offset [expr {fmod($partition_left + $strap_first - $core_left, $strap_pitch)}]
puts "floorplan: partitions step $step um, channel [format %.3f $channel] um, M5 straps every $strap_pitch um"

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# One upright row. Each pair faces pin edge to pin edge across a channel that
# holds its registers and hold buffers: the west SRAM is mirrored, the east
# one is not. Pairs abut back to back, so no row piece is left between them.
set north_band   30.0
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
  global sram_width sram_bottom pair_channel
  foreach {west east} $srams {
    place_fixed $west $x $sram_bottom MY
    place_fixed $east [expr {$x + $sram_width + $pair_channel}] $sram_bottom R0
    set x [expr {$x + 2 * $sram_width + $pair_channel}]
  }
}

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

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top    [um [$die yMax]]
set pin_depth  0.5

# A port's single net reaches the partition pin whose x the top pin takes.
proc partition_pin_x {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "shuf_port"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [um $x]
      }
    }
  }
  return ""
}

# North: every lane port straight above its partition pin
set north_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^p[0-7]_} [$bterm getName]]} continue
  set x [partition_pin_x $bterm]
  if {$x eq ""} {
    utl::error FLW 915 "floorplan.tcl: [$bterm getName] reaches no partition pin"
  }
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_top] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
  incr north_count
}

# M5 tracks along an edge, clear of the top's straps
proc free_tracks {left right} {
  set pitch  $::strap_pitch
  set origin [expr {$::core_left + $::strap_offset}]
  set pair   [expr {2 * $::strap_width + $::strap_spacing}]
  set tracks {}
  set x [expr {$::m5_offset + ceil(($left - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
  for {} {$x <= $right} {set x [expr {$x + $::m5_pitch}]} {
    set phase [expr {fmod($x - $origin + 100 * $pitch, $pitch)}]
    if {$phase < $pair + 0.1 || $phase > $pitch - 0.1} continue
    lappend tracks $x
  }
  return $tracks
}

# Ports of one bus in ascending bit order, or one scalar port
proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 916 "floorplan.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# South: centred, row input west of the clock and reset, outputs east, scan
# ports on both flanks
set south [concat [lrange [port_bits scan_in] 0 25] \
                  [port_bits s_row_tdata] s_row_tvalid s_row_tlast s_row_tready \
                  scan_en scan_mode core_rst_n core_clk \
                  m_distinct_tready m_distinct_tvalid m_distinct_tlast [port_bits m_distinct_tdata] \
                  m_spill_tready m_spill_tvalid m_spill_tlast [port_bits m_spill_tdata] \
                  [lrange [port_bits scan_in] 26 end] [port_bits scan_out]]
set south_pitch 0.48
set south_span  [expr {[llength $south] * $south_pitch * 1.2}]
set tracks [free_tracks [expr {$die_middle - $south_span / 2}] [expr {$die_middle + $south_span / 2}]]
set stride [expr {double([llength $tracks]) / [llength $south]}]
for {set i 0} {$i < [llength $south]} {incr i} {
  set x [lindex $tracks [expr {int(($i + 0.5) * $stride)}]]
  place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x $die_bottom] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
}

# West and east: the ring enters west and leaves east, at the south band
set ring_pitch 0.96
set ring_y [expr {$core_bottom + 10.0}]
set west [concat ring_clk ring_rst_n [port_bits ring_in]]
for {set i 0} {$i < [llength $west]} {incr i} {
  place_pin -pin_name [lindex $west $i] -layer M4 -location [list $die_left [expr {$ring_y + $i * $ring_pitch}]] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary -placed_status
}
set east [port_bits ring_out]
for {set i 0} {$i < [llength $east]} {incr i} {
  place_pin -pin_name [lindex $east $i] -layer M4 -location [list $die_right [expr {$ring_y + $i * $ring_pitch}]] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary -placed_status
}

set listed [expr {$north_count + [llength $south] + [llength $west] + [llength $east]}]
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$listed != $ports} {
  utl::error FLW 917 "floorplan.tcl: $listed of $ports ports placed"
}
puts "floorplan: $north_count north, [llength $south] south, [llength $west] west, [llength $east] east pins"
