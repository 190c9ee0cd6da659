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

# Hand-off views of both levels, collected from the flow's results and checked against the routed databases
# Run 'make flow' first. The target depends on the result files alone, so a missing result stops it
# here instead of starting the flow, which takes hours.
HANDOFF := $(BUILD)/handoff
HANDOFF_RESULTS := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,final.odb final.gds final.v final.spef synth.v views/$(level).lef))
HANDOFF_LIBERTY := slow typical fast shift_slow shift_fast
GRAY_BUS_REPORT := $(BUILD)/llr_top/reports/gray_bus.txt
TURNAROUND_REPORT := $(BUILD)/sim_checks/turnaround/run.crc_errors.log

$(HANDOFF_RESULTS):
	@echo "FAIL handoff: $@ is missing, run make flow first"; exit 1

# A missing Liberty view is left to the check, which then lists every missing view at once.
handoff: $(HANDOFF_RESULTS)
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  echo "handoff: collecting $$level"; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $(BUILD)/$$level/synth.v $(HANDOFF)/$$level/$$level.synth.v || exit 1; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
	  cp $(BUILD)/$$level/views/$$level.lef constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  for view in $(HANDOFF_LIBERTY); do \
	    cp $(BUILD)/$$level/views/$${level}_$$view.lib $(HANDOFF)/$$level/ 2>/dev/null || echo "handoff: no $${level}_$$view.lib in $(BUILD)/$$level/views"; \
	  done; \
	done
	@mkdir -p $(HANDOFF)/reports; status=0; \
	if [ -s $(GRAY_BUS_REPORT) ]; then cp $(GRAY_BUS_REPORT) $(HANDOFF)/reports/; \
	else echo "FAIL handoff: no Gray-bus report $(GRAY_BUS_REPORT), run make check-gray-bus"; status=1; fi; \
	if [ -s $(TURNAROUND_REPORT) ]; then cp $(TURNAROUND_REPORT) $(HANDOFF)/reports/turnaround.crc_errors.log; \
	else echo "FAIL handoff: no turnaround report $(TURNAROUND_REPORT), run make check-turnaround"; status=1; fi; \
	$(PYTHON_EXE) scripts/check_views.py --handoff $(HANDOFF) --build $(BUILD) --levels $(LEVELS) || status=1; \
	exit $$status

# Every level from its RTL to GDS, the sign-off command at both levels, then the project's own checks
# Run it as 'make -k -j3 signoff', so that one failure leaves the other checks running and the
# partition's sign-off runs beside the top's flow.
# The partition's run stays in its default folder, where the top's check of its levels finds it.
# The partition's sign-off takes 4 cores beside the top's flow at 8 threads, the top's 12 as the last long
# stage. SIGNOFF_ARGS passes more options to both, such as --record for a release run.
SIGNOFF_JOBS_llr_channel := 4
SIGNOFF_JOBS_llr_top := 12
SIGNOFF_ARGS ?=

signoff: signoff-llr_channel signoff-llr_top own-checks

signoff-llr_channel: flow-llr_channel
	$(SIGNOFF) run signoff/llr_channel.toml -j $(SIGNOFF_JOBS_llr_channel) $(SIGNOFF_ARGS)

signoff-llr_top: flow-llr_top signoff-llr_channel
	$(SIGNOFF) run signoff/llr_top.toml -j $(SIGNOFF_JOBS_llr_top) $(SIGNOFF_ARGS)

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
