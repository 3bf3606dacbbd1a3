# ----------------------------------------------------------------------------
# pins.tcl  Top level pins by edge and interface
# ----------------------------------------------------------------------------

# Sourced by floorplan.tcl, and again before global placement because the
# place stage's own pin step moves every pin. ORFS sources hooks inside a
# procedure, so the names that the procedures below share are global.
global pin_block pin_dbu pin_strap_origin pin_strap_pitch pin_strap_blocked

set pin_block [ord::get_db_block]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set die       [$pin_block getDieArea]
set core      [$pin_block getCoreArea]

proc pin_um {value} {
  return [expr {$value / double($::pin_dbu)}]
}

set die_left    [pin_um [$die xMin]]
set die_right   [pin_um [$die xMax]]
set die_bottom  [pin_um [$die yMin]]
set die_top     [pin_um [$die yMax]]
set core_left   [pin_um [$core xMin]]
set core_right  [pin_um [$core xMax]]
set core_bottom [pin_um [$core yMin]]
set die_middle  [expr {($core_left + $core_right) / 2}]
set pin_depth   0.5
set m5_pitch    0.048
set m5_offset   0.012

# The top's M5 straps continue the first partition's, so their phase along x
# comes from that partition's origin.
source [file join [file dirname [info script]] straps.tcl]

set first_partition ""
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] eq "shuf_port" && [$inst isPlaced]} {
    if {$first_partition eq "" || [lindex [$inst getLocation] 0] < [lindex [$first_partition getLocation] 0]} {
      set first_partition $inst
    }
  }
}
if {$first_partition eq ""} {
  utl::error FLW 918 "pins.tcl: no placed shuf_port"
}
# Phases along the pitch, from the leading strap's edge, that the two straps
# of a pair cover
set pin_strap_pitch  $strap_pitch
set pin_strap_origin [expr {[pin_um [lindex [$first_partition getLocation] 0]] + $strap_lead_first}]
set pin_strap_blocked [list [list 0.0 $strap_width] \
  [list [expr {$strap_width + $strap_spacing}] [expr {2 * $strap_width + $strap_spacing}]]]

# A port's single net reaches the partition pin whose x the top pin takes
proc partition_pin_x {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "shuf_port"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [pin_um $x]
      }
    }
  }
  return ""
}

# M5 tracks along an edge, clear of the top's straps
proc free_tracks {left right} {
  set tracks {}
  set x [expr {0.012 + ceil(($left - 0.012) / 0.048) * 0.048}]
  for {} {$x <= $right} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $::pin_strap_origin + 1000 * $::pin_strap_pitch, $::pin_strap_pitch)}]
    set free 1
    foreach span $::pin_strap_blocked {
      lassign $span low high
      foreach shift [list 0.0 $::pin_strap_pitch [expr {-$::pin_strap_pitch}]] {
        if {$phase + $shift > $low - 0.1 && $phase + $shift < $high + 0.1} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Ports of one bus in ascending bit order, or one scalar port
proc port_bits {name} {
  set bits {}
  foreach bterm [$::pin_block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 916 "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ----------------------------------------------------------------------------
# North
# ----------------------------------------------------------------------------
# Every lane port straight above its partition pin
set north_count 0
set north_x {}
foreach bterm [$pin_block getBTerms] {
  if {![regexp {^p[0-7]_} [$bterm getName]]} continue
  set x [partition_pin_x $bterm]
  if {$x eq ""} {
    utl::error FLW 915 "pins.tcl: [$bterm getName] reaches no partition pin"
  }
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $die_top] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
  lappend north_x $x
  incr north_count
}

# The chains that pass through a partition start and end on the north edge
# above it. From the south edge a chain end crossed up to 800 um of die, and
# the func mode's 450 ps port budget failed by 400 ps.
proc track_order {centre a b} {
  return [expr {abs($a - $centre) < abs($b - $centre) ? -1 : 1}]
}

proc track_used {used x} {
  foreach other $used {
    if {abs($other - $x) < 0.047} {
      return 1
    }
  }
  return 0
}

set north_scan {}
foreach name {scan_in scan_out} {
  foreach port [port_bits $name] {
    set pin_x [partition_pin_x [$pin_block findBTerm $port]]
    if {$pin_x eq ""} continue
    # The partition's scan pins share their tracks with lane pins on its
    # north edge, so each takes the nearest free track.
    set x ""
    foreach track [lsort -command [list track_order $pin_x] [free_tracks [expr {$pin_x - 3.0}] [expr {$pin_x + 3.0}]]] {
      if {[track_used $north_x $track]} continue
      set x $track
      break
    }
    if {$x eq ""} {
      utl::error FLW 919 "pins.tcl: no free north track near $port"
    }
    place_pin -pin_name $port -layer M5 -location [list $x $die_top] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
    lappend north_x $x
    lappend north_scan $port
    incr north_count
  }
}

# The top's own chains are stitched by location after the first placement,
# and this script runs again before the next. An end whose flop lies in the
# northern half of the core stands on the north edge above that flop: from
# the south edge, the chain end in the north band missed the func mode's
# 450 ps port budget by 307 ps. Before stitching, every such port stays south.
proc chain_flop_xy {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set want [expr {[$bterm getIoType] eq "INPUT" ? "SI" : "QN"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] ne $want} continue
    if {![$inst isPlaced]} {
      return ""
    }
    lassign [$inst getLocation] x y
    return [list [pin_um $x] [pin_um $y]]
  }
  return ""
}

set core_top    [pin_um [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
foreach name {scan_in scan_out} {
  foreach port [port_bits $name] {
    if {[lsearch -exact $north_scan $port] >= 0} continue
    set bterm [$pin_block findBTerm $port]
    if {[partition_pin_x $bterm] ne ""} continue
    set xy [chain_flop_xy $bterm]
    if {$xy eq ""} continue
    lassign $xy flop_x flop_y
    if {$flop_y < $core_middle} continue
    set x ""
    foreach track [lsort -command [list track_order $flop_x] [free_tracks [expr {$flop_x - 20.0}] [expr {$flop_x + 20.0}]]] {
      if {[track_used $north_x $track]} continue
      set x $track
      break
    }
    if {$x eq ""} {
      utl::error FLW 924 "pins.tcl: no free north track near the chain end of $port"
    }
    place_pin -pin_name $port -layer M5 -location [list $x $die_top] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
    lappend north_x $x
    lappend north_scan $port
    incr north_count
    puts "pins: $port on the north edge at x $x, above its chain end at ($flop_x, $flop_y)"
  }
}

# ----------------------------------------------------------------------------
# South
# ----------------------------------------------------------------------------
# Centred: row input west of the clock and reset, outputs east, scan ports on
# both flanks
set south [concat [lrange [port_bits scan_in] 0 25] \
                  [port_bits s_row_tdata] s_row_tvalid s_row_tlast s_row_tready \
                  scan_en scan_mode core_rst_n core_clk \
                  m_distinct_tready m_distinct_tvalid m_distinct_tlast [port_bits m_distinct_tdata] \
                  m_spill_tready m_spill_tvalid m_spill_tlast [port_bits m_spill_tdata] \
                  [lrange [port_bits scan_in] 26 end] [port_bits scan_out]]
set south [lmap port $south {expr {[lsearch -exact $north_scan $port] < 0 ? $port : [continue]}}]
set south_pitch 0.48
set south_span  [expr {[llength $south] * $south_pitch * 1.2}]
set tracks [free_tracks [expr {$die_middle - $south_span / 2}] [expr {$die_middle + $south_span / 2}]]
set stride [expr {double([llength $tracks]) / [llength $south]}]
for {set i 0} {$i < [llength $south]} {incr i} {
  set x [lindex $tracks [expr {int(($i + 0.5) * $stride)}]]
  place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x $die_bottom] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary -placed_status
}

# ----------------------------------------------------------------------------
# West and east
# ----------------------------------------------------------------------------
# The ring enters west and leaves east, in the south band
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
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$pin_block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$listed != $ports} {
  utl::error FLW 917 "pins.tcl: $listed of $ports ports placed"
}
puts "pins: $north_count north, [llength $south] south, [llength $west] west, [llength $east] east"
