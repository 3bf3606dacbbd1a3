# ----------------------------------------------------------------------------
# bad_chain.tcl  Faulty copies of a scan database for the shift test
# ----------------------------------------------------------------------------

# Run under openroad with BAD_DB (input .odb), BAD_OUT (output .odb),
# BAD_KIND and BAD_STAGE, and optionally BAD_CHAIN (0 if unset) and
# BAD_CLOCK (tx_clk if unset). Stage BAD_STAGE of chain BAD_CHAIN (counted
# from 1 at its scan_in) gets one of these faults:
#   cut    its SI pin is disconnected
#   clock  it and the next stage are clocked by BAD_CLOCK

proc stop {message} {
  puts "bad_chain: $message"
  exit 1
}

foreach name {BAD_DB BAD_OUT BAD_KIND BAD_STAGE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set chain 0
if {[info exists ::env(BAD_CHAIN)]} {
  set chain $::env(BAD_CHAIN)
}
set clock_name tx_clk
if {[info exists ::env(BAD_CLOCK)]} {
  set clock_name $::env(BAD_CLOCK)
}

# The SI pin fed by a net, through buffers
proc next_si {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [next_si [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set stages {}
while {[llength $stages] < $::env(BAD_STAGE) + 1} {
  set si [next_si $net]
  if {$si eq ""} {
    stop "chain $chain ends before stage $::env(BAD_STAGE)"
  }
  lappend stages [$si getInst]
  set net [[[$si getInst] findITerm QN] getNet]
}
set stage [lindex $stages end-1]
set next  [lindex $stages end]

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
switch $::env(BAD_KIND) {
  cut {
    [$stage findITerm SI] disconnect
    puts "bad_chain: SI of [$stage getName] (chain $chain, stage $::env(BAD_STAGE)) disconnected"
  }
  clock {
    set clock [[$block findBTerm $clock_name] getNet]
    foreach inst [list $stage $next] {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $clock
      puts "bad_chain: CLK of [$inst getName] moved to $clock_name"
    }
  }
  default {
    stop "unknown BAD_KIND $::env(BAD_KIND)"
  }
}
write_db $::env(BAD_OUT)
exit 0
