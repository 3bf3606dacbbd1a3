# ----------------------------------------------------------------------------
# checks.mk  Own checks of targets beyond the sign-off command
# ----------------------------------------------------------------------------

CHECK_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_DIR     ?= $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= 2
CHECK_SCRIPTS := $(CHECK_ROOT)/scripts
CHECK_FAIL    := $(CHECK_ROOT)/tests/checks/expect_fail.sh

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed databases by default. CHECK_STAGE=place takes copies of the
# placed databases instead, with netlists and placement parasitics written
# from them, and ideal clocks for timing, since no tree is built yet.
CHECK_STAGE ?= final

ifeq ($(CHECK_STAGE),place)
CHECK_INPUTS       := $(CHECK_DIR)/place
CHECK_PORT_DB      ?= $(CHECK_INPUTS)/shuf_port.odb
CHECK_PORT_NETLIST ?= $(CHECK_INPUTS)/shuf_port.v
CHECK_PORT_SPEF    ?= $(CHECK_INPUTS)/shuf_port.spef
CHECK_TOP_DB       ?= $(CHECK_INPUTS)/shuf.odb
CHECK_TOP_NETLIST  ?= $(CHECK_INPUTS)/shuf.v
CHECK_TOP_SPEF     ?= $(CHECK_INPUTS)/shuf.spef
CHECK_ALONE_SPEF   ?=
CHECK_CLOCKS       ?= ideal
else
CHECK_PORT_DB      ?= $(CHECK_ROOT)/build/shuf_port/final.odb
CHECK_PORT_NETLIST ?= $(CHECK_ROOT)/build/shuf_port/final.v
CHECK_PORT_SPEF    ?= $(CHECK_ROOT)/build/shuf_port/final.spef
CHECK_TOP_DB       ?= $(CHECK_ROOT)/build/shuf/final.odb
CHECK_TOP_NETLIST  ?= $(CHECK_ROOT)/build/shuf/final.v
CHECK_TOP_SPEF     ?= $(CHECK_ROOT)/build/shuf/final.spef
CHECK_ALONE_SPEF   ?= $(CHECK_PORT_SPEF)
CHECK_CLOCKS       ?= propagated
endif

CHECK_FLAT_INPUTS := CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
                     CHECK_PORT_NETLIST=$(CHECK_PORT_NETLIST) CHECK_PORT_SPEF=$(CHECK_PORT_SPEF)
CHECK_PORT_INPUTS := CHECK_DB=$(CHECK_PORT_DB) CHECK_SPEF=$(CHECK_ALONE_SPEF)

CHECK_STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)

# A check's own lines from its log, and the status of its run
check-show = awk '/^design:/ { on = 1 } on || /^FAIL|could not run/' $(1); exit $$status

# Copies, because the flow rewrites its build folders while the checks run
$(CHECK_DIR)/place/shuf_port.odb: $(CHECK_ROOT)/build/shuf_port/place.odb
	mkdir -p $(@D)
	cp $< $@

$(CHECK_DIR)/place/shuf.odb: $(CHECK_ROOT)/build/shuf/place.odb
	mkdir -p $(@D)
	cp $< $@

$(CHECK_DIR)/place/%.spef: $(CHECK_DIR)/place/%.odb $(CHECK_SCRIPTS)/place_parasitics.tcl
	PLACE_DB=$< PLACE_OUT=$(basename $@) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/place_parasitics.tcl

$(CHECK_DIR)/place/%.v: $(CHECK_DIR)/place/%.spef
	@test -s $@

.PHONY: check-place-inputs check-flat check-gray check-clocks check-slvt check-outline checks \
        check-flat-fails check-gray-fails check-clocks-fails check-slvt-fails check-outline-fails check-fails

check-place-inputs: $(addprefix $(CHECK_DIR)/place/,shuf_port.odb shuf_port.spef shuf_port.v shuf.odb shuf.spef shuf.v)

checks: check-flat check-gray check-clocks check-slvt check-outline

check-fails: check-flat-fails check-gray-fails check-clocks-fails check-slvt-fails check-outline-fails

# ----------------------------------------------------------------------------
# Flat timing, each mode at SS and FF, one corner a session
# ----------------------------------------------------------------------------
CHECK_FLAT_RUNS := func-SS func-FF shift-SS shift-FF

check-flat: $(addprefix check-flat-,$(CHECK_FLAT_RUNS))

check-flat-%:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_FLAT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_$(word 1,$(subst -, ,$*)).sdc \
	  CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_CLOCKS=$(CHECK_CLOCKS) \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECK_DIR)/flat_$*.log 2>&1; \
	  status=$$?; $(call check-show,$(CHECK_DIR)/flat_$*.log)

# ----------------------------------------------------------------------------
# Gray and synchronised buses, flat and on the partition alone
# ----------------------------------------------------------------------------
check-gray: check-gray-flat-SS check-gray-flat-FF check-gray-port-SS check-gray-port-FF

check-gray-flat-%:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_FLAT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_func.sdc CHECK_CORNER=$* \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) $(CHECK_STA) $(CHECK_SCRIPTS)/gray_bus.tcl > $(CHECK_DIR)/gray_flat_$*.log 2>&1; \
	  status=$$?; $(call check-show,$(CHECK_DIR)/gray_flat_$*.log)

check-gray-port-%:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PORT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_port_func.sdc CHECK_CORNER=$* \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/gray_bus.tcl > $(CHECK_DIR)/gray_port_$*.log 2>&1; \
	  status=$$?; $(call check-show,$(CHECK_DIR)/gray_port_$*.log)

# ----------------------------------------------------------------------------
# Clock trees at SS, flat and on the partition alone
# ----------------------------------------------------------------------------
check-clocks: check-clocks-flat check-clocks-port

check-clocks-flat:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_FLAT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_func.sdc CHECK_CORNER=SS \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECK_DIR)/clocks_flat.log 2>&1; \
	  status=$$?; $(call check-show,$(CHECK_DIR)/clocks_flat.log)

check-clocks-port:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_PORT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_port_func.sdc CHECK_CORNER=SS \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECK_DIR)/clocks_port.log 2>&1; \
	  status=$$?; $(call check-show,$(CHECK_DIR)/clocks_port.log)

# ----------------------------------------------------------------------------
# SLVT share, partition utilisation, channels and outline
# ----------------------------------------------------------------------------
check-slvt:
	CHECK_PORT_DB=$(CHECK_PORT_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/slvt_share.tcl

check-outline:
	CHECK_PORT_DB=$(CHECK_PORT_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/check_outline.tcl

# ----------------------------------------------------------------------------
# Each check seen to fail on a bad input
# ----------------------------------------------------------------------------
# A tightened limit or constraint shows the miss, and a missing or wrong
# input shows that a check which can't run fails.
CHECK_BAD := $(CHECK_DIR)/fails

check-flat-fails:
	$(CHECK_FAIL) $(CHECK_BAD)/flat_tight.log "flat_timing: .* groups with negative slack" \
	  env $(CHECK_FLAT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/tests/checks/tight_func.sdc CHECK_CORNER=SS \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) $(CHECK_STA) $(CHECK_SCRIPTS)/flat_timing.tcl
	$(CHECK_FAIL) $(CHECK_BAD)/flat_nospef.log "flat_timing: could not run" \
	  env $(CHECK_FLAT_INPUTS) CHECK_PORT_SPEF=$(CHECK_BAD)/missing.spef \
	  CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_func.sdc CHECK_CORNER=SS \
	  $(CHECK_STA) $(CHECK_SCRIPTS)/flat_timing.tcl

check-gray-fails:
	$(CHECK_FAIL) $(CHECK_BAD)/gray_tight.log "gray_bus: .* failed" \
	  env $(CHECK_PORT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_port_func.sdc CHECK_CORNER=SS \
	  CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_DELAY_PS=50 CHECK_SPREAD_PS=1 \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/gray_bus.tcl
	$(CHECK_FAIL) $(CHECK_BAD)/gray_top.log "gray_bus: could not run" \
	  env CHECK_DB=$(CHECK_PORT_DB) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_func.sdc CHECK_CORNER=SS \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/gray_bus.tcl

check-clocks-fails:
	$(CHECK_FAIL) $(CHECK_BAD)/clocks_tight.log "clock_tree: .* clocks over a limit" \
	  env $(CHECK_PORT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_port_func.sdc CHECK_CORNER=SS \
	  CHECK_CORE_INSERTION_PS=1 CHECK_LANE_SKEW_PS=0 $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/clock_tree.tcl
	$(CHECK_FAIL) $(CHECK_BAD)/clocks_ideal.log "clock_tree: could not run" \
	  env $(CHECK_PORT_INPUTS) CHECK_SDC=$(CHECK_ROOT)/constraints/shuf_port_func.sdc CHECK_CORNER=SS \
	  CHECK_CLOCKS=ideal $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/clock_tree.tcl

check-slvt-fails:
	$(CHECK_FAIL) $(CHECK_BAD)/slvt_tight.log "slvt_share: .* levels over the limit" \
	  env CHECK_PORT_DB=$(CHECK_PORT_DB) CHECK_SLVT_PCT=1 $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/slvt_share.tcl
	$(CHECK_FAIL) $(CHECK_BAD)/slvt_swapped.log "slvt_share: could not run" \
	  env CHECK_PORT_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/slvt_share.tcl

check-outline-fails:
	$(CHECK_FAIL) $(CHECK_BAD)/outline_tight.log "check_outline: 2 failed" \
	  env CHECK_PORT_DB=$(CHECK_PORT_DB) CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_UTILISATION_PCT=10 \
	  CHECK_CHANNEL_UM=1 $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/check_outline.tcl
	$(CHECK_FAIL) $(CHECK_BAD)/outline_missing.log "check_outline: could not run" \
	  env CHECK_PORT_DB=$(CHECK_BAD)/missing.odb CHECK_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/check_outline.tcl
