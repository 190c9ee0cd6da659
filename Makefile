# Lebrija-LLR

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff
LEVELS := llr_channel llr_top

.PHONY: all bench ci ci-function ci-early handoff signoff signoff-llr_channel signoff-llr_top own-checks power-sources clean

all: flow

-include flow/flow.mk
-include model/model.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk

# Lock, design and testbench at both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# Function checks of one level for CI, with mutants
ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$*.ci

# Constraints and taps of each level before routing
ci-early: ci-flow
	$(SIGNOFF) run signoff/llr_channel.toml --early $(BUILD)/llr_channel/4_place_global.odb --out $(BUILD)/signoff/llr_channel.early
	$(MAKE) --no-print-directory -f flow/block.mk BLOCK=llr_top synth
	$(SIGNOFF) run signoff/llr_top.toml --early $(BUILD)/llr_top/synth.v --out $(BUILD)/signoff/llr_top.early

clean:
	rm -rf $(BUILD)/*

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode
HANDOFF := $(BUILD)/handoff
handoff: flow
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	@ls -l $(HANDOFF)/*

# Every level from its RTL to GDS, the sign-off command at both levels, then the project's own checks
# Run it as 'make -k -j3 signoff', so that one failure leaves the other checks running and the
# partition's sign-off runs beside the top's flow.
# The partition's run stays in its default folder, where the top's check of its levels finds it.
signoff: signoff-llr_channel signoff-llr_top own-checks

signoff-llr_channel: flow-llr_channel
	$(SIGNOFF) run signoff/llr_channel.toml

signoff-llr_top: flow-llr_top signoff-llr_channel
	$(SIGNOFF) run signoff/llr_top.toml

# The project's own checks on the final netlists and layouts
own-checks: own-scan-llr_channel own-scan-llr_top own-reset-llr_channel own-reset-llr_top check-turnaround
	$(MAKE) --no-print-directory -j3 layout-checks

own-scan-%: flow
	$(MAKE) --no-print-directory check-scan-shift BLOCK=$*

own-reset-%:
	$(MAKE) --no-print-directory check-reset-x BLOCK=$*

# Supply feed points of the top for the drop analysis, where the chip's M8 straps cross the M7 straps
# The output is committed, since the sign-off configuration includes it.
power-sources: $(BUILD)/llr_top/final.odb
	ODB=$< FEED_PITCH=20 OUTPUT=signoff/llr_top.sources.toml BUILD_DIR=$(BUILD)/llr_top DESIGN=llr_top \
	  SDC_DIR=constraints FLOW_THREADS=1 BLOCK_VIEWS="lef=$(BUILD)/llr_channel/views/llr_channel.lef" \
	  openroad -exit -no_init scripts/power_sources.tcl
