# ----------------------------------------------------------------------------
# straps.tcl  Partition M5 supply straps, read from its abstract
# ----------------------------------------------------------------------------

# The top's M5 straps continue the partitions' own, so that a north pin above
# a partition pin finds its track free. Width, pitch and the first strap's x
# are read from the VDD pins of the partition's abstract, and the spacing from
# the VSS straps.
set partition_master [[ord::get_db] findMaster shuf_port]
if {$partition_master eq "NULL"} {
  utl::error FLW 910 "straps.tcl: no abstract of shuf_port"
}

foreach type {POWER GROUND} {
  set edges($type) {}
  foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] ne $type} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend edges($type) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set edges($type) [lsort -integer -index 0 -unique $edges($type)]
}
if {[llength $edges(POWER)] < 2 || [llength $edges(GROUND)] < 1} {
  utl::error FLW 912 "straps.tcl: shuf_port has too few supply straps on M5"
}
set strap_edges $edges(POWER)

set strap_dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set strap_first [expr {[lindex $strap_edges 0 0] / double($strap_dbu)}]
set strap_width [expr {([lindex $strap_edges 0 1] - [lindex $strap_edges 0 0]) / double($strap_dbu)}]
set strap_pitch [expr {([lindex $strap_edges 1 0] - [lindex $strap_edges 0 0]) / double($strap_dbu)}]

# A pair starts with the strap that has the narrow gap after it. strap_lead
# names that net, strap_lead_first is its first strap's x and strap_spacing
# the gap inside the pair.
set power_first  $strap_first
set ground_first [expr {[lindex $edges(GROUND) 0 0] / double($strap_dbu)}]
set after_power  [expr {fmod($ground_first - $power_first - $strap_width + 100 * $strap_pitch, $strap_pitch)}]
if {$after_power < $strap_pitch / 2} {
  set strap_lead       POWER
  set strap_lead_first $power_first
  set strap_spacing    $after_power
} else {
  set strap_lead       GROUND
  set strap_lead_first $ground_first
  set strap_spacing    [expr {fmod($power_first - $ground_first - $strap_width + 100 * $strap_pitch, $strap_pitch)}]
}
