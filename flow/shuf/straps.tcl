# ----------------------------------------------------------------------------
# straps.tcl  Partition M5 supply straps, read from its abstract
# ----------------------------------------------------------------------------

# The top's M5 straps continue the partitions' own, so that a north pin above
# a partition pin finds its track free. Width, pitch and the first strap's x
# are read from the VDD pins of the partition's abstract, and the spacing from
# its first VSS strap.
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
set strap_spacing [expr {fmod(([lindex $edges(GROUND) 0 0] - [lindex $strap_edges 0 1]) / double($strap_dbu) + $strap_pitch, $strap_pitch)}]
