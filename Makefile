# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of Llanrwst-SHUF
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
CORES  ?= 4

include flow/flow.mk
-include flow/flow_top.mk
-include formal/formal.mk

.PHONY: all ci bench early signoff lint unit

all: ci

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
RTL_FILES := $(filter-out rtl/model/%,$(wildcard rtl/*.v))

lint:
	verilator --lint-only -Wno-fatal --top-module shuf $(RTL_FILES) rtl/model/fakeram_256x128.v

# Partition loopback, one link and two facing links
unit:
	tests/unit/run_port_loop.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Bench, mutants and coverage on the RTL, the partition through placement with
# its floorplan check, and the early constraint check of both levels.
bench:
	signoff run signoff/shuf.toml -j $(CORES) --out build/signoff/shuf.bench --only lock,design,bench
	signoff run signoff/shuf_port.toml -j $(CORES) --out build/signoff/shuf_port.design --only lock,design

early: port-place top-synth
	signoff run signoff/shuf_port.toml -j $(CORES) --out build/signoff/shuf_port.early --early build/shuf_port/place.odb
	signoff run signoff/shuf.toml -j $(CORES) --out build/signoff/shuf.early --early build/shuf/synth.v

ci:
	$(MAKE) unit
	$(MAKE) bench
	$(MAKE) port-place port-check
	$(MAKE) early
