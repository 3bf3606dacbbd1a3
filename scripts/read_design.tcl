# ----------------------------------------------------------------------------
# read_design.tcl  Design, parasitics and constraints for the checks
# ----------------------------------------------------------------------------

# Sourced by the check scripts, which name themselves in check. Two kinds of
# input:
#   flat       CHECK_TOP_NETLIST, CHECK_TOP_SPEF, CHECK_PORT_NETLIST and
#              CHECK_PORT_SPEF, under sta; every partition instance gets the
#              partition's SPEF by read_spef -path
#   database   CHECK_DB under openroad, with CHECK_SPEF if given, otherwise
#              placement parasitics from estimate_parasitics -placement
# Both need CHECK_SDC and CHECK_CORNER (SS or FF). CHECK_CLOCKS=ideal times a
# design that has no clock tree yet.

proc stop {message} {
  puts "FAIL  $message"
  puts "$::check: could not run"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {name} {
  set file [setting $name]
  if {$file eq "" || ![file readable $file]} {
    stop "$name does not name a readable file ('$file')"
  }
  return $file
}

set corner [setting CHECK_CORNER]
if {$corner ni {SS FF}} {
  stop "CHECK_CORNER is '$corner', not SS or FF"
}
set clocks [setting CHECK_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  stop "CHECK_CLOCKS is '$clocks', not propagated or ideal"
}
set sdc      [readable CHECK_SDC]
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]

# ----------------------------------------------------------------------------
# Libraries, one corner a session
# ----------------------------------------------------------------------------
set libraries {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty file $library"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

if {[setting CHECK_DB] ne ""} {
  if {[info commands read_db] eq ""} {
    stop "CHECK_DB needs openroad, not sta"
  }
  read_db [readable CHECK_DB]
  set design [[ord::get_db_block] getName]
  set level  $design
  if {[setting CHECK_SPEF] ne ""} {
    read_spef [readable CHECK_SPEF]
    set parasitics "extracted, [setting CHECK_SPEF]"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate (estimate_parasitics -placement)"
  }
} else {
  set top_netlist  [readable CHECK_TOP_NETLIST]
  set port_netlist [readable CHECK_PORT_NETLIST]
  set top_spef     [readable CHECK_TOP_SPEF]
  set port_spef    [readable CHECK_PORT_SPEF]
  read_verilog $port_netlist
  read_verilog $top_netlist
  link_design shuf
  set design shuf
  set level  flat

  set found [lsort -dictionary [lmap cell [get_cells -filter "ref_name == shuf_port" *] {get_full_name $cell}]]
  if {$found ne $partitions} {
    stop "partition instances are '$found', not u_port0 to u_port7"
  }
  if {![get_property [get_cells u_port0] is_hierarchical]} {
    stop "shuf_port is a leaf cell, so CHECK_PORT_NETLIST does not define it"
  }
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $port_spef
  }
  set parasitics "SPEF, top $top_spef, each partition $port_spef"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Derate and uncertainty are set again after the SDC at the specification's
# values, so that no check rests on the SDC for them. The SRAM keeps its own
# wider derate, because a cell's derate takes precedence over the global one.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set core_clocks [get_clocks -quiet {core_clk ring_clk}]
set lane_clocks [get_clocks -quiet {*rx_clk* *tx_clk}]
if {![llength $core_clocks] || ![llength $lane_clocks]} {
  stop "$sdc defines no core clock or no lane clocks"
}
set_clock_uncertainty -setup 30 $core_clocks
set_clock_uncertainty -setup 35 $lane_clocks
set_clock_uncertainty -hold  10 [all_clocks]

puts "design:     $level ($design), corner $corner, [file tail $sdc], $clocks clocks"
puts "parasitics: $parasitics"
