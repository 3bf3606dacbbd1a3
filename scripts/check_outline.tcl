# ----------------------------------------------------------------------------
# check_outline.tcl  Partition utilisation, channels and top outline
# ----------------------------------------------------------------------------

# Run under openroad with CHECK_PORT_DB (the final partition) and CHECK_TOP_DB
# (the top). CHECK_UTILISATION_PCT and CHECK_CHANNEL_UM set the limits. The
# exit status is 1 on a miss and on anything that can't run.

proc stop {message} {
  puts "FAIL  $message"
  puts "check_outline: could not run"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc open_block {variable expected} {
  set file [setting $variable ""]
  if {$file eq "" || ![file readable $file]} {
    stop "$variable does not name a readable file ('$file')"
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
  return $block
}

if {[catch {

set utilisation_limit [setting CHECK_UTILISATION_PCT 58.0]
set channel_limit     [setting CHECK_CHANNEL_UM 12.0]
set aspect_target     6.0
set aspect_tolerance  0.02
set results {}

# ----------------------------------------------------------------------------
# Partition utilisation
# ----------------------------------------------------------------------------
# Cell area over core area, fill left out, as the placement check counts it.
set block [open_block CHECK_PORT_DB shuf_port]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$cell_area == 0.0} {
  stop "the partition holds no cells"
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
lappend results [list "partition utilisation" [format "%.1f%%" $utilisation] \
                   [format "<= %.1f%%" $utilisation_limit] [expr {$utilisation <= $utilisation_limit}]]

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
set block [open_block CHECK_TOP_DB shuf]
set dbu   [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shuf_port"} continue
  if {![$inst isPlaced]} {
    stop "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}
if {[llength $boxes] != 8} {
  stop "[llength $boxes] shuf_port instances at the top, not 8"
}
set boxes [lsort -integer -index 0 $boxes]

set widest  ""
set overlap {}
set rows    [lsort -unique [lmap box $boxes {lindex $box 2}]]
for {set index 1} {$index < 8} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] - west_right - - west_name
  lassign [lindex $boxes $index] east_left - - - east_name
  set width [expr {($east_left - $west_right) / double($dbu)}]
  if {$width < 0} {
    lappend overlap "$west_name $east_name"
  }
  if {$widest eq "" || $width > [lindex $widest 0]} {
    set widest [list $width "$west_name to $east_name"]
  }
}
lappend results [list "widest channel" [format "%.2f um (%s)" {*}$widest] \
                   [format "<= %.1f um" $channel_limit] [expr {[lindex $widest 0] <= $channel_limit}]]
lappend results [list "partitions in one row" "[llength $rows] rows, [llength $overlap] overlaps" \
                   "1 row, 0 overlaps" [expr {[llength $rows] == 1 && ![llength $overlap]}]]

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lappend results [list "top aspect" [format "%.3f (%.2f x %.2f um)" $aspect \
                   [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
                   [format "%.1f +-%.0f%%" $aspect_target [expr {100 * $aspect_tolerance}]] \
                   [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set misses 0
puts [format "%-24s %-42s %-18s %s" target measured limit result]
foreach row $results {
  lassign $row target measured limit met
  if {!$met} {
    incr misses
  }
  puts [format "%-24s %-42s %-18s %s" $target $measured $limit [expr {$met ? "ok" : "FAIL"}]]
}

} message]} {
  puts "FAIL  check crashed: $message"
  puts "check_outline: could not run"
  exit 1
}

if {$misses} {
  puts "check_outline: $misses failed"
  exit 1
}
puts "check_outline: passed"
exit 0
