# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains ordered by clock leaf once the tree is built
# ----------------------------------------------------------------------------

# scan_stitch.tcl orders each chain by location in bands, before any clock
# tree exists, so most hops join two registers on different leaf nets of the
# tree, whose clocks may lie tens of picoseconds apart. Every hop whose
# capture clock is later than its launch clock by more than the flop's
# clock-to-output delay then needs hold buffers (14,400 on the top's tree in
# run T12C, most of them on scan inputs).
#
# This step takes every chain apart and stitches it again, leaf by leaf: the
# registers on one leaf net follow each other, so a hop leaves its leaf only
# once per leaf. Leaves are visited in bands from south to north, alternately
# west to east and back, by the mean location of their registers. Chain
# membership follows the same rules as scan_stitch.tcl (SCAN_CHAINS,
# SCAN_CHAIN_FIRST, SCAN_BAND_HEIGHT): each chain holds the flops of one clock
# only, and a clock named several times is split over that many chains in
# visiting order. Buffers that drove only scan inputs or scan outputs are
# removed with their nets; the stitched hops get none.
#
# The caller sources this file where the tree is built and before hold
# repair. It needs no timing data.

source [file join [file dirname [info script]] netlist_edit.tcl]

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

# The clock port behind a clock pin, through the tree's buffers, inverters
# and gates
proc scan_reorder::clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Input pins on a net that are not the net's driver
proc scan_reorder::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# A net left with no load and no port loses its driving buffer or inverter,
# and so on up the tree that fed only it. A net driven by a register stays.
proc scan_reorder::prune {net} {
  variable removed
  while {$net ne "NULL"} {
    if {[llength [loads $net]] || [llength [$net getBTerms]]} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}

# Centre of a placed port, in database units
proc scan_reorder::port_xy {bterm} {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 936 "scan_reorder.tcl: port [$bterm getName] is not placed"
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain's last flop drives its scan_out port through a buffer at the port,
# as every other output port is driven: the sign-off electrical check found
# scan_out[48] to [50] meeting a flop with no buffer (run T19). The buffer
# stands at the core's edge nearest the port; the stage's detailed placement
# legalises it.
proc scan_reorder::port_buffer {bterm net} {
  variable block
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 937 "scan_reorder.tcl: no master BUFx4f_ASAP7_75t_R"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 938 "scan_reorder.tcl: cannot create $name"
  }
  set out [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $bterm connect $out
  lassign [port_xy $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_reorder::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain's flops, given in leaf order, ordered again so that it begins on the
# leaf nearest the scan_in port and ends on the leaf nearest the scan_out port.
# The leaves between follow horizontal bands; of the four ways to walk the
# bands (south or north first, west or east first) the one with the shortest
# hops from the first leaf and to the last is taken. Flops of the first leaf
# run outward from scan_in, those of the last inward to scan_out.
proc scan_reorder::anchor_ends {members in_xy out_xy band} {
  # Leaves in the order given, each with its flops and mean location
  set leaves {}
  set current ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $current} {
      lappend leaves [list $leaf {}]
      set current $leaf
    }
    lset leaves end 1 [concat [lindex $leaves end 1] [list $inst]]
  }
  set entries {}
  foreach entry $leaves {
    lassign $entry leaf insts
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    lappend entries [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}] $insts]
  }
  if {[llength $entries] == 1} {
    set head [lindex $entries 0]
    set tail {}
    set middle {}
  } else {
    set nearest_in  [lindex [lsort -real -index 0 [lmap e $entries {list [distance $e $in_xy] $e}]] 0 1]
    set rest [lsearch -all -inline -not -exact $entries $nearest_in]
    set nearest_out [lindex [lsort -real -index 0 [lmap e $rest {list [distance $e $out_xy] $e}]] 0 1]
    set head $nearest_in
    set tail $nearest_out
    set middle [lsearch -all -inline -not -exact $rest $nearest_out]
  }

  # Bands between the ends
  set best ""
  set best_cost ""
  foreach rows_down {0 1} {
    foreach first_west {1 0} {
      set keyed {}
      foreach e $middle {
        lassign $e x y
        lappend keyed [list [expr {int($y / $band)}] $x $e]
      }
      set rows [lsort -integer -unique [lmap k $keyed {lindex $k 0}]]
      if {$rows_down} {
        set rows [lreverse $rows]
      }
      set walk {}
      set turn 0
      foreach row $rows {
        set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
        set in_row [lsort -real -index 1 $in_row]
        if {($turn % 2 == 0) != $first_west} {
          set in_row [lreverse $in_row]
        }
        foreach k $in_row {
          lappend walk [lindex $k 2]
        }
        incr turn
      }
      if {[llength $walk]} {
        set cost [expr {[distance $head [lindex $walk 0]] + [distance [lindex $walk end] $tail]}]
      } else {
        set cost 0
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $walk
      }
    }
  }

  # Flops: outward from scan_in on the first leaf, in band order on the
  # middle leaves, inward to scan_out on the last
  set ordered {}
  foreach inst [lsort -real -index 0 [lmap inst [lindex $head 2] {
      list [distance [$inst getLocation] $in_xy] $inst}]] {
    lappend ordered [lindex $inst 1]
  }
  foreach e $best {
    set ordered [concat $ordered [lindex $e 2]]
  }
  if {$tail ne ""} {
    foreach inst [lsort -real -decreasing -index 0 [lmap inst [lindex $tail 2] {
        list [distance [$inst getLocation] $out_xy] $inst}]] {
      lappend ordered [lindex $inst 1]
    }
  }
  if {[llength $ordered] != [llength $members]} {
    utl::error FLW 937 "scan_reorder.tcl: reordering a chain lost flops ([llength $ordered] of [llength $members])"
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Scan flops by clock, then by leaf net
# ----------------------------------------------------------------------------
proc scan_reorder::run {} {
  variable block
  variable dbu
  variable removed 0
  set chains $::env(SCAN_CHAINS)
  set first  [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
  set band   [expr {round($::env(SCAN_BAND_HEIGHT) * $dbu)}]

  set leaves [dict create]
  foreach clock [lsort -unique $chains] {
    dict set leaves $clock [dict create]
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clk   [$inst findITerm CLK]
    set clock [clock_port $clk]
    if {![dict exists $leaves $clock]} {
      utl::error FLW 930 "scan_reorder.tcl: [$inst getName] is clocked by '$clock', which has no chain"
    }
    set leaf [[$clk getNet] getName]
    dict update leaves $clock groups {
      dict lappend groups $leaf $inst
    }
    incr flops
  }

  # --------------------------------------------------------------------------
  # Take the chains apart
  # --------------------------------------------------------------------------
  set hops_before 0
  set crossings_before 0
  foreach clock [dict keys $leaves] {
    dict for {leaf members} [dict get $leaves $clock] {
      foreach inst $members {
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} continue
        # Register behind the hop, through buffers, for the figures below
        set source $net
        for {set depth 0} {$depth < 16 && $source ne "NULL"} {incr depth} {
          set driver [$source getFirstOutput]
          if {$driver eq "NULL"} break
          set from [$driver getInst]
          if {[string match SDFH* [[$from getMaster] getName]]} {
            incr hops_before
            if {[[[$from findITerm CLK] getNet] getName] ne $leaf} {
              incr crossings_before
            }
            break
          }
          if {![regexp {^(BUF|HB|INV)} [[$from getMaster] getName]]} break
          set source [[$from findITerm A] getNet]
        }
        $si disconnect
        prune $net
      }
    }
  }
  foreach clock [lsort -unique $chains] {
    foreach index [lsearch -all $chains $clock] {
      set name "scan_out\[[expr {$index + $first}]\]"
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        utl::error FLW 931 "scan_reorder.tcl: no port $name"
      }
      set net [$port getNet]
      if {$net ne "NULL"} {
        $port disconnect
        prune $net
      }
    }
  }

  # --------------------------------------------------------------------------
  # Visiting order of the leaves, and of the registers on each leaf
  # --------------------------------------------------------------------------
  set crossings_after 0
  foreach clock [lsort -unique $chains] {
    set keyed {}
    dict for {leaf members} [dict get $leaves $clock] {
      set sx 0.0
      set sy 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $members]}]
      set y [expr {$sy / [llength $members]}]
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lassign $entry row along members
      set sorted {}
      foreach inst $members {
        lassign [$inst getLocation] x y
        lappend sorted [list [expr {$row % 2 ? -$x : $x}] $y $inst]
      }
      foreach item [lsort -integer -index 1 [lsort -integer -index 0 $sorted]] {
        lappend ordered [lindex $item 2]
      }
      incr crossings_after
    }

    # ------------------------------------------------------------------------
    # Stitch
    # ------------------------------------------------------------------------
    # The visiting order above decides which flops form each chain. Within a
    # chain, the leaf nearest its scan_in port comes first and the leaf
    # nearest its scan_out port last, with the rest in bands between them:
    # pins.tcl put each port beside the chain's end in the first stitch, and
    # the visiting order's own ends can lie across the core from it (run
    # T14C: chain 49 ended 990 um from scan_out[49] and missed the port's
    # budget by 253.8 ps). A long hop inside the chain has a whole cycle;
    # a port has only what its input or output delay leaves.
    set indices [lmap index [lsearch -all $chains $clock] {expr {$index + $first}}]
    set share   [expr {int(ceil(double([llength $ordered]) / [llength $indices]))}]
    foreach index $indices {
      set members [lrange $ordered 0 [expr {$share - 1}]]
      set ordered [lrange $ordered $share end]
      if {![llength $members]} {
        utl::error FLW 932 "scan_reorder.tcl: chain $index on $clock has no flops"
      }
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      if {$scan_in eq "NULL"} {
        utl::error FLW 933 "scan_reorder.tcl: no port scan_in\[$index\]"
      }
      set members [anchor_ends $members [port_xy $scan_in] \
                     [port_xy [$block findBTerm "scan_out\[$index\]"]] $band]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
          $qn connect $net
        }
      }
      port_buffer [$block findBTerm "scan_out\[$index\]"] $net
      utl::info FLW 934 "scan_reorder.tcl: chain $index on $clock, [llength $members] flops"
    }
  }
  utl::info FLW 935 [format "scan_reorder.tcl: %d scan flops; hops leaving their leaf %d of %d before, at most %d after; %d buffers removed" \
    $flops $crossings_before $hops_before $crossings_after $removed]
}

scan_reorder::run
