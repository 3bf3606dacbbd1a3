# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------

# SCAN_CHAINS names the clock port of each chain in order of scan_in[i],
# counted from SCAN_CHAIN_FIRST (0 if unset). A clock named several times has
# its flops split over that many chains. Each
# chain holds flops of its own clock only, so no lock-up latch is needed.
# SDFH has only QN, so every stage inverts the shifted data.

source [file join [file dirname [info script]] netlist_edit.tcl]

set block [ord::get_db_block]

# Pins are placed before this step, so the stock step skips its placement.
# Chains are ordered by location, so the cells are placed here first.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set chains $::env(SCAN_CHAINS)
set flops [dict create]
foreach clock [lsort -unique $chains] {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 920 "scan_stitch.tcl: [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Horizontal bands from south to north, alternately west to east and back.
proc snake {insts} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 921 "scan_stitch.tcl: no port $name"
  }
  return $port
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set first [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set chain 0
foreach clock [lsort -unique $chains] {
  set indices [lmap index [lsearch -all $chains $clock] {expr {$index + $first}}]
  set ordered [snake [dict get $flops $clock]]
  set share   [expr {int(ceil(double([llength $ordered]) / [llength $indices]))}]
  foreach index $indices {
    set members [lrange $ordered 0 [expr {$share - 1}]]
    set ordered [lrange $ordered $share end]
    if {![llength $members]} {
      utl::error FLW 922 "scan_stitch.tcl: chain $index on $clock has no flops"
    }

    # scan_in to the first flop
    set scan_in [port_net "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_in\[$index\]"]
      $scan_in connect $net
    }

    # Each flop's QN to the next flop's SI
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $qn connect $net
      }
    }

    # Last flop to scan_out, in place of the RTL's constant
    set scan_out [port_net "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          remove_if_unloaded [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $net
    utl::info FLW 923 "scan_stitch.tcl: chain $index on $clock, [llength $members] flops"
    incr chain
  }
}
