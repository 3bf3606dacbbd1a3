# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops in place of plain flops
# ----------------------------------------------------------------------------

# scan_replace fails on ASAP7, so the swap is made in the database. SDFH has
# the same QN output as DFFHQN, so functional nets keep their polarity.
# Synchroniser flops (instances u_sync*) and the asynchronous reset flops
# stay as they are and never join a chain.

source [file join [file dirname [info script]] netlist_edit.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en drives nothing in the RTL, so its port may have no net yet
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  utl::error FLW 910 "scan_swap.tcl: no port scan_en"
}
set scan_enable [$port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Reset drivers
# ----------------------------------------------------------------------------
# A flop that drives an asynchronous reset, directly or through logic, stays
# off the chains, as do the flops before it. On a chain it would clear the
# reset synchronisers with shift data, while the tester holds the reset pins
# inactive. The cone runs back from every SETN and RESETN pin and from every
# reset pin of a hard macro, whose synchronisers are inside.
proc reset_cone {block} {
  set queue {}
  foreach inst [$block getInsts] {
    set macro [[$inst getMaster] isBlock]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SETN RESETN} || ($macro && [string match -nocase *rst_n* $pin])} {
        lappend queue [$iterm getNet]
      }
    }
  }

  set seen  [dict create]
  set flops [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst   [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        dict set flops [$inst getName] 1
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "CLK"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $flops
}

set reset_flops [reset_cone $block]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
set swapped 0
set kept    0
set held    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {(^|[./])u_sync} $name]} {
    incr kept
    continue
  }
  if {[dict exists $reset_flops $name]} {
    utl::info FLW 914 "scan_swap.tcl: $name drives a reset and stays off the chains"
    incr held
    continue
  }

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 911 "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$vt"
  }
  set scan [odb::dbInst_create $block $master ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
utl::info FLW 912 "scan_swap.tcl: $swapped flops swapped to SDFH, $kept synchroniser flops and $held reset drivers kept"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis tied each ICG's test enable low. Joined to scan_en, every gated
# register shifts whatever its functional enable.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set tie    [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  if {$tie ne "NULL"} {
    foreach driver [$tie getITerms] {
      if {[$driver isOutputSignal]} {
        remove_if_unloaded [$driver getInst]
      }
    }
    if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
  incr gates
}
utl::info FLW 913 "scan_swap.tcl: $gates clock gates opened by scan_en"
