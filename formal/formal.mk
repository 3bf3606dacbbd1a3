# ----------------------------------------------------------------------------
# formal.mk  Murphi models of the link and the final set
# ----------------------------------------------------------------------------

FORMAL_DIR   := formal
FORMAL_BUILD := build/formal
RUMUR        ?= rumur
FORMAL_CC    ?= cc
RUMUR_FLAGS  := --threads 2 --value-type int32_t --counterexample-trace full
FORMAL_CFLAGS := -O2 -mcx16 -std=gnu11

.PHONY: model model-fset model-link model-mutants model-link-mutants

model: model-fset model-mutants model-link model-link-mutants

# Each run is one line: generate the verifier, compile it, run it with a time
# limit. A missing tool, a compile error, a time-out or an error trace fails.
# $(1) run name, $(2) model, $(3) sed edits of its constants
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	sed $(3) $(FORMAL_DIR)/$(2) > $(FORMAL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) $(4) --output $(FORMAL_BUILD)/$(1).c $(FORMAL_BUILD)/$(1).m
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).c -lpthread
	timeout 300 $(FORMAL_BUILD)/$(1) > $(FORMAL_BUILD)/$(1).log 2>&1 || { tail -40 $(FORMAL_BUILD)/$(1).log; exit 1; }
	@grep -E "No error found|states," $(FORMAL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'
endef

# A known-bad variant must give an error trace, so that the checks are seen to fail
define formal_mutant
	@mkdir -p $(FORMAL_BUILD)
	sed $(3) $(FORMAL_DIR)/$(2) > $(FORMAL_BUILD)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) $(4) --output $(FORMAL_BUILD)/$(1).c $(FORMAL_BUILD)/$(1).m
	$(FORMAL_CC) $(FORMAL_CFLAGS) -o $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).c -lpthread
	timeout 300 $(FORMAL_BUILD)/$(1) > $(FORMAL_BUILD)/$(1).log 2>&1; test $$? -eq 1 || { echo "$(1): no error trace from a bad variant"; exit 1; }
	@grep -q -E "Assertion failed|invariant .* failed|liveness .* failed" $(FORMAL_BUILD)/$(1).log || { echo "$(1): failed without an error trace"; tail -20 $(FORMAL_BUILD)/$(1).log; exit 1; }
	@grep -m1 -E "Assertion failed|invariant .* failed|liveness .* failed" $(FORMAL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1) fails as expected: /'
endef

FSET_LAYOUT0 := -e 's/^  BANKS    : 2;/  BANKS    : 1;/' -e 's/^  SETS     : 1;/  SETS     : 2;/' -e 's/^  LAYOUT   : 1;/  LAYOUT   : 0;/'
FSET_LAYOUT2 := -e 's/^  KEYS     : 4;/  KEYS     : 5;/' -e 's/^  SETS     : 1;/  SETS     : 2;/' -e 's/^  LAYOUT   : 1;/  LAYOUT   : 2;/'

model-fset:
	$(call formal_run,fset,fset.m,-e '',--deadlock-detection stuck)
	$(call formal_run,fset_layout0,fset.m,$(FSET_LAYOUT0),--deadlock-detection stuck)
	$(call formal_run,fset_layout2,fset.m,$(FSET_LAYOUT2),--deadlock-detection stuck)
	$(call formal_run,fset_exact_full,fset.m,-e 's/^  FULL_RULE : 0;/  FULL_RULE : 1;/',--deadlock-detection stuck)

# The link model's own constants are the run with liveness (2 rows, 2 faults).
# rumur cannot prove liveness at the larger size within the time limit, so
# the run with 3 rows checks safety only. Every cover in the model must be
# hit, or the run fails.
LINK_ROWS3   := -e 's/^  ROWS     : 2;/  ROWS     : 3;/' -e 's/^  LIVE     : 1;/  LIVE     : 0;/'

model-link:
	$(call formal_run,link,link.m,-e '',--deadlock-detection off)
	$(call formal_run,link_rows3,link.m,$(LINK_ROWS3),--deadlock-detection off)

# Each rule of the link protocol switched off alone must give an error trace
link_fix_off = $(call formal_mutant,link_no_$(1),link.m,$(LINK_ROWS3) -e 's/^  FIX_$(2) *: 1;/  FIX_$(2) : 0;/',--deadlock-detection off)
link_set     = $(call formal_mutant,link_$(1),link.m,$(LINK_ROWS3) -e 's/^  $(2) *: [0-9];/  $(2) : $(3);/' $(4),--deadlock-detection off)

# Without epochs the handshake fix alone (the protocol before epochs) still
# splits sessions, which takes three faults
LINK_NO_EPOCH := $(LINK_ROWS3) -e 's/^  FAULTS   : 2;/  FAULTS   : 3;/' -e 's/^  FIX_EPOCH  : 1;/  FIX_EPOCH  : 0;/' -e 's/^  FIX_HANDSHAKE: 0;/  FIX_HANDSHAKE: 1;/'

model-link-mutants:
	$(call formal_mutant,link_no_epoch,link.m,$(LINK_NO_EPOCH),--deadlock-detection off)
	$(call link_fix_off,start,START)
	$(call link_fix_off,restart,RESTART)
	$(call link_fix_off,limit,LIMIT)
	$(call link_fix_off,down,DOWN)
	$(call link_fix_off,resync,RESYNC)
	$(call link_fix_off,drop,DROP)
	$(call link_fix_off,jump,JUMP)
	$(call link_fix_off,hold,HOLD)
	$(call link_set,no_freeze,CREDIT,0)
	$(call link_set,reserve,CREDIT,1)
	$(call link_set,no_freeze_overflow,CREDIT,0,-e 's/^  CREDIT_CHECKS : 1;/  CREDIT_CHECKS : 0;/')
	$(call link_set,marker_uncounted,BAD,1)

model-mutants:
	$(call formal_mutant,fset_no_bypass,fset.m,-e 's/^  MUTANT   : 0;/  MUTANT   : 1;/',--deadlock-detection stuck)
	$(call formal_mutant,fset_oldest_wins,fset.m,-e 's/^  MUTANT   : 0;/  MUTANT   : 2;/',--deadlock-detection stuck)
	$(call formal_mutant,fset_full_no_g6,fset.m,-e 's/^  MUTANT   : 0;/  MUTANT   : 3;/',--deadlock-detection stuck)
	$(call formal_mutant,fset_drop_written,fset.m,-e 's/^  MUTANT   : 0;/  MUTANT   : 4;/',--deadlock-detection stuck)
