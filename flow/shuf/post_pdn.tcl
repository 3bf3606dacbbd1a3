# ----------------------------------------------------------------------------
# post_pdn.tcl  Top M5 straps in line with every partition's
# ----------------------------------------------------------------------------

# Each partition's VDD straps must continue a top VDD strap in the port
# buffer strip above it, or the north pins lose their free tracks.
set block [ord::get_db_block]
set top_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend top_straps [$box xMin]
    }
  }
}

set misaligned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shuf_port"} continue
  set x0 [lindex [$inst getLocation] 0]
  foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5" && [expr {$x0 + [$box xMin]}] ni $top_straps} {
        incr misaligned
      }
    }
  }
}
if {$misaligned} {
  utl::error FLW 920 "post_pdn.tcl: $misaligned partition VDD straps have no top M5 strap in line"
}
puts "post_pdn: every partition VDD strap continues a top M5 strap"
