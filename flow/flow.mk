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
PORT_LOGS    := $(PORT_WORK)/logs/asap7/shuf_port/base
PORT_CONFIG  := $(FLOW_DIR)/shuf_port/config.mk

# The platform sets these after the design's own settings, so they are given
# on the command line. DFFHQx4 has no scan twin. With the stock adder map and
# the synth pass's own ABC run, core_clk missed by 87 ps at placement.
PORT_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PORT_SYNTH_ARGS ?= ADDER_MAP_FILE= SYNTH_ARGS=-noabc
PORT_SETTINGS   := DONT_USE_CELLS='$(PORT_DONT_USE)' $(PORT_SYNTH_ARGS) \
                   RTL_DIR=$(PORT_RTL_DIR)

# The thread count is left out of the fingerprints, since it changes no result.
# The flow runs serially even under make -j: its synthesis rule names two
# targets, and two yosys runs at once overwrite each other's mem.json.
PORT_ORFS := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(PORT_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PORT_WORK) \
             $(PORT_SETTINGS) NUM_CORES=$(FLOW_CORES)

PORT_RTL := $(shell tclsh $(FLOW_DIR)/common/rtl_files.tcl $(PORT_RTL_DIR) shuf_port 2>/dev/null)

# A stage reads only its own sections of config.mk, so a floorplan setting
# leaves synthesis alone. A section title stands between two ruled lines.
port-section = $(shell awk '/^\# -+$$/ && before ~ /^\# -+$$/ && last ~ /^\# [A-Z]/ { \
                              keep = (last ~ /^\# ($(1))$$/) } \
                            { before = last; last = $$0 } keep' $(PORT_CONFIG) | sha256sum)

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
PORT_CTS_INPUTS := $(PORT_BUILD)/place.odb $(PORT_BUILD)/place.sdc $(FLOW_DIR)/shuf_port/pre_cts.tcl \
                     $(FLOW_DIR)/common/clock_wire.tcl $(FLOW_DIR)/common/cts_repair.tcl \
                     $(FLOW_DIR)/common/vt_limit.tcl \
                     $(PROJECT_ROOT)/constraints/shuf_port_func.sdc
PORT_GRT_INPUTS := $(PORT_BUILD)/cts.odb $(PORT_BUILD)/cts.sdc $(FLOW_DIR)/shuf_port/grt_layers.tcl
PORT_ROUTE_INPUTS := $(PORT_BUILD)/grt.odb $(PORT_BUILD)/grt.sdc
PORT_ECO_INPUTS := $(PORT_BUILD)/route.odb $(PORT_BUILD)/route.sdc $(FLOW_DIR)/common/eco_extract.tcl \
                     $(FLOW_DIR)/common/eco_hold.tcl $(FLOW_DIR)/common/eco_buffer.tcl \
                     $(FLOW_DIR)/common/sram_clock.tcl $(FLOW_DIR)/common/eco_pins.py \
                     $(FLOW_DIR)/common/eco_retry.sh $(FLOW_DIR)/common/eco_route.tcl \
                     $(FLOW_DIR)/common/wire_fixed.tcl
PORT_FINAL_INPUTS := $(PORT_BUILD)/eco.odb $(PORT_BUILD)/route.sdc

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-check-fails \
        port-eco port-check port-image flow-inputs-changed
port-synth:     $(PORT_BUILD)/synth.odb
port-floorplan: $(PORT_BUILD)/floorplan.odb
port-place:     $(PORT_BUILD)/place.odb
port-cts:       $(PORT_BUILD)/cts.odb
port-grt:       $(PORT_BUILD)/grt.odb
port-route:     $(PORT_BUILD)/route.odb
port-eco:       $(PORT_BUILD)/eco.odb
port-final:     $(PORT_BUILD)/final.odb

# Fingerprint of a stage's inputs, rewritten only when it changes
define port-fingerprint
	@test -n "$(PORT_RTL)" || { echo "flow.mk: no shuf_port.v in $(PORT_RTL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo "$(PORT_SETTINGS)"; $(if $(3),echo "$(3)";) echo "config.mk $(call port-section,$(2))"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow.mk: $@ changed"; fi
endef

$(PORT_BUILD)/synth.inputs: flow-inputs-changed
	$(call port-fingerprint,$(PORT_SYNTH_INPUTS),Design|Libraries|Synthesis)

$(PORT_BUILD)/floorplan.inputs: $(PORT_BUILD)/synth.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_FLOORPLAN_INPUTS),Design|Libraries|Floorplan)

$(PORT_BUILD)/place.inputs: $(PORT_BUILD)/floorplan.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_PLACE_INPUTS),Design|Libraries|Placement)

$(PORT_BUILD)/cts.inputs: $(PORT_BUILD)/place.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_CTS_INPUTS),Design|Libraries|Timing repair|Clock tree)

$(PORT_BUILD)/grt.inputs: $(PORT_BUILD)/cts.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_GRT_INPUTS),Design|Libraries|Timing repair|Global route)

$(PORT_BUILD)/route.inputs: $(PORT_BUILD)/grt.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_ROUTE_INPUTS),Design|Libraries|Detailed route)

$(PORT_BUILD)/eco.inputs: $(PORT_BUILD)/route.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_ECO_INPUTS),Design|Libraries,$(PORT_ECO_SETTINGS))

$(PORT_BUILD)/final.inputs: $(PORT_BUILD)/eco.odb flow-inputs-changed
	$(call port-fingerprint,$(PORT_FINAL_INPUTS),Design|Libraries|Finishing)

$(PORT_BUILD)/synth.odb: $(PORT_BUILD)/synth.inputs
	$(PORT_ORFS) clean_synth
	$(PORT_ORFS) synth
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

$(PORT_BUILD)/cts.odb: $(PORT_BUILD)/cts.inputs
	$(PORT_ORFS) clean_cts
	cp $(PORT_BUILD)/place.odb $(PORT_RESULTS)/3_place.odb
	cp $(PORT_BUILD)/place.sdc $(PORT_RESULTS)/3_place.sdc
	$(PORT_ORFS) do-cts
	cp $(PORT_RESULTS)/4_cts.sdc $(PORT_BUILD)/cts.sdc
	cp $(PORT_RESULTS)/4_cts.odb $@

# Global route is a stage of its own, so that congestion and slack can be
# judged before the long detailed route starts.
$(PORT_BUILD)/grt.odb: $(PORT_BUILD)/grt.inputs
	$(PORT_ORFS) clean_route
	cp $(PORT_BUILD)/cts.odb $(PORT_RESULTS)/4_cts.odb
	cp $(PORT_BUILD)/cts.sdc $(PORT_RESULTS)/4_cts.sdc
	$(PORT_ORFS) do-5_1_grt
	cp $(PORT_RESULTS)/5_1_grt.sdc $(PORT_BUILD)/grt.sdc
	cp $(PORT_RESULTS)/5_1_grt.odb $@

$(PORT_BUILD)/route.odb: $(PORT_BUILD)/route.inputs
	rm -f $(PORT_RESULTS)/5_2_route.odb $(PORT_RESULTS)/5_3_fillcell.odb \
	      $(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/5_route.sdc
	cp $(PORT_BUILD)/grt.odb $(PORT_RESULTS)/5_1_grt.odb
	cp $(PORT_BUILD)/grt.sdc $(PORT_RESULTS)/5_1_grt.sdc
	$(PORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PORT_RESULTS)/5_route.sdc $(PORT_BUILD)/route.sdc
	cp $(PORT_RESULTS)/5_route.odb $@

# The last hold misses are mended on the extracted routed database by Vt
# swap, which moves no cell and no wire. Every endpoint is held to 6 ps at
# both corners, since hold inside the block reads a few ps worse in flat
# timing at the top. Nets still over the slew limit at either corner are
# then buffered or their drivers upsized, and only the nets so touched are
# routed again: the fast corner's higher pin capacitance put 28 pins of one
# 104-pin net 11 ps over the 320 ps limit (run P13). The margin is small, so
# that the step touches only the nets near the limit.
PORT_ECO_SETTINGS := ECO_HOLD_MARGIN=6 ECO_SETUP_KEEP=5 ECO_SLEW_MARGIN=5

$(PORT_BUILD)/eco.odb: $(PORT_BUILD)/eco.inputs
	rm -f $(addprefix $(PORT_RESULTS)/,5_eco.odb 5_eco.spef 5_eco_buffer_placed.odb 5_eco_buffer.odb \
	  5_eco_pins.txt 5_eco_reroute_pins.txt)
	cp $(PORT_BUILD)/route.odb $(PORT_RESULTS)/5_route.odb
	cp $(PORT_BUILD)/route.sdc $(PORT_RESULTS)/5_route.sdc
	$(PORT_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(PORT_ORFS) $(PORT_ECO_SETTINGS) run RUN_SCRIPT=$(FLOW_DIR)/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(PORT_ORFS) $(PORT_ECO_SETTINGS) run RUN_SCRIPT=$(FLOW_DIR)/common/eco_buffer.tcl RUN_LOG_NAME_STEM=5_5_eco_buffer
	test -f $(PORT_RESULTS)/5_eco_buffer.odb || $(MAKE) --no-print-directory port-eco-route
	cp $(PORT_RESULTS)/5_eco_buffer.odb $@

# The ECO's detailed route, on the database that eco_buffer.tcl leaves
.PHONY: port-eco-route
port-eco-route:
	ECO_PINS_DB=$(PORT_RESULTS)/5_eco_buffer_placed.odb ECO_PINS_OUT=$(PORT_RESULTS)/5_eco_pins.txt \
	  openroad -python -no_init -no_splash -exit $(FLOW_DIR)/common/eco_pins.py
	$(FLOW_DIR)/common/eco_retry.sh $(PORT_LOGS)/5_6_eco_route.log $(PORT_RESULTS)/5_eco_reroute_pins.txt 4 \
	  $(PORT_ORFS) ECO_REROUTE_PINS='$(PORT_RESULTS)/5_eco_pins.txt $(PORT_RESULTS)/5_eco_reroute_pins.txt' \
	  run RUN_SCRIPT=$(FLOW_DIR)/common/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route

# KLayout splits a DEF path whose first or last segment is shorter than half
# its width, and loses a piece of it (nine M2 wires of run P9). Read as
# joined paths, such wires stream whole.
joined-paths = grep -q '<joined-paths>' $(1) || sed -i 's|<lefdef>|<lefdef>\n   <joined-paths>true</joined-paths>|' $(1)

# Finishing writes the final database, netlist, parasitics and GDS
PORT_FINAL_FILES := final.sdc final.v final.spef final.def final.gds

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.inputs
	$(PORT_ORFS) clean_finish
	cp $(PORT_BUILD)/eco.odb $(PORT_RESULTS)/5_route.odb
	cp $(PORT_BUILD)/route.sdc $(PORT_RESULTS)/5_route.sdc
	$(PORT_ORFS) do-finish
	$(PORT_ORFS) do-klayout_tech do-klayout do-klayout_wrap
	$(call joined-paths,$(PORT_WORK)/objects/asap7/shuf_port/base/klayout.lyt)
	$(PORT_ORFS) do-gds-merged
	cp $(PORT_RESULTS)/6_1_merged.gds $(PORT_RESULTS)/6_final.gds
	$(foreach file,$(PORT_FINAL_FILES),cp $(PORT_RESULTS)/6_$(file) $(PORT_BUILD)/$(file) &&) true
	cp $(PORT_RESULTS)/6_final.odb $@

$(addprefix $(PORT_BUILD)/,$(PORT_FINAL_FILES)): $(PORT_BUILD)/final.odb

# Floorplan and scan targets on the placed database
port-check: $(PORT_BUILD)/place.odb
	CHECK_DB=$< CHECK_SETTINGS=$(PORT_CONFIG) \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The floorplan check on a bad input: writer_rst_n, which drives a reset
# synchroniser, made a scan flop
port-check-fails: $(PORT_BUILD)/place.odb
	mkdir -p $(PORT_BUILD)/bad
	BAD_SOURCE_DB=$< BAD_DB=$(PORT_BUILD)/bad/reset_scan.odb \
	  openroad -exit -no_init $(PROJECT_ROOT)/tests/checks/scan_reset_flop.tcl > $(PORT_BUILD)/bad/reset_scan_make.log 2>&1
	$(PROJECT_ROOT)/tests/checks/expect_fail.sh $(PORT_BUILD)/bad/reset_scan.log "scan flops drive an asynchronous reset" \
	  env CHECK_DB=$(PORT_BUILD)/bad/reset_scan.odb CHECK_SETTINGS=$(PORT_CONFIG) \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

port-image: $(PORT_BUILD)/place.png $(PORT_BUILD)/final.png
$(PORT_BUILD)/%.png: $(FLOW_DIR)/common/save_image.tcl
	test -f $(PORT_BUILD)/$*.odb || { echo "flow.mk: no $(PORT_BUILD)/$*.odb"; exit 1; }
	IMAGE_DB=$(PORT_BUILD)/$*.odb IMAGE_FILE=$@ xvfb-run -a openroad -no_splash -exit $(FLOW_DIR)/common/save_image.tcl
