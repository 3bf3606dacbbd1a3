# ----------------------------------------------------------------------------
# flow_top.mk  Top level stages through placement
# ----------------------------------------------------------------------------

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD   := $(TOP_PROJECT)/build/shuf
TOP_CORES   ?= 4
PORT_VIEWS  ?= $(TOP_PROJECT)/build/shuf_port/views

# DFFHQx4 has no scan twin, so synthesis must not map flops to it. The
# platform sets these three after the design's config.mk, so they are given
# on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_PROJECT)/flow/shuf/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs \
	NUM_CORES=$(TOP_CORES) \
	PORT_VIEWS=$(PORT_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	ADDER_MAP_FILE= \
	SYNTH_ARGS=-noabc

TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/shuf/base

.PHONY: top-synth top-floorplan top-place

top-synth:
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/place.odb
