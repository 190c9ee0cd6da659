# Lebrija-LLR

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all bench early ci signoff clean

all: place

-include flow/flow.mk
-include model/model.mk

# testbench and function checks at both levels
bench:
	$(SIGNOFF) run signoff/llr_channel.toml --only lock,design,bench --out $(BUILD)/signoff/llr_channel.bench
	$(SIGNOFF) run signoff/llr_top.toml --only lock,design,bench --out $(BUILD)/signoff/llr_top.bench

clean:
	rm -rf $(BUILD)/*
