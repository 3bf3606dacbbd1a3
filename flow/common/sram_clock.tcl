# ----------------------------------------------------------------------------
# sram_clock.tcl  Ungated clock leaves for the SRAMs
# ----------------------------------------------------------------------------

# A clock net is gated when a clock gate, or any cell with more than one
# input, stands between it and the core_clk port.
proc clock_net_gated {net} {
  global clock_net_state
  set path {}
  set state ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[info exists clock_net_state($name)]} {
      set state $clock_net_state($name)
      break
    }
    lappend path $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set state 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "core_clk"} {
          set state 0
        }
      }
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set state 1
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set state 1
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$state eq ""} {
    utl::error FLW 960 "sram_clock.tcl: no end of the clock path above [lindex $path 0]"
  }
  foreach name $path {
    set clock_net_state($name) $state
  }
  return $state
}

# Each SRAM clock pin on a gated net gets the net of the nearest register
# whose leaf buffer is on an ungated path. Returns {instance old new} moves.
proc sram_clock_moves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_net_gated $clock]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $clock]
  }
  set moves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![clock_net_gated $net]} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    set nearest 1e18
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y leaf_net
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $leaf_net
      }
    }
    if {$best eq ""} {
      utl::error FLW 961 "sram_clock.tcl: no ungated register leaf for [$inst getName]"
    }
    lappend moves [list $inst $net $best]
  }
  return $moves
}
