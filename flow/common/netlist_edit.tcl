# ----------------------------------------------------------------------------
# netlist_edit.tcl  Shared database edits of the scan steps
# ----------------------------------------------------------------------------

# Drop a tie cell or buffer whose output has no load left
proc remove_if_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  }
  odb::dbInst_destroy $inst
}
