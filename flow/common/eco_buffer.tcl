# ----------------------------------------------------------------------------
# eco_buffer.tcl  Setup sizing and hold buffers on the routed database
# ----------------------------------------------------------------------------

# eco_hold.tcl mends hold by swapping cells to RVT, which moves no cell and
# no wire, but a path short by more than its cells' swap can give stays
# short, and the swap mends no setup miss. This step sizes and buffers the
# paths that miss setup, gives each short endpoint hold buffers, and routes
# again only the nets that they touch:
#
#   1. read the Vt-swapped database and the routed parasitics of each corner;
#   2. stop if no endpoint fails setup or is short of the hold margin and no
#      SRAM clock pin sits on a gated leaf;
#   3. take the fillers out and record every cell's master and place;
#   4. between global_route -start_incremental and -end_incremental, move
#      each SRAM clock pin on a gated leaf to the nearest ungated one
#      (sram_clock.tcl), repair slew and capacitance over the Liberty limits
#      (repair_design), repair setup by sizing and buffering, then lock
#      every placed cell and repair hold with buffers (repair_timing -hold),
#      keeping the setup margin, so that only the new buffers move;
#   5. unlock the cells, destroy the wires of every net on a new, resized or
#      moved cell or a moved clock pin, so that the global router gives them
#      guides, and write the database as 5_eco_buffer_placed.odb;
#   6. eco_route.tcl routes it in detail in a session of its own, puts the
#      fillers back and writes 5_eco_buffer.odb. With nothing to do, this
#      step writes both databases unchanged.
#
# The parasitics of the new nets are the resizer's estimates until the final
# stage extracts the routed database. A moved SRAM clock pin has none in the
# extracted parasitics, so its wire counts as zero here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_route.sdc
source [file join [file dirname [file normalize [info script]]] sram_clock.tcl]
set_propagated_clock [all_clocks]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hold_margin [setting ECO_HOLD_MARGIN 5]
set setup_keep  [setting ECO_SETUP_KEEP 5]
set buffer_max  [setting ECO_BUFFER_PERCENT 2]
set output      $::env(RESULTS_DIR)/5_eco_buffer.odb
set spef        $::env(RESULTS_DIR)/5_eco.spef
set block       [ord::get_db_block]

if {![file readable $spef]} {
  error "eco_buffer.tcl: no parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc short_count {limit} {
  return [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $limit]]
}

proc worst {kind} {
  return [format %.1f [sta::worst_slack -$kind]]
}

set slews [sta::max_slew_violation_count]
set caps  [sta::max_capacitance_violation_count]
set short [short_count $hold_margin]
set late  [llength [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0]]
set moves [sram_clock_moves $block]
puts "eco_buffer: before, worst setup [worst max] ps, worst hold [worst min] ps, $late endpoints below 0 ps setup, $short below $hold_margin ps hold, $slews pins over the slew limit, $caps over the capacitance limit, [llength $moves] SRAM clock pins on gated leaves"
if {$short == 0 && $late == 0 && $slews == 0 && $caps == 0 && ![llength $moves]} {
  puts "eco_buffer: nothing to do"
  orfs_write_db $::env(RESULTS_DIR)/5_eco_buffer_placed.odb
  orfs_write_db $output
  return
}

# ----------------------------------------------------------------------------
# Fillers out, placement recorded
# ----------------------------------------------------------------------------
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco_buffer: $fillers fillers removed"

global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
set nets [dict create]
foreach move $moves {
  lassign $move inst old new
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $new
  puts "eco_buffer: [$inst getName]/clk from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$new getName]"
  foreach net [list $old $new] {
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
unset -nocomplain ::clock_net_state
if {[llength [sram_clock_moves $block]]} {
  error "eco_buffer.tcl: SRAM clock pins still on gated leaves"
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The routed wires of the dense logic run two to three times their pins'
# span (run T19: 281 um of wire for a 96 um span), so the tree stage's
# repair, on estimates from placement, left 583 pins at SS over the 320 ps
# slew limit, the worst at 857 ps. The violating nets are found with the
# extracted parasitics and buffered or their drivers upsized; the margin
# covers the detour that the estimate of a new net does not see.
if {$slews > 0 || $caps > 0} {
  repair_design -slew_margin [setting ECO_SLEW_MARGIN 20] -cap_margin 10 -verbose
  detailed_placement
  puts "eco_buffer: after repair_design, [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Cells are sized and buffered before any is locked, since an upsized cell
# needs its neighbours to make room. Buffer removal and gate cloning stay
# off, so that no hold buffer goes and no clock gate is copied.
if {$late > 0} {
  repair_timing -setup -setup_margin $setup_keep -skip_gate_cloning \
    -skip_buffer_removal -verbose
  detailed_placement
}

# ----------------------------------------------------------------------------
# Hold buffers, every other cell locked
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_keep \
  -max_buffer_percent $buffer_max -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell or a moved clock pin lose their
# wires, so that the global router routes them
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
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
puts "eco_buffer: $added cells added, $changed resized or moved, [llength $moves] clock pins moved, wires of $destroyed of [dict size $nets] touched nets destroyed"
global_route -end_incremental

# The detailed route runs in a session of its own (eco_route.tcl), so that a
# route that stops can start again from here
set_propagated_clock [all_clocks]
puts "eco_buffer: after, worst setup [worst max] ps, worst hold [worst min] ps (new nets estimated, the rest as extracted before the step)"
orfs_write_db $::env(RESULTS_DIR)/5_eco_buffer_placed.odb
