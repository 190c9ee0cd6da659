# Physical flow targets

FLOW_THREADS ?= 4
export FLOW_THREADS
FLOW_BLOCK = $(MAKE) --no-print-directory -f flow/block.mk

.PHONY: place flow flow-llr_channel flow-llr_top ci-flow check-floorplan

place: flow
flow: flow-llr_top

flow-llr_channel:
	$(FLOW_BLOCK) BLOCK=llr_channel final views

# The top places the routed partition's abstract, so the partition comes first
flow-llr_top: flow-llr_channel
	$(FLOW_BLOCK) BLOCK=llr_top final views

# CI: the partition through global placement, its design checks, and the floorplan check
ci-flow:
	$(FLOW_BLOCK) BLOCK=llr_channel check check-floorplan

check-floorplan:
	$(FLOW_BLOCK) BLOCK=llr_channel check-floorplan CHECK_STAGE=5_place_detail
	$(FLOW_BLOCK) BLOCK=llr_top check-floorplan CHECK_STAGE=5_place_detail
