# ----------------------------------------------------------------------------
# flow_top.mk  Implementation stages of the top level
# ----------------------------------------------------------------------------

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT  := $(abspath $(TOP_FLOW_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
TOP_CORES    ?= 4
# Detailed routing may take more threads than the other stages.
TOP_ROUTE_CORES ?= $(TOP_CORES)

# Each stage saves its database under build/shuf and runs again only when the
# content of one of its inputs changed. A stage starts from the saved database
# of the stage before, never from a newer file left in the flow's results.

TOP_RTL_DIR ?= $(TOP_PROJECT)/rtl
PORT_VIEWS  ?= $(TOP_PROJECT)/build/shuf_port/views
TOP_BUILD   := $(TOP_PROJECT)/build/shuf
TOP_WORK    := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/shuf/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/shuf/base
TOP_CONFIG  := $(TOP_FLOW_DIR)/shuf/config.mk
TOP_SDC     := $(TOP_PROJECT)/constraints/shuf_func.sdc

# The platform sets these after the design's own settings, so they are given
# on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SETTINGS := DONT_USE_CELLS='$(TOP_DONT_USE)' ADDER_MAP_FILE= SYNTH_ARGS=-noabc \
                RTL_DIR=$(TOP_RTL_DIR) PORT_VIEWS=$(PORT_VIEWS)

# Threads are pinned to cores of a shared machine: TOP_CORES threads on
# TOP_CPUS, and TOP_ROUTE_CORES on TOP_ROUTE_CPUS for detailed routing. A
# stage repeats exactly at a fixed thread count, so each stage's count is part
# of its fingerprint. The flow runs serially even under make -j: its synthesis
# rule names two targets, and two yosys runs at once overwrite each other's
# mem.json.
TOP_CPUS       ?= 11-14
TOP_ROUTE_CPUS ?= $(TOP_CPUS)
top-orfs = taskset -c $(1) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) \
           $(TOP_SETTINGS) NUM_CORES=$(2)
TOP_ORFS       := $(call top-orfs,$(TOP_CPUS),$(TOP_CORES))
TOP_ROUTE_ORFS := $(call top-orfs,$(TOP_ROUTE_CPUS),$(TOP_ROUTE_CORES))

TOP_RTL := $(shell tclsh $(TOP_FLOW_DIR)/common/rtl_files.tcl $(TOP_RTL_DIR) shuf 2>/dev/null)
TOP_VIEW_FILES := $(PORT_VIEWS)/shuf_port.lef $(PORT_VIEWS)/shuf_port_SS.lib $(PORT_VIEWS)/shuf_port_FF.lib
TOP_VIEW_GDS   := $(wildcard $(PORT_VIEWS)/shuf_port.gds)

# A stage reads only its own sections of config.mk, so a placement setting
# leaves synthesis and floorplan alone. A section title stands between two
# ruled lines; any other comment belongs to the section above it.
top-section = $(shell awk '/^\# -+$$/ && before ~ /^\# -+$$/ && last ~ /^\# [A-Z]/ { \
                             keep = (last ~ /^\# ($(1))$$/) } \
                           { before = last; last = $$0 } keep' $(TOP_CONFIG) | sha256sum)

TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_FLOW_DIR)/common/synth.tcl $(TOP_FLOW_DIR)/common/rtl_files.tcl \
                    $(TOP_FLOW_DIR)/shuf/canonicalize.tcl $(TOP_SDC)
TOP_FLOORPLAN_INPUTS := $(TOP_BUILD)/synth.v $(TOP_VIEW_FILES) \
                    $(TOP_FLOW_DIR)/shuf/floorplan.tcl $(TOP_FLOW_DIR)/shuf/straps.tcl $(TOP_FLOW_DIR)/shuf/pins.tcl \
                    $(TOP_FLOW_DIR)/shuf/pdn.tcl $(TOP_FLOW_DIR)/shuf/post_pdn.tcl \
                    $(TOP_FLOW_DIR)/common/scan_swap.tcl $(TOP_FLOW_DIR)/common/netlist_edit.tcl $(TOP_SDC)
TOP_PLACE_INPUTS := $(TOP_BUILD)/floorplan.odb $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/shuf/pins.tcl \
                    $(TOP_FLOW_DIR)/shuf/straps.tcl $(TOP_FLOW_DIR)/common/scan_stitch.tcl \
                    $(TOP_FLOW_DIR)/common/netlist_edit.tcl $(TOP_SDC)
TOP_CTS_INPUTS   := $(TOP_BUILD)/place.odb $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/shuf/clock_trunk.tcl \
                    $(TOP_FLOW_DIR)/common/scan_reorder.tcl $(TOP_FLOW_DIR)/common/netlist_edit.tcl \
                    $(TOP_FLOW_DIR)/shuf/post_cts.tcl $(TOP_FLOW_DIR)/common/sram_clock.tcl $(TOP_SDC)
TOP_GRT_INPUTS   := $(TOP_BUILD)/cts.odb $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/shuf/grt.tcl $(TOP_FLOW_DIR)/common/grt_repair.tcl $(TOP_SDC)
TOP_ROUTE_INPUTS := $(TOP_BUILD)/grt.odb $(TOP_VIEW_FILES) $(TOP_SDC)
TOP_ECO_INPUTS   := $(TOP_BUILD)/route.odb $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/common/eco_extract.tcl \
                    $(TOP_FLOW_DIR)/common/eco_hold.tcl $(TOP_FLOW_DIR)/common/eco_buffer.tcl \
                    $(TOP_FLOW_DIR)/common/sram_clock.tcl $(TOP_FLOW_DIR)/common/eco_retry.sh \
                    $(TOP_FLOW_DIR)/common/eco_pins.py $(TOP_FLOW_DIR)/common/eco_route.tcl \
                    $(TOP_FLOW_DIR)/common/wire_fixed.tcl $(TOP_SDC)
TOP_ECO2_INPUTS  := $(TOP_BUILD)/eco.odb $(wordlist 2,$(words $(TOP_ECO_INPUTS)),$(TOP_ECO_INPUTS))
TOP_FINAL_INPUTS := $(TOP_BUILD)/eco2.odb $(TOP_VIEW_FILES) $(TOP_VIEW_GDS) $(TOP_SDC)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-final top-images top-inputs-changed
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place:     $(TOP_BUILD)/place.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-grt:       $(TOP_BUILD)/grt.odb
top-route:     $(TOP_BUILD)/route.odb
top-eco:       $(TOP_BUILD)/eco.odb
top-eco2:      $(TOP_BUILD)/eco2.odb
top-final:     $(TOP_BUILD)/final.gds
top-images:    $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png

# Fingerprint of a stage's inputs, rewritten only when it changes
define top-fingerprint
	@test -n "$(TOP_RTL)" || { echo "flow_top.mk: no shuf.v in $(TOP_RTL_DIR)"; exit 1; }
	@mkdir -p $(@D) $(TOP_BUILD)/logs
	@{ echo "$(TOP_SETTINGS) NUM_CORES=$(or $(3),$(TOP_CORES))"; $(if $(4),echo "$(4)";) echo "config.mk $(call top-section,$(2))"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow_top.mk: $@ changed"; fi
endef

$(TOP_BUILD)/synth.inputs: top-inputs-changed
	$(call top-fingerprint,$(TOP_SYNTH_INPUTS),Design|Libraries and macros|Synthesis)

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v top-inputs-changed
	$(call top-fingerprint,$(TOP_FLOORPLAN_INPUTS),Design|Libraries and macros|Floorplan)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/floorplan.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_PLACE_INPUTS),Design|Libraries and macros|Floorplan|Placement)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_CTS_INPUTS),Design|Libraries and macros|Clock tree)

$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_GRT_INPUTS),Design|Libraries and macros|Routing)

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/grt.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_ROUTE_INPUTS),Design|Libraries and macros|Routing|Detailed route,$(TOP_ROUTE_CORES))

$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/route.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_ECO_INPUTS),Design|Libraries and macros,,$(TOP_ECO_SETTINGS) ROUTE_CORES=$(TOP_ROUTE_CORES))

$(TOP_BUILD)/eco2.inputs: $(TOP_BUILD)/eco.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_ECO2_INPUTS),Design|Libraries and macros,,$(TOP_ECO_SETTINGS) ROUTE_CORES=$(TOP_ROUTE_CORES))

$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco2.odb top-inputs-changed
	$(call top-fingerprint,$(TOP_FINAL_INPUTS),Design|Libraries and macros|Finish)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Restore the saved inputs of a stage into the flow's results
define top-restore
	$(foreach pair,$(1),cp $(TOP_BUILD)/$(firstword $(subst :, ,$(pair))) $(TOP_RESULTS)/$(lastword $(subst :, ,$(pair)));)
endef

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_RESULTS)/1_synth.sdc $(TOP_BUILD)/synth.sdc
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(TOP_ORFS) clean_floorplan
	$(call top-restore,synth.odb:1_synth.odb synth.sdc:1_synth.sdc)
	$(TOP_ORFS) do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs
	$(TOP_ORFS) clean_place
	$(call top-restore,floorplan.odb:2_floorplan.odb floorplan.sdc:2_floorplan.sdc)
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs
	$(TOP_ORFS) clean_cts
	$(call top-restore,place.odb:3_place.odb place.sdc:3_place.sdc)
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts.sdc
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.inputs
	$(TOP_ORFS) clean_route
	$(call top-restore,cts.odb:4_cts.odb cts.sdc:4_cts.sdc)
	$(TOP_ORFS) do-grt
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt.sdc
	cp $(TOP_RESULTS)/route.guide $(TOP_BUILD)/route.guide
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.inputs
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.*
	$(call top-restore,grt.odb:5_1_grt.odb grt.sdc:5_1_grt.sdc route.guide:route.guide)
	$(TOP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# The last hold misses are mended on the extracted routed database, first by
# Vt swap, which moves no cell and no wire, then by hold buffers on the
# endpoints that the swap leaves short, with only their nets routed again
# (eco_buffer.tcl). SRAM clock pins that the tree stage left on a gated leaf
# move to an ungated one in the same step, since each detailed route of the
# top walks the whole die. The tree's hold repair leaves a few endpoints short
# (RSZ-0064), the routed clock and data wires differ from the tree stage's
# estimates (T15G: -24.3 ps at global route, 381 endpoints), and the
# partitions keep their own margin. The touched nets are routed in a session
# of its own (eco_route.tcl), with the nets of pins that the router may not
# reach cleared first (eco_pins.py); a route that still stops on a pin
# without an access point (DRT-1231) runs again with that pin's net cleared
# too (eco_retry.sh), four runs at most.
TOP_ECO_SETTINGS := ECO_HOLD_MARGIN=3 ECO_SETUP_KEEP=5

define top-eco-round
	rm -f $(addprefix $(TOP_RESULTS)/,5_eco.odb 5_eco.spef 5_eco_buffer_placed.odb 5_eco_buffer.odb \
	  5_eco_pins.txt 5_eco_reroute_pins.txt)
	$(call top-restore,$(1):5_route.odb route.sdc:5_route.sdc)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_buffer.tcl RUN_LOG_NAME_STEM=5_5_eco_buffer
	test -f $(TOP_RESULTS)/5_eco_buffer.odb || $(MAKE) --no-print-directory top-eco-route
	cp $(TOP_RESULTS)/5_eco_buffer.odb $@
endef

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.inputs
	$(call top-eco-round,route.odb)

# A second round on the first round's routed database. The first round counts
# the wires of the SRAM clock pins that it moves as zero, since they have no
# extracted parasitics until they are routed; the second reads them extracted
# and mends the hold that they cost (run T18: -38.5 ps on 197 endpoints, at
# the SRAMs' write data). With nothing short, it writes the database unchanged.
$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco2.inputs
	$(call top-eco-round,eco.odb)

# The ECO's detailed route, on the database that eco_buffer.tcl leaves
.PHONY: top-eco-route
top-eco-route:
	ECO_PINS_DB=$(TOP_RESULTS)/5_eco_buffer_placed.odb ECO_PINS_OUT=$(TOP_RESULTS)/5_eco_pins.txt \
	  taskset -c $(TOP_CPUS) openroad -python -no_init -no_splash -exit $(TOP_FLOW_DIR)/common/eco_pins.py
	$(TOP_FLOW_DIR)/common/eco_retry.sh $(TOP_LOGS)/5_6_eco_route.log $(TOP_RESULTS)/5_eco_reroute_pins.txt 4 \
	  $(TOP_ROUTE_ORFS) ECO_REROUTE_PINS='$(TOP_RESULTS)/5_eco_pins.txt $(TOP_RESULTS)/5_eco_reroute_pins.txt' \
	  ECO_FIXED_RULES=clock_trunk \
	  run RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route

# The partition's GDS is merged when its views carry one. Early views have
# none, so the partition then stays an empty cell in the stream, like the
# kit's SRAMs, which ship no layout.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.inputs
	$(TOP_ORFS) clean_finish
	$(call top-restore,eco2.odb:5_route.odb route.sdc:5_route.sdc)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-klayout_tech do-klayout do-klayout_wrap
	$(call joined-paths,$(TOP_WORK)/objects/asap7/shuf/base/klayout.lyt)
	$(TOP_ORFS) $(if $(TOP_VIEW_GDS),,GDS_ALLOW_EMPTY='fakeram.*|shuf_port') do-gds-merged
	cp $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/final.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef
	cp $(TOP_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# A picture is drawn from the saved database as it stands. Its stage is not
# a prerequisite, since a make without the run's thread counts would see
# changed fingerprints and run the stages again.
$(TOP_BUILD)/%.png: $(TOP_FLOW_DIR)/common/save_image.tcl
	test -f $(TOP_BUILD)/$*.odb || { echo "flow_top.mk: no $(TOP_BUILD)/$*.odb"; exit 1; }
	IMAGE_DB=$(TOP_BUILD)/$*.odb IMAGE_FILE=$@ xvfb-run -a openroad -no_splash -exit $(TOP_FLOW_DIR)/common/save_image.tcl
