# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chain trace and netlist for shift simulation
# ----------------------------------------------------------------------------

# Run under openroad with SCAN_DB (a placed or later .odb) and SCAN_OUT (a
# folder). Writes netlist.v without power pins or physical-only cells, and
# chains.txt with one line a chain: index, scan flops, inverting stages,
# clock ports of its flops (joined by +), first and last flop. A chain that
# cannot be traced from scan_in to scan_out gets the length -1. The exit status is 1 if anything could not
# be read or written.
#
# With SCAN_NETLIST, SCAN_DESIGN and SCAN_LEFS in place of SCAN_DB, a
# netlist is linked and traced, and no netlist.v is written. SCAN_PARTITION
# names a hardened block of the design and SCAN_PARTITION_CHAINS its
# chains.txt, so that a chain entering the block at scan_in[k] takes the
# stages of the block's chain k and leaves at scan_out[k].

proc stop {message} {
  puts "scan_chains: $message"
  exit 1
}

if {[catch {

set netlist_only [info exists ::env(SCAN_NETLIST)]
set inputs {SCAN_DB SCAN_OUT}
if {$netlist_only} {
  set inputs {SCAN_NETLIST SCAN_DESIGN SCAN_LEFS SCAN_OUT}
}
foreach name $inputs {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {$netlist_only} {
  set source $::env(SCAN_NETLIST)
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design $::env(SCAN_DESIGN)
} else {
  set source $::env(SCAN_DB)
  if {![file readable $source]} {
    stop "cannot read $source"
  }
  read_db $source
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$source holds no block"
}

# Chains of the hardened block, as written by this script
set partition ""
set partition_chains [dict create]
if {[info exists ::env(SCAN_PARTITION)]} {
  set partition $::env(SCAN_PARTITION)
  set handle [open $::env(SCAN_PARTITION_CHAINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    dict set partition_chains [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Cells without signal pins (taps, fill) have no simulation model
if {!$netlist_only} {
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
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# From a net, the chain continues at scan flop SI pins, the hardened block's
# scan_in pins and the scan_out port, through any buffers and inverters that
# repair put on the way. Returns the pins reached, each with the inversions
# on its path.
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
    } elseif {$master eq $::partition && [string match "scan_in*" $pin]} {
      lappend found [list partition $iterm $inversions]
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

    # Through the hardened block, on its chain of the same index
    if {$kind eq "partition"} {
      set inst [$target getInst]
      set name [$inst getName]
      regexp {\[([0-9]+)\]} [[$target getMTerm] getName] -> inner
      if {[dict exists $visited $name/$inner]} {
        set problem "loop at $name chain $inner"
        break
      }
      dict set visited $name/$inner 1
      set scan_out [$inst findITerm "scan_out\[$inner\]"]
      if {![dict exists $partition_chains $inner] || $scan_out eq "NULL"} {
        set problem "$name has no chain $inner"
        break
      }
      lassign [dict get $partition_chains $inner] inner_length inner_inversions inner_clocks inner_first inner_last
      if {$inner_length < 0} {
        set problem "chain $inner of $name is broken"
        break
      }
      if {$first eq "-"} {
        set first $name/$inner_first
      }
      set last $name/$inner_last
      foreach pin [split $inner_clocks +] {
        set clock_pin [$inst findITerm $pin]
        if {$clock_pin eq "NULL"} {
          lappend clocks $name/$pin
        } else {
          lappend clocks [clock_port $clock_pin]
        }
      }
      incr length $inner_length
      incr inversions $inner_inversions
      set net [$scan_out getNet]
      continue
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
