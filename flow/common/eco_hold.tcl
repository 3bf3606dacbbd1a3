# ----------------------------------------------------------------------------
# eco_hold.tcl  Hold ECO on the routed database by Vt swap
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hold_margin [setting ECO_HOLD_MARGIN 5]
set setup_keep  [setting ECO_SETUP_KEEP 5]
set rounds      [setting ECO_ROUNDS 3]
set output      $::env(RESULTS_DIR)/5_eco.odb
set spef        $::env(RESULTS_DIR)/5_eco.spef
set db          [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted parasitics, read for each corner
# ----------------------------------------------------------------------------
# eco_extract.tcl writes them in a session of its own, since extraction drops
# the router's patch wires from the database that this script writes.
if {![file readable $spef]} {
  error "eco_hold.tcl: no parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc worst {kind} {
  return [format %.1f [sta::worst_slack -$kind]]
}

proc short_endpoints {limit} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit] {
    lappend found [get_property $path endpoint]
  }
  return $found
}

proc hold_slack {pin} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay min] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc setup_slack_through {pin} {
  set slack 1e9
  foreach path [find_timing_paths -through $pin -path_delay max] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# The RVT twin of an LVT or SLVT cell. The three flavours share one footprint
# and pin layout, so the swap needs no placement or routing change.
proc slower_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} {
    return NULL
  }
  return [$::db findMaster $twin]
}

puts "eco: before, worst setup [worst max] ps, worst hold [worst min] ps"

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Each endpoint short of the hold margin gets the cells of its shortest path
# swapped to RVT, from the endpoint back to the launching register, until it
# holds the margin. A swap that leaves any path through the cell with less
# setup slack than the setup margin is undone.
set swapped 0
set undone  0
for {set round 1} {$round <= $rounds} {incr round} {
  set short [short_endpoints $hold_margin]
  if {[llength $short] == 0} break
  set before $swapped
  foreach endpoint $short {
    set paths [find_timing_paths -to $endpoint -path_delay min]
    if {[llength $paths] == 0} continue
    set drivers {}
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        set drivers [linsert $drivers 0 $pin]
      }
    }
    foreach pin $drivers {
      if {[hold_slack $endpoint] >= $hold_margin} break
      set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      set twin   [slower_master $master]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      if {[setup_slack_through $pin] < $setup_keep} {
        $inst swapMaster $master
        incr undone
      } else {
        incr swapped
      }
    }
  }
  puts "eco: round $round, [llength $short] endpoints below $hold_margin ps, [expr {$swapped - $before}] cells swapped to RVT"
  if {$swapped == $before} break
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set left [short_endpoints 0]
puts "eco: $swapped cells swapped, $undone swaps undone for setup"
puts "eco: after, worst setup [worst max] ps, worst hold [worst min] ps, [llength $left] endpoints below 0 ps, [llength [short_endpoints $hold_margin]] below $hold_margin ps"
orfs_write_db $output
