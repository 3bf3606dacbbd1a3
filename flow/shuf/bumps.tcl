# ----------------------------------------------------------------------------
# bumps.tcl  Supply feed points under the bump array, as TOML
# ----------------------------------------------------------------------------

# Run as: BUMP_DB=x.odb openroad -exit -no_init bumps.tcl
# The bumps form a 50 um checkerboard of VDD and VSS pads of 16 um over the
# whole die, so each rail has a bump every 50 um along a diagonal. A bump
# feeds the M7 straps of its rail that pass under its pad, at the pad's
# centre. The lines printed are the [power] sources of the sign-off file.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 50.0
set pad   16.0

# M7 strap centres of each rail
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set columns [expr {int([$die dx] / double($dbu) / $pitch)}]
set rows    [expr {int([$die dy] / double($dbu) / $pitch)}]
set left    [expr {([$die dx] / double($dbu) - ($columns - 1) * $pitch) / 2}]
set bottom  [expr {([$die dy] / double($dbu) - ($rows - 1) * $pitch) / 2}]
foreach net {VDD VSS} {
  set points($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$left + $column * $pitch}]
    set y [expr {$bottom + $row * $pitch}]
    foreach strap $straps($net) {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $pad / 2 && $y >= $low && $y <= $high} {
        lappend points($net) [format {["M7", %.3f, %.3f]} $strap_x $y]
      }
    }
  }
}
foreach net {VDD VSS} {
  puts "sources.$net = \[[join $points($net) {, }]\]"
}
