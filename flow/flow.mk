# ----------------------------------------------------------------------------
# flow.mk  Implementation stages of the port partition
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= $(or $(CORES),4)

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------
# Each stage saves its database under build/shuf_port and runs again only
# when the content of one of its inputs changed. A stage starts from the
# saved database of the stage before, never from a newer file left in the
# flow's own results.

PORT_RTL_DIR ?= $(PROJECT_ROOT)/rtl
PORT_BUILD   := $(PROJECT_ROOT)/build/shuf_port
PORT_WORK    := $(PORT_BUILD)/orfs
PORT_RESULTS := $(PORT_WORK)/results/asap7/shuf_port/base
PORT_CONFIG  := $(FLOW_DIR)/shuf_port/config.mk

# The platform sets these after the design's own settings, so they are given
# on the command line. DFFHQx4 has no scan twin. With the stock adder map and
# the synth pass's own ABC run, core_clk missed by 87 ps at placement.
PORT_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PORT_SYNTH_ARGS ?= ADDER_MAP_FILE= SYNTH_ARGS=-noabc
PORT_SETTINGS   := DONT_USE_CELLS='$(PORT_DONT_USE)' $(PORT_SYNTH_ARGS) \
                   NUM_CORES=$(FLOW_CORES) RTL_DIR=$(PORT_RTL_DIR)

PORT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PORT_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PORT_WORK) \
             $(PORT_SETTINGS)

PORT_RTL := $(shell tclsh $(FLOW_DIR)/common/rtl_files.tcl $(PORT_RTL_DIR) shuf_port 2>/dev/null)

# A stage reads only its own sections of config.mk, so a floorplan setting
# leaves synthesis alone.
port-section = $(shell awk '/^\# [A-Z]/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' $(PORT_CONFIG) | sha256sum)

PORT_SYNTH_INPUTS := $(PORT_RTL) $(FLOW_DIR)/common/synth.tcl $(FLOW_DIR)/common/rtl_files.tcl \
                     $(PROJECT_ROOT)/constraints/shuf_port_func.sdc
PORT_FLOORPLAN_INPUTS := $(PORT_BUILD)/synth.v \
                     $(FLOW_DIR)/shuf_port/pins.tcl $(FLOW_DIR)/shuf_port/pdn.tcl \
                     $(FLOW_DIR)/common/scan_swap.tcl $(FLOW_DIR)/common/netlist_edit.tcl \
                     $(PROJECT_ROOT)/constraints/shuf_port_func.sdc
PORT_PLACE_INPUTS := $(PORT_BUILD)/floorplan.odb $(FLOW_DIR)/shuf_port/pins.tcl \
                     $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/common/netlist_edit.tcl \
                     $(FLOW_DIR)/common/vt_limit.tcl \
                     $(PROJECT_ROOT)/constraints/shuf_port_func.sdc

.PHONY: port-synth port-floorplan port-place port-check port-image flow-inputs-changed
port-synth:     $(PORT_BUILD)/synth.odb
port-floorplan: $(PORT_BUILD)/floorplan.odb
port-place:     $(PORT_BUILD)/place.odb

# Fingerprint of a stage's inputs, rewritten only when it changes
define port-fingerprint
	@test -n "$(PORT_RTL)" || { echo "flow.mk: no shuf_port.v in $(PORT_RTL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo "$(PORT_SETTINGS)"; echo "config.mk $(call port-section,$(2))"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow.mk: $@ changed"; fi
endef

$(PORT_BUILD)/synth.inputs: flow-inputs-changed
	$(call port-fingerprint,$(PORT_SYNTH_INPUTS),Design|Libraries|Synthesis)

$(PORT_BUILD)/floorplan.inputs: $(PORT_BUILD)/synth.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_FLOORPLAN_INPUTS),Design|Libraries|Floorplan)

$(PORT_BUILD)/place.inputs: $(PORT_BUILD)/floorplan.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_PLACE_INPUTS),Design|Libraries|Placement)

$(PORT_BUILD)/synth.odb: $(PORT_BUILD)/synth.inputs
	$(PORT_ORFS) clean_synth synth
	cp $(PORT_RESULTS)/1_2_yosys.v $(PORT_BUILD)/synth.v
	cp $(PORT_RESULTS)/1_synth.sdc $(PORT_BUILD)/synth.sdc
	cp $(PORT_RESULTS)/1_synth.odb $@

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.inputs
	$(PORT_ORFS) clean_floorplan
	cp $(PORT_BUILD)/synth.odb $(PORT_RESULTS)/1_synth.odb
	cp $(PORT_BUILD)/synth.sdc $(PORT_RESULTS)/1_synth.sdc
	$(PORT_ORFS) do-floorplan
	cp $(PORT_RESULTS)/2_floorplan.sdc $(PORT_BUILD)/floorplan.sdc
	cp $(PORT_RESULTS)/2_floorplan.odb $@

$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.inputs
	$(PORT_ORFS) clean_place
	cp $(PORT_BUILD)/floorplan.odb $(PORT_RESULTS)/2_floorplan.odb
	cp $(PORT_BUILD)/floorplan.sdc $(PORT_RESULTS)/2_floorplan.sdc
	$(PORT_ORFS) do-place
	cp $(PORT_RESULTS)/3_place.sdc $(PORT_BUILD)/place.sdc
	cp $(PORT_RESULTS)/3_place.odb $@

# Floorplan and scan targets on the placed database
port-check: $(PORT_BUILD)/place.odb
	CHECK_DB=$< CHECK_SETTINGS=$(PORT_CONFIG) \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

port-image: $(PORT_BUILD)/place.png
$(PORT_BUILD)/place.png: $(PORT_BUILD)/place.odb $(FLOW_DIR)/common/save_image.tcl
	IMAGE_DB=$< IMAGE_FILE=$@ xvfb-run -a openroad -no_splash -exit $(FLOW_DIR)/common/save_image.tcl
