# =============================================================================
# Makefile : build and run the metadata cache Murphi models
# =============================================================================

SHELL   := /bin/bash
BUILD   := ../build/murphi
RUMUR   := rumur --threads 4
CC      := cc
CFLAGS  := -O2 -mcx16 -pthread
LIMIT   := timeout 300

.PHONY: model clean

# =============================================================================
# Runs
# =============================================================================

# A run passes only when the verifier exits 0 within the limit and prints
# its own pass line, so a missing tool, a crash or a time-out fails.
model: $(BUILD)/cache_messages $(BUILD)/cache_messages_3slot $(BUILD)/cache_pipeline
	@for run in cache_messages cache_messages_3slot cache_pipeline; do \
	  echo "== $$run"; \
	  ( time $(LIMIT) $(BUILD)/$$run ) > $(BUILD)/$$run.log 2>&1; rc=$$?; \
	  grep "states, .* rules fired" $(BUILD)/$$run.log; \
	  grep "^real" $(BUILD)/$$run.log; \
	  if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$run.log; then \
	    echo "FAIL $$run (exit $$rc, log $(BUILD)/$$run.log)"; exit 1; \
	  fi; \
	  echo "PASS $$run"; \
	done

# =============================================================================
# Verifiers
# =============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $< -o $@

# Three slots reach a miss with both ways pending. Parity errors are left
# out and check bytes take two values, to stay inside the limit.
$(BUILD)/cache_messages_3slot.m: cache_messages.m | $(BUILD)
	sed -e 's/SLOT_COUNT  : 2;/SLOT_COUNT  : 3;/' \
	    -e 's/VALUE_COUNT : 3;/VALUE_COUNT : 2;/' \
	    -e 's/PARITY_ERRORS : 1;/PARITY_ERRORS : 0;/' $< > $@

$(BUILD)/cache_messages_3slot.c: $(BUILD)/cache_messages_3slot.m
	$(RUMUR) $< -o $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

clean:
	rm -rf $(BUILD)
