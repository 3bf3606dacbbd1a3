# ----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of cells, by level and in all
# ----------------------------------------------------------------------------

# Run under openroad with CHECK_PORT_DB, CHECK_TOP_DB or both. With both, the
# hierarchy counts the top's own cells and eight partitions. CHECK_SLVT_PCT
# sets the limit. The exit status is 1 on a share over the limit and on
# anything that can't run.

proc stop {message} {
  puts "FAIL  $message"
  puts "slvt_share: could not run"
  exit 1
}

if {[catch {

set limit [expr {[info exists ::env(CHECK_SLVT_PCT)] ? $::env(CHECK_SLVT_PCT) : 25.0}]

# Logic cells only: taps, fill, antenna diodes, macros and partitions have
# no threshold flavour that counts.
proc count {file expected} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$file holds no block"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $expected} {
    stop "$file holds [$block getName], not $expected"
  }
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    stop "$file holds no logic cells"
  }
  return [list $cells $slvt]
}

set rows {}
foreach {variable design} {CHECK_PORT_DB shuf_port CHECK_TOP_DB shuf} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set counted($design) [count $::env($variable) $design]
    lappend rows [list $design {*}$counted($design)]
  }
}
if {![llength $rows]} {
  stop "neither CHECK_PORT_DB nor CHECK_TOP_DB is set"
}
if {[info exists counted(shuf_port)] && [info exists counted(shuf)]} {
  lassign $counted(shuf_port) port_cells port_slvt
  lassign $counted(shuf) top_cells top_slvt
  lappend rows [list "shuf with 8 shuf_port" [expr {$top_cells + 8 * $port_cells}] [expr {$top_slvt + 8 * $port_slvt}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set misses 0
puts [format "%-24s %9s %9s %8s %7s  %s" level cells SLVT share limit result]
foreach row $rows {
  lassign $row level cells slvt
  set share [expr {100.0 * $slvt / $cells}]
  set result ok
  if {$share > $limit} {
    set result FAIL
    incr misses
  }
  puts [format "%-24s %9d %9d %7.1f%% %6.1f%%  %s" $level $cells $slvt $share $limit $result]
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "slvt_share: could not run"
  exit 1
}

if {$misses} {
  puts "slvt_share: $misses levels over the limit"
  exit 1
}
puts "slvt_share: passed"
exit 0
