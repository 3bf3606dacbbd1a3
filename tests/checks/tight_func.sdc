# ----------------------------------------------------------------------------
# tight_func.sdc  Functional constraints with core paths held to 100 ps
# ----------------------------------------------------------------------------

# A bad input for the flat timing check: no layout meets this bound.
source constraints/shuf_func.sdc
set_max_delay 100 -from [get_clocks core_clk] -to [get_clocks core_clk]
