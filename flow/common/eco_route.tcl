# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route of an ECO's touched nets, fillers back
# ----------------------------------------------------------------------------

# Reads 5_eco_buffer_placed.odb, in which eco_buffer.tcl left the nets that it
# touched without wires and with new guides, and routes them in detail. Every
# other net keeps its wire, and the router's first iterations run in
# incremental mode, which stops with DRT-1231 on a pin that a kept wire
# touches when none of the pin's access points lies in the router's window.
# The nets on the pins named in the files of ECO_REROUTE_PINS (one pin a
# line: eco_pins.py's list of pins at risk, and eco_retry.sh's list of pins
# on which an earlier run of this step stopped) lose their wires first and
# are routed again on the guides that they keep from the global route.
# Nets with a non-default rule named in ECO_FIXED_RULES keep their wires
# fixed through the route, since the router's repair iterations otherwise
# tear up and rebuild wires that no step of the ECO touched (run T19: a
# clock trunk net left open). Then the fillers go back, and the database is
# written as 5_eco_buffer.odb.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/wire_fixed.tcl
load_design 5_eco_buffer_placed.odb 5_route.sdc

set block [ord::get_db_block]
set nets [dict create]
set pins 0
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_list $::env(ECO_REROUTE_PINS) {
    if {![file readable $pin_list]} {
      error "eco_route.tcl: no pin list $pin_list"
    }
    set fh [open $pin_list]
    set lines [split [read $fh] "\n"]
    close $fh
    foreach pin $lines {
      if {$pin eq ""} {
        continue
      }
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_route.tcl: no instance for pin $pin in $pin_list"
      }
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_route.tcl: no net on pin $pin in $pin_list"
      }
      set net [$iterm getNet]
      if {[llength [$net getGuides]] == 0} {
        error "eco_route.tcl: net [$net getName] of pin $pin has no guides"
      }
      dict set nets [$net getName] $net
      incr pins
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getGuides]] > 0} {
    incr open
  }
}
puts "eco_route: $pins listed pins on [dict size $nets] nets, wires of $destroyed destroyed, $open nets to route"

set fixed [dict create]
if {[info exists ::env(ECO_FIXED_RULES)]} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ni $::env(ECO_FIXED_RULES)} {
      continue
    }
    if {[dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set fixed [$net getName] [list $net [wire_fixed $net]]
  }
  if {[dict size $fixed] == 0} {
    error "eco_route.tcl: no routed net with a rule in ECO_FIXED_RULES ($::env(ECO_FIXED_RULES))"
  }
  puts "eco_route: [dict size $fixed] nets of rules $::env(ECO_FIXED_RULES) held fixed"
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_buffer_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
dict for {name item} $fixed {
  wire_restore {*}$item
}
if {![design_is_routed]} {
  error "eco_route.tcl: nets left unrouted"
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_eco_buffer.odb
