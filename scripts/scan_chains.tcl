# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chain trace and netlist for shift simulation
# ----------------------------------------------------------------------------

# Run under openroad with SCAN_DB (a placed or later .odb) and SCAN_OUT (a
# folder). Writes netlist.v without power pins or physical-only cells, and
# chains.txt with one line a chain: index, scan flops, inverting stages,
# clock ports of its flops (joined by +), first and last flop. A chain that
# cannot be traced from scan_in to scan_out gets the length -1. The exit status is 1 if anything could not
# be read or written.

proc stop {message} {
  puts "scan_chains: $message"
  exit 1
}

if {[catch {

foreach name {SCAN_DB SCAN_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![file readable $::env(SCAN_DB)]} {
  stop "cannot read $::env(SCAN_DB)"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(SCAN_DB) holds no block"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Cells without signal pins (taps, fill) have no simulation model
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(SCAN_OUT)/netlist.v

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# From a net, the chain continues at scan flop SI pins and the scan_out port,
# through any buffers and inverters that repair put on the way. Returns the
# pins reached, each with the inversions on its path.
proc chain_loads {net inversions depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set invert [regexp {^(INV|CKINV)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $invert}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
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
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
  return none
}

set handle [open $::env(SCAN_OUT)/chains.txt w]
set bad 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set first -
  set last -
  set problem ""
  set clocks {}
  set visited [dict create]
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "no net after stage $length"
      break
    }
    set loads [chain_loads $net 0 0]
    if {[llength $loads] == 0} {
      set problem "open after stage $length (net [$net getName])"
      break
    }
    if {[llength $loads] > 1} {
      set problem "fork after stage $length (net [$net getName])"
      break
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        set problem "ends at $target"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      set problem "loop at $name"
      break
    }
    dict set visited $name 1
    if {$first eq "-"} {
      set first $name
    }
    set last $name
    lappend clocks [clock_port [$target findITerm CLK]]
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$problem ne ""} {
    puts "scan_chains: chain $index: $problem"
    set length -1
    incr bad
  }
  set clocks [join [lsort -unique $clocks] +]
  if {$clocks eq ""} {
    set clocks none
  }
  puts $handle "$index $length $inversions $clocks $first $last"
}
close $handle
if {$index == 0} {
  stop "no scan_in ports"
}
puts "scan_chains: $index chains traced, $bad broken"

} message]} {
  stop $message
}
exit 0
