# ----------------------------------------------------------------------------
# rtl_files.tcl  List the RTL files below one top module
# ----------------------------------------------------------------------------

# Usage: tclsh rtl_files.tcl RTL_DIR TOP
# Every module lives in RTL_DIR/NAME.v, so the hierarchy is followed by file
# name. Names without a file (library cells, SRAM views) are left to the tool.
lassign $argv directory top

set pending [list $top]
set found {}
while {[llength $pending]} {
  set pending [lassign $pending name]
  set file [file join $directory $name.v]
  if {[dict exists $found $name] || ![file exists $file]} continue
  dict set found $name $file

  set handle [open $file]
  set text [regsub -all {//[^\n]*|/\*.*?\*/} [read $handle] ""]
  close $handle
  foreach {match child} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:#\s*\(|[A-Za-z_]\w*\s*\()} $text] {
    if {$child ni {module input output inout wire reg assign always if else for case function task}} {
      lappend pending $child
    }
  }
}

if {![dict exists $found $top]} {
  puts stderr "rtl_files: no [file join $directory $top.v]"
  exit 1
}
puts [dict values $found]
