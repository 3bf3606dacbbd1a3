# ----------------------------------------------------------------------------
# pins.tcl  Port partition pin placement
# ----------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set block [ord::get_db_block]
set ::die [$block getDieArea]
set ::dbu [$block getDbUnitsPerMicron]

set ::pin_layer    M5
set ::pin_width    0.024
set ::pin_depth    0.5
set ::track_offset 0.012
set ::track_pitch  0.048
set ::corner_gap   2.0

# Ports of one bus in ascending bit order, or one scalar port
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# M5 tracks along the edge, clear of the supply straps that share the layer
proc free_tracks {} {
  global die dbu track_offset track_pitch corner_gap
  set core   [[ord::get_db_block] getCoreArea]
  set left   [expr {[$die xMin] / double($dbu) + $corner_gap}]
  set right  [expr {[$die xMax] / double($dbu) - $corner_gap}]
  set origin [expr {[$core xMin] / double($dbu) + $::env(PORT_STRAP_OFFSET)}]
  set pitch  $::env(PORT_STRAP_PITCH)
  set pair   [expr {2 * $::env(PORT_STRAP_WIDTH) + $::env(PORT_STRAP_SPACING)}]
  set tracks {}
  for {set x [expr {$track_offset + ceil(($left - $track_offset) / $track_pitch) * $track_pitch}]} \
      {$x <= $right} {set x [expr {$x + $track_pitch}]} {
    set phase [expr {fmod($x - $origin + 10 * $pitch, $pitch)}]
    if {$phase > -0.1 && $phase < $pair + 0.1} continue
    if {$phase > $pitch - 0.1} continue
    lappend tracks $x
  }
  return $tracks
}

# Spread the ports evenly over the free tracks, west to east
proc place_edge {ports edge} {
  global die dbu pin_layer pin_width pin_depth
  set tracks [free_tracks]
  set count  [llength $ports]
  if {$count > [llength $tracks]} {
    utl::error FLW 902 "pins.tcl: $count ports on the $edge edge, [llength $tracks] free tracks"
  }
  set step [expr {double([llength $tracks]) / $count}]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu)}]
  } else {
    set y [expr {[$die yMin] / double($dbu)}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $i] -layer $pin_layer \
      -location [list $x $y] -pin_size [list $pin_width $pin_depth] \
      -force_to_die_boundary -placed_status
  }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Lane by lane under the PHY, each lane's receive pins ahead of its transmit
# pins. The transmit clock and the link resets sit in the middle, where the
# transmit tree and the reset synchronisers serve all four lanes.
proc lane_ports {lane} {
  concat rx_clk$lane rx_valid$lane [port_bits rx_data$lane] [port_bits tx_data$lane]
}

set north [concat [lane_ports 0] [lane_ports 1] \
                  tx_clk rx_rst_n tx_rst_n \
                  [lane_ports 2] [lane_ports 3]]
place_edge $north north

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Transmit queue to the west, receive queue to the east, with the core clock
# and reset in the middle, where the top's clock tree reaches the partition.
set south [concat [port_bits scan_in] scan_en scan_mode \
                  [port_bits txq_data] txq_valid txq_ready \
                  cfg_link_enable cfg_error_clear \
                  core_rst_n core_clk \
                  stat_link_up stat_aligned stat_error stat_crc_error \
                  rxq_release [port_bits rxq_free] \
                  rxq_valid rxq_commit rxq_abort [port_bits rxq_data] \
                  [port_bits scan_out]]
place_edge $south south

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set listed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    utl::error FLW 903 "pins.tcl: port [$bterm getName] has no place on an edge"
  }
}
