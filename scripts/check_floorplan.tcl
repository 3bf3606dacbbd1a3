# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed partition against floorplan and scan targets
# ----------------------------------------------------------------------------

# Run under openroad with CHECK_DB (a placed .odb) and CHECK_SETTINGS (the
# partition's config.mk). Every failed target is listed, and the exit status
# is 1 if any failed or if anything could not be read.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc stop {message} {
  puts "FAIL  $message"
  puts "check_floorplan: could not run"
  exit 1
}

if {[catch {

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable file"
  }
}

set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
foreach key {DESIGN_NAME MAX_ROUTING_LAYER SCAN_CHAINS PORT_STRAP_WIDTH} {
  if {![dict exists $settings $key]} {
    stop "$::env(CHECK_SETTINGS) sets no $key"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_DB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
if {[$block getName] ne [dict get $settings DESIGN_NAME]} {
  stop "$::env(CHECK_DB) holds [$block getName], not [dict get $settings DESIGN_NAME]"
}

set utilisation_max 58.0
set top_layer       M5
set pin_layer       M5
set lane_pattern    {^(rx_clk|rx_valid|rx_data|tx_data)([0-3])}
set north_ports     {tx_clk rx_rst_n tx_rst_n}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal routes are held by the router's setting. Supply wires and pins are
# in the database from the floorplan on.
set top_level [routing_level $top_layer]
set setting   [dict get $settings MAX_ROUTING_LAYER]
if {[routing_level $setting] > $top_level} {
  fail "MAX_ROUTING_LAYER is $setting, above $top_layer"
} else {
  pass "MAX_ROUTING_LAYER is $setting"
}

set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high wire or pin shapes above $top_layer"
} else {
  pass "no wire or pin above $top_layer"
}

# ----------------------------------------------------------------------------
# Utilisation and keep-outs
# ----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set outside   0
set unplaced  0
set macros    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
set figure [format "%.1f%% (%.0f of %.0f um2)" $utilisation $cell_area $core_area]
if {$utilisation > $utilisation_max} {
  fail "utilisation $figure, above $utilisation_max%"
} else {
  pass "utilisation $figure"
}
if {$unplaced} {
  fail "$unplaced cells not placed"
}
if {$outside} {
  fail "$outside cells outside the core, in the edge keep-out"
} else {
  pass "every cell inside the core"
}
if {$macros} {
  fail "$macros macros in a partition that has none"
}

set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] &&
        [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
if {$blocked} {
  fail "$blocked cells in placement blockages"
} else {
  pass "placement blockages clear ([llength [$block getBlockages]])"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $pin_layer} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
if {![llength $straps]} {
  fail "no supply straps on $pin_layer"
}

set wrong_side  {}
set wrong_layer {}
set on_strap    {}
set lane_span   [dict create]
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend wrong_side $name
    continue
  }
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend wrong_layer $name
  }
  set north [expr {[regexp $lane_pattern $name] || $name in $north_ports}]
  set edge  [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  if {!$edge} {
    lappend wrong_side $name
  }
  foreach strap $straps {
    lassign $strap left right
    if {[$box xMin] < $right && [$box xMax] > $left} {
      lappend on_strap $name
    }
  }
  if {[regexp $lane_pattern $name -> kind lane]} {
    set x [$box xMin]
    if {[dict exists $lane_span $lane]} {
      lassign [dict get $lane_span $lane] low high
      dict set lane_span $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set lane_span $lane [list $x $x]
    }
  }
}
if {[llength $wrong_side]} {
  fail "[llength $wrong_side] pins off their edge (lane pins north, core pins south): [lrange $wrong_side 0 9]"
} else {
  pass "lane pins on the north edge, core pins on the south edge"
}
if {[llength $wrong_layer]} {
  fail "[llength $wrong_layer] pins not on $pin_layer: [lrange $wrong_layer 0 9]"
}
if {[llength $on_strap]} {
  fail "[llength $on_strap] pins over a supply strap: [lrange $on_strap 0 9]"
}
if {!$supply_pins} {
  fail "no supply pins"
}
set previous -1
set ordered  1
foreach lane {0 1 2 3} {
  if {![dict exists $lane_span $lane]} {
    fail "no pins of lane $lane"
    set ordered 0
    continue
  }
  lassign [dict get $lane_span $lane] low high
  if {$low <= $previous} {
    fail "lane $lane pins overlap the lane before"
    set ordered 0
  }
  set previous $high
}
if {$ordered} {
  pass "lane pins lane by lane, west to east (um): [lmap span [dict values $lane_span] {lmap x $span {um $x}}]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

# Loads behind a net, through buffers and inverters
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# The clock port behind a clock pin
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer [$inst getMaster]]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set chains   [dict get $settings SCAN_CHAINS]
set on_chain [dict create]
set ports    0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != [llength $chains]} {
  fail "$ports scan_in ports for [llength $chains] chains"
}

for {set index 0} {$index < [llength $chains]} {incr index} {
  set clock [lindex $chains $index]
  set port  [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index: no scan_in\[$index\]"
    continue
  }
  set net    [$port getNet]
  set length 0
  set mixed  {}
  set broken ""
  while {1} {
    set next {}
    foreach load [loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan successors after $length flops: [lmap load $next {expr {[string match *dbBTerm $load] ? [$load getName] : [[$load getInst] getName]}}]"
      break
    }
    set load [lindex $next 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        set broken "ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      set broken "loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $index
    incr length
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ne $clock || [regexp {(^|[./])u_sync} [$inst getName]]} {
      lappend mixed [$inst getName]
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "[$inst getName] drives nothing"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $index ($clock): $broken"
  } elseif {[llength $mixed]} {
    fail "chain $index ($clock): [llength $mixed] flops of another clock or synchronisers: [lrange $mixed 0 4]"
  } else {
    pass "chain $index ($clock): $length flops"
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled     [dict create]
foreach load [loads $scan_enable] {
  if {![string match *dbBTerm $load]} {
    dict set enabled [[$load getInst] getName] 1
  }
}
# Flops behind an asynchronous reset, traced back from every SETN and RESETN
# pin and every reset pin of a hard macro, through logic and flops alike
set behind_reset [dict create]
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ($pin in {SETN RESETN} || ([[$inst getMaster] isBlock] && [string match -nocase *rst_n* $pin]))} {
      lappend queue [$iterm getNet]
    }
  }
}
set traced [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    dict set behind_reset [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {CLK SE SI}} {
        lappend queue [$input getNet]
      }
    }
  }
}

set missing {}
set unswapped {}
set resetting {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $on_chain $name] || ![dict exists $enabled $name]} {
      lappend missing $name
    }
    if {[dict exists $behind_reset $name]} {
      lappend resetting $name
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {(^|[./])u_sync} $name]
            && ![dict exists $behind_reset $name]} {
    lappend unswapped $name
  } elseif {[string match ICG* $master] && ![dict exists $enabled $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flops or clock gates off a chain or scan_en: [lrange $missing 0 4]"
} else {
  pass "every scan flop on one chain, every scan flop and clock gate on scan_en"
}
if {[llength $unswapped]} {
  fail "[llength $unswapped] flops or latches without scan outside synchronisers and reset drivers: [lrange $unswapped 0 4]"
}
if {[llength $resetting]} {
  fail "[llength $resetting] scan flops drive an asynchronous reset: [lrange $resetting 0 4]"
} else {
  pass "no scan flop drives an asynchronous reset"
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "check_floorplan: could not run"
  exit 1
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
exit 0
