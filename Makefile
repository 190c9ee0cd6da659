# Lebrija-LLR

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff
LEVELS := llr_channel llr_top

.PHONY: all bench ci ci-function ci-early clean

all: place

-include flow/flow.mk
-include model/model.mk

# Lock, design and testbench at both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# Function checks of one level for CI, with mutants
ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$*.ci

# Constraints and taps of each level before routing
ci-early: ci-flow
	$(SIGNOFF) run signoff/llr_channel.toml --early $(BUILD)/llr_channel/4_place_global.odb --out $(BUILD)/signoff/llr_channel.early
	$(MAKE) --no-print-directory -f flow/block.mk BLOCK=llr_top synth
	$(SIGNOFF) run signoff/llr_top.toml --early $(BUILD)/llr_top/synth.v --out $(BUILD)/signoff/llr_top.early

clean:
	rm -rf $(BUILD)/*
