# Murphi protocol models

BUILD := ../../build/model
RUMUR := rumur
RUMURFLAGS := --threads 2 --deadlock-detection stuck --pack-state off
CC := cc
CFLAGS := -O2 -mcx16
LIMIT := 300

# Configurations that must pass
CHECKS := messages pipeline bank

messages_SOURCE := ipt_messages.m
messages_EDIT :=

pipeline_SOURCE := port_pipeline.m
pipeline_EDIT :=

bank_SOURCE := port_pipeline.m
bank_EDIT := s/^  ENGINE_COMMANDS: true;/  ENGINE_COMMANDS: false;/; s/^  FOREIGN_TRAFFIC: false;/  FOREIGN_TRAFFIC: true;/

# Configurations with one rule taken out, each of which must fail with its message
FAULTS := messages_no_filter messages_no_drain messages_drain_at_slice \
          pipeline_fill_wins pipeline_drain_at_bank bank_one_skid

messages_no_filter_SOURCE := ipt_messages.m
messages_no_filter_EDIT := s/^  FILL_FILTER: true;/  FILL_FILTER: false;/
messages_no_filter_EXPECT := invariant "a victim entry always matches the table" failed

messages_no_drain_SOURCE := ipt_messages.m
messages_no_drain_EDIT := s/^  EPOCH_DRAIN: true;/  EPOCH_DRAIN: false;/
messages_no_drain_EXPECT := probe reads a freed entry

messages_drain_at_slice_SOURCE := ipt_messages.m
messages_drain_at_slice_EDIT := s/^  DRAIN_AT_FILL: true;/  DRAIN_AT_FILL: false;/
messages_drain_at_slice_EXPECT := invariant "a victim entry always matches the table" failed

pipeline_fill_wins_SOURCE := port_pipeline.m
pipeline_fill_wins_EDIT := s/^  INVALIDATION_WINS: true;/  INVALIDATION_WINS: false;/
pipeline_fill_wins_EXPECT := invariant "a victim entry always matches the table" failed

pipeline_drain_at_bank_SOURCE := port_pipeline.m
pipeline_drain_at_bank_EDIT := s/^  DRAIN_AT_NETWORK: true;/  DRAIN_AT_NETWORK: false;/
pipeline_drain_at_bank_EXPECT := invariant "a victim entry always matches the table" failed

bank_one_skid_SOURCE := port_pipeline.m
bank_one_skid_EDIT := $(bank_EDIT); s/^  SKIDS: 2;/  SKIDS: 1;/
bank_one_skid_EXPECT := inverted read lost behind a held result

.PHONY: all model clean

all: model

model: $(CHECKS:%=check-%) $(FAULTS:%=fault-%)
	@echo "model: summary"
	@for name in $(CHECKS) $(FAULTS); do \
	  printf '  %-24s %s\n' $$name "$$(grep -h 'states,' $(BUILD)/$$name.log)"; \
	done

$(BUILD):
	mkdir -p $@

# Build one configuration
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier

$(BUILD)/%.m: $$($$*_SOURCE) Makefile | $(BUILD)
	sed -e '$($*_EDIT)' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a configuration that must pass
check-%: $(BUILD)/%.verifier
	@echo "model $*: checking"
	@timeout $(LIMIT) $< > $(BUILD)/$*.log; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    grep -i -m5 'error\|failed\|not hit\|deadlock' $(BUILD)/$*.log; \
	    echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi
	@grep -h 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: pass, /'

# Run a configuration that must fail with its message
fault-%: $(BUILD)/%.verifier
	@echo "model $*: expecting \"$($*_EXPECT)\""
	@timeout $(LIMIT) $< > $(BUILD)/$*.log; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -qF '$($*_EXPECT)' $(BUILD)/$*.log; then \
	    echo "model $*: FAIL, the expected error was not found"; exit 1; fi
	@grep -h 'states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*/model $*: counterexample found, /'

clean:
	rm -rf $(BUILD)
