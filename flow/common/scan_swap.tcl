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
# Flops
# ----------------------------------------------------------------------------
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {(^|[./])u_sync} $name]} {
    incr kept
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
utl::info FLW 912 "scan_swap.tcl: $swapped flops swapped to SDFH, $kept synchroniser flops kept"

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
