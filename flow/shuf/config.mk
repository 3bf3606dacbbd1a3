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
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/shuf_port_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_VIEWS)/shuf_port_FF.lib

SRAM_LIB                = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS  = $(SRAM_LIB)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_VIEWS)/shuf_port.lef
export ADDITIONAL_GDS   = $(PORT_VIEWS)/shuf_port.gds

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
# 1,300 x 217 um (6:1): port buffer strip, partitions, north band, SRAM row,
# south band. floorplan.tcl places the macros and pins by query.
export DIE_AREA          = 0 0 1300.05 217.08
export CORE_AREA         = 1.08 1.08 1298.97 216.0
export FOOTPRINT_TCL     = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/post_pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.55
