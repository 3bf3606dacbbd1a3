# ----------------------------------------------------------------------------
# vt_limit.tcl  Hold SLVT cells to the specification's share
# ----------------------------------------------------------------------------

# Synthesis and repair pick SLVT wherever it is fastest. Above the limit, the
# SLVT cells with the most setup slack go back to LVT, which has the same
# footprint, so placement stays legal. The step fails if the limit can't be
# reached without a cell whose slack is under the margin.

set block  [ord::get_db_block]
set db     [ord::get_db]
set limit  [expr {$::env(SLVT_LIMIT_PCT) / 100.0}]
set margin 0.050

# Clock tree buffers keep their SLVT, which holds the tree's insertion delay
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set cells 0
set fast  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]] && ![clock_cell $inst]} {
    lappend fast $inst
  }
}

set excess [expr {[llength $fast] - int(floor($limit * $cells))}]
utl::info FLW 930 "vt_limit.tcl: [llength $fast] SLVT of $cells cells, limit $::env(SLVT_LIMIT_PCT)%"

if {$excess > 0} {
  estimate_parasitics -placement

  # Worst setup slack through each SLVT cell's output, in the tool's units
  set ranked {}
  foreach inst $fast {
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    lappend ranked [list $worst $inst]
  }

  set margin_time [sta::time_sta_ui [expr {$margin * 1e-9}]]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$swapped >= $excess} break
    lassign $entry slack inst
    if {$slack < $margin_time} break
    set name  [regsub {_SL$} [[$inst getMaster] getName] _L]
    set lower [$db findMaster $name]
    if {$lower eq "NULL"} continue
    $inst swapMaster $lower
    incr swapped
  }
  if {$swapped < $excess} {
    utl::error FLW 931 "vt_limit.tcl: only $swapped of $excess SLVT cells have $margin ns of slack to give up"
  }
  utl::info FLW 932 "vt_limit.tcl: $swapped SLVT cells moved to LVT"
}
