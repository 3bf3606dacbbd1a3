# ----------------------------------------------------------------------------
# synth.tcl  Stock synthesis with clock gates ahead of flop mapping
# ----------------------------------------------------------------------------

# The stock script offers no hook between coarse synthesis and dfflibmap, so
# its dfflibmap call is wrapped here. Flops that share an enable then get one
# ICG for each group of at least CLOCK_GATE_MIN_FLOPS. The test enable is tied
# low here and joined to scan_en by scan insertion. Synchroniser flops have no
# enable, so they stay on the free clock. clockgate skips a module that is
# only partly selected, so no selection can exclude them by name.
yosys -import
rename dfflibmap stock_dfflibmap

proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
