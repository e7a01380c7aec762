# ============================================================================
# Makefile: Murphi checks of the buffet protocol and lane pipeline
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
BUILD      ?= ../build/model
THREADS    ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
TRACE_FLAGS := $(RUMUR_FLAGS) --symmetry-reduction off
MODEL_CFLAGS := -O2 -mcx16

PROTOCOL_RULES   := F1 F2 F3 F5 F6 F7 P1 P2 P3 P4
PIPELINE_CHOICES := READ_YIELDS_TO_BUFFERED_WORD STATUS_AT_COMPARE

# The six-word lane reaches the second-word case of the write buffers. Its
# deadlock check runs past the time limit, so it is checked for safety only.
WIDE_LANE := s/^\(  CAPACITY *:\) 4;/\1 6;/; s/^\(  BANK_WORDS *:\) 2;/\1 3;/; /^liveness/d

.PHONY: model proofs counterexamples tools clean

model: proofs counterexamples

# ============================================================================
# Tools
# ============================================================================

tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "model: $(CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(BUILD)

# ============================================================================
# Proofs: every property holds
# ============================================================================

# run-proof NAME SOURCE
define run-proof
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(2)
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model: checking $(1)"
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -A2 "State Space Explored" $(BUILD)/$(1).log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	    echo "model: $(1) FAILED (exit $$status), see $(BUILD)/$(1).log"; exit 1; \
	  fi
endef

proofs: tools
	$(call run-proof,buffet_protocol,buffet_protocol.m)
	$(call run-proof,lane_pipeline,lane_pipeline.m)
	sed '$(WIDE_LANE)' lane_pipeline.m > $(BUILD)/lane_pipeline_wide.m
	$(call run-proof,lane_pipeline_wide,$(BUILD)/lane_pipeline_wide.m)

# ============================================================================
# Counterexamples: each rule or lane choice switched off must fail
# ============================================================================

# run-counterexample NAME SOURCE SED
define run-counterexample
	sed '$(3)' $(2) > $(BUILD)/$(1).m
	@! cmp -s $(2) $(BUILD)/$(1).m || { echo "model: $(1) changes nothing"; exit 1; }
	$(RUMUR) $(TRACE_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error trace" $(BUILD)/$(1).log; then \
	    echo "model: $(1) found no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "model: $(1): $$(sed -n '/error trace for/,$$p' $(BUILD)/$(1).log | sed -n '2,3s/^[[:space:]]\+//p')"

endef

counterexamples: tools
	$(foreach rule,$(PROTOCOL_RULES),$(call run-counterexample,protocol_without_$(rule),buffet_protocol.m,s/^\(  RULE_$(rule) *:\) true;/\1 false;/))
	$(foreach choice,$(PIPELINE_CHOICES),$(call run-counterexample,pipeline_without_$(choice),lane_pipeline.m,s/^\(  $(choice) *:\) true;/\1 false;/))
	$(call run-counterexample,pipeline_without_SECOND_WORD_TAKES_BANK,lane_pipeline.m,s/^\(  SECOND_WORD_TAKES_BANK *:\) true;/\1 false;/; $(WIDE_LANE))
	$(call run-counterexample,pipeline_room_one_free,lane_pipeline.m,s/^\(  ROOM_FREE *:\) 2;/\1 1;/)

clean:
	rm -rf $(BUILD)
