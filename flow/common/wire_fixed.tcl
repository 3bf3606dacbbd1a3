# ----------------------------------------------------------------------------
# wire_fixed.tcl  Hold a routed net's wire fixed through a detailed route
# ----------------------------------------------------------------------------

# The detailed router rips up no net whose wire starts with a FIXED path. The
# database cannot change the type of a stored path, and the Tcl interface
# cannot read a patch rectangle back, so the wire is not written again.
# Instead a copy of its first segment or via, typed FIXED, goes in front of
# the unchanged wire. That copy overlaps its own net only, but it would count
# twice in extraction, so wire_restore puts the saved wire back after the
# route.

# Decoded ops, patch rectangles by position only
proc wire_ops {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } default {
        lappend ops [list op $op]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# Returns the saved wire, which wire_restore takes
proc wire_fixed {net} {
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL"} {
    error "wire_fixed: net $name has no wire"
  }
  set block [$net getBlock]

  # First path, up to its first segment or via
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  if {[$decoder next] != $odb::dbWireDecoder_PATH} {
    error "wire_fixed: wire of net $name does not start with a path"
  }
  set layer [$decoder getLayer]
  set rule {}
  set lead {}
  while {[llength $lead] < 2} {
    set op [$decoder next]
    switch -- $op \
      $odb::dbWireDecoder_RULE {
        set rule [list [$decoder getRule]]
      } $odb::dbWireDecoder_POINT {
        lappend lead [list addPoint {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend lead [list addPoint {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend lead [list addVia [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend lead [list addTechVia [$decoder getTechVia]]
      } default {
        error "wire_fixed: first path of net $name has no segment or via (op $op)"
      }
  }
  odb::delete_dbWireDecoder $decoder
  if {[lindex $lead 0 0] ne "addPoint"} {
    error "wire_fixed: first path of net $name starts without a point"
  }

  # Saved copy, then the fixed lead in front of the wire
  set ops [wire_ops $wire]
  set saved [odb::dbWire_create $block]
  $saved append $wire
  set fixed [odb::dbWire_create $block]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED {*}$rule
  foreach item $lead {
    $encoder {*}$item
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  $fixed append $wire
  $fixed attach $net

  set now [wire_ops [$net getWire]]
  if {[lindex $now 0 2] ne "FIXED" || [lrange $now end-[expr {[llength $ops] - 1}] end] ne $ops} {
    error "wire_fixed: net $name does not read as its wire behind a fixed lead"
  }
  return $saved
}

# The net must still hold the fixed lead and the saved wire behind it
proc wire_restore {net saved} {
  set ops [wire_ops $saved]
  set now [wire_ops [$net getWire]]
  if {[lindex $now 0 2] ne "FIXED" || [lrange $now end-[expr {[llength $ops] - 1}] end] ne $ops} {
    error "wire_restore: net [$net getName] no longer holds its fixed wire"
  }
  $saved attach $net
}
