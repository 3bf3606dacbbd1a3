# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the top level
# ----------------------------------------------------------------------------

TOP_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT    := $(abspath $(TOP_FLOW)/../..)
COMMON     := $(PROJECT)/flow/common
RTL_DIR    ?= $(PROJECT)/rtl
PORT_VIEWS ?= $(PROJECT)/build/shuf_port/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are black boxes here. slang keeps shuf_port's parameter on
# each instance, which a Liberty cell lacks, so synthesis reads the box from
# the RTL, and only the timing steps read the partition's Liberty.
export DESIGN_NAME        = shuf
export DESIGN_NICKNAME    = shuf
export PLATFORM           = asap7
export VERILOG_FILES      = $(shell tclsh $(COMMON)/rtl_files.tcl $(RTL_DIR) shuf)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = shuf_port
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/canonicalize.tcl
export SDC_FILE           = $(PROJECT)/constraints/shuf_func.sdc
export TOP_SDC_FILE       = $(PROJECT)/constraints/shuf_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/shuf_port_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/shuf_port_FF.lib
export SLVT_LIMIT_PCT  = 25

SRAM_LIB                = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS  = $(SRAM_LIB)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_VIEWS)/shuf_port.lef
export ADDITIONAL_GDS   = $(wildcard $(PORT_VIEWS)/shuf_port.gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# flow_top.mk passes DONT_USE_CELLS, ADDER_MAP_FILE and SYNTH_ARGS on the
# command line, because the platform sets them after this file.
export SYNTH_SCRIPT         = $(COMMON)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 1,600.56 x 266.76 um (6:1), 29,640 sites by 988 rows. Eight partitions of
# 187.38 um with channels of 9 um take 1,562 um of the core's 1,598 um.
# floorplan.tcl places the macros and pins by query.
export DIE_AREA           = 0 0 1600.56 266.76
export CORE_AREA          = 1.08 1.08 1599.48 265.68
export FOOTPRINT_TCL      = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/post_pdn.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's chains are scan_in[48] to scan_in[50]; the 48 below them pass
# through the partitions.
export PLACE_DENSITY                 = 0.55
export SCAN_CHAINS                   = core_clk core_clk ring_clk
export SCAN_CHAIN_FIRST              = 48
export SCAN_BAND_HEIGHT              = 8.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl

# The place stage drops FOOTPRINT_TCL, so the stock pin step moves every pin;
# the floorplan's pins are put back before global placement.
export PRE_GLOBAL_PLACE_TCL          = $(TOP_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON)/vt_limit.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_trunk.tcl builds the core_clk trunk and hands its tap nets, and the
# ring clock's, to the tree builder. Timing repair waits for post_cts.tcl,
# which reads the constraints again once the tree is built.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl

# At 15 ps the tree's hold repair put in 21,145 cells, 15,918 of them on scan
# hops into an SI pin (run T10C). The routed database gets a hold ECO by Vt
# swap, so the repair here keeps 5 ps, as in the partition.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Setup repair works on the worst tenth of the failing endpoints. The rest
# are the top's known RTL paths, which repair can't mend.
export TNS_END_PERCENT        = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt.tcl

# The router's layer assignment keeps wires low, and M2 and M3 are two to
# four times as resistive as M5 to M7, which the top barely uses (M7 1.9% in
# run T12G). Resistance-aware routing lifts the long wires of the worst
# tenth of nets by slack onto the low-resistance layers.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -critical_nets_percentage 10 -verbose

# Repair at global route reroutes each changed net incrementally; over the
# top's 139,580 nets repair_design alone went at about 400 nets a minute
# (run T12G, stopped after 55 minutes), and T11's took 85 minutes before its
# timing repair began. Setup is repaired at the tree stage and hold by the
# ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# In its place, grt_repair.tcl repairs setup on the worst tenth of the
# failing endpoints and hold with buffers, with global-route parasitics and
# incremental global routing, so that the detailed router routes the hold
# buffers in its one pass. T15G read -30.5 ps setup (25 endpoints) and
# -24.3 ps hold (about 380) before repair; on a copy of the partition's tree
# with an 8 ps margin the hook put in 1,333 hold buffers in 8 minutes on one
# thread and took hold from -5.5 to +7.3 ps (recorded with run T15).
export POST_GLOBAL_ROUTE_TCL = $(COMMON)/grt_repair.tcl

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The flow's own arguments (64 iterations at most), with a violation report
# after every iteration in place of every fifth: the first iteration of the
# top's route takes over an hour (run T15R), and its report shows where the
# router struggles while the later iterations run.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
