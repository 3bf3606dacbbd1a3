# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the port partition
# ----------------------------------------------------------------------------

PORT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(PORT_FLOW)/../..)
COMMON    := $(PROJECT)/flow/common
RTL_DIR   ?= $(PROJECT)/rtl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = shuf_port
export DESIGN_NICKNAME    = shuf_port
export PLATFORM           = asap7
export VERILOG_FILES      = $(shell tclsh $(COMMON)/rtl_files.tcl $(RTL_DIR) shuf_port)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = DESKEW_DEPTH 16
export SDC_FILE           = $(PROJECT)/constraints/shuf_port_func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first gives the flops, ties and clock buffers. SLVT is held to a quarter
# of the cells by vt_limit.tcl after detailed placement.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES)
export SLVT_LIMIT_PCT     = 25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# flow.mk passes DONT_USE_CELLS, ADDER_MAP_FILE and SYNTH_ARGS on the command
# line, because the platform sets them after this file.
export SYNTH_SCRIPT         = $(COMMON)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A band under the PHY row. The width follows the cell area of the first
# synthesis (4,681 um2), grown by 19% for scan, clock tree and repair: 185.22
# um of core width. The first routed partition (run P4) held 5,886 um2 of
# cells, 61.3% of a core 200 rows high, so the core is now 206 rows (55.62
# um) high: 10,302 um2, where that area is 57.1%. Growing the height rather
# than the width keeps the top's row of partitions, its trunk and its 6:1
# outline as they were.
export DIE_AREA           = 0 0 187.38 57.78
export CORE_AREA          = 1.08 1.08 186.30 56.70
export FOOTPRINT_TCL      = $(PORT_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export PDN_TCL            = $(PORT_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# Supply straps on M5, shared by pdn.tcl and pins.tcl
export PORT_STRAP_WIDTH   = 0.12
export PORT_STRAP_SPACING = 0.072
export PORT_STRAP_PITCH   = 2.976
export PORT_STRAP_OFFSET  = 1.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.68 the middle of the partition was packed to about 75% after repair
# while its ends stayed empty, and detailed routing took two and a half hours
# (run P4). About 51% of the core is filled at placement.
export PLACE_DENSITY                 = 0.60
export SCAN_CHAINS                   = core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
export SCAN_BAND_HEIGHT              = 4.32
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl

# The stock pin step runs place_pins whenever FOOTPRINT_TCL is unset, and the
# place stage unsets it, so the floorplan's pins are put back before global
# placement.
export PRE_GLOBAL_PLACE_TCL          = $(PORT_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON)/vt_limit.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Read by the repair after the clock tree and at global route, at both
# corners. The floorplan's own repair fixes setup only, so the margin leaves
# it alone. On the first tree, 20 ps took 6,800 hold buffers (+12% area) and
# 5 ps took 2,950, since most scan hops sit within 20 ps of hold. A margin of
# 12 ps took the partition to 58.6% at global route (run P8), so the repair
# keeps 5 ps and the hold ECO on the routed database adds the rest by Vt swap.
export HOLD_SLACK_MARGIN      = 5

# The kit's delay cells, which the platform bars with every *xp* cell, fix
# the lane inputs' hold with fewer cells. With buffers alone, the repair
# stalled on them until it reached its buffer limit.
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock nets route on M4 and M5, so the tree is built and timed with M5's
# resistance rather than the platform's clock wire estimate. With LVT buffers
# core_clk reached 235 ps at SS against its 220 ps, with SLVT 206 ps.
# pre_cts.tcl also sizes the clock gates up to ICGx4 (SLVT): with ICGx1 the
# routed core_clk insertion was 225.6 ps (run P6), and the tree stage's own
# estimate fell from 232.6 to 206.4 ps with ICGx4.
export PRE_CTS_TCL            = $(PORT_FLOW)/pre_cts.tcl
export CLOCK_WIRE_LAYER       = M5
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL

# The stock repair after the tree is replaced by POST_CTS_TCL, which reads
# the constraints again so that port budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON)/cts_repair.tcl
export TIMING_SDC             = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 carries the pin access, so global route leaves more of it free.
export PRE_GLOBAL_ROUTE_TCL   = $(PORT_FLOW)/grt_layers.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Fill after routing takes filler cells only. Decap cells carry M1 shapes
# that can break spacing to the finished wires.
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
