# Simulation checks

BUILD ?= build
SIM_CHECKS := $(BUILD)/sim_checks
NETLIST ?= $(BUILD)/$(BLOCK)/final.v
CHAINS ?= $(BUILD)/$(BLOCK)/reports/scan_chains.txt
SCAN_PARTITION_NETLIST ?= $(BUILD)/llr_channel/final.v
SCAN_PARTITION_CHAINS ?= $(BUILD)/llr_channel/reports/scan_chains.txt

.PHONY: check-scan-shift check-reset-x check-turnaround check-sim-cases scan-shift-placed

# Shift through every chain of a final netlist, the top with the partition's netlist linked in
check-scan-shift:
	@test -n "$(BLOCK)" || { echo "FAIL scan_shift: set BLOCK=llr_channel or BLOCK=llr_top"; exit 1; }
	python3 scripts/scan_shift.py --block $(BLOCK) --netlist $(NETLIST) --chains $(CHAINS) \
	  --partition-netlist $(SCAN_PARTITION_NETLIST) --partition-chains $(SCAN_PARTITION_CHAINS) \
	  --out $(SIM_CHECKS)/scan_shift_$(BLOCK)

# Control outputs known after reset, on the RTL unless RESET_X_NETLIST names a netlist
# The kit functions are sums of products, so a netlist shows unknowns that the silicon resolves (a
# synchronous reset that ABC folds into x & ~x, for example). Trace any unknown there to its source.
check-reset-x:
	@test -n "$(BLOCK)" || { echo "FAIL reset_x: set BLOCK=llr_channel or BLOCK=llr_top"; exit 1; }
	python3 scripts/reset_x.py --block $(BLOCK) --out $(SIM_CHECKS)/reset_x_$(BLOCK) \
	  $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST))

# Longest replay turnaround of the crc_errors run
check-turnaround:
	OUT=$(SIM_CHECKS)/turnaround scripts/turnaround.sh

# Every check on its bad inputs, each of which must fail
check-sim-cases:
	NETLIST=$(SCAN_PARTITION_NETLIST) CHAINS=$(SCAN_PARTITION_CHAINS) OUT=$(SIM_CHECKS)/scan_shift_cases scripts/scan_shift_cases.sh
	OUT=$(SIM_CHECKS)/reset_x_cases scripts/reset_x_cases.sh
	OUT=$(SIM_CHECKS)/turnaround scripts/turnaround_cases.sh

# Netlists of the placed databases, for a scan shift before the final netlists exist
# Run the check on them with NETLIST=$(SIM_CHECKS)/<block>.placed.v and, at the top,
# SCAN_PARTITION_NETLIST=$(SIM_CHECKS)/llr_channel.placed.v.
scan-shift-placed:
	mkdir -p $(SIM_CHECKS)
	FLOW_DIR=flow ODB=$(BUILD)/llr_channel/5_place_detail.odb NETLIST=$(SIM_CHECKS)/llr_channel.placed.v \
	  openroad -no_init -no_splash -threads 3 -exit scripts/scan_shift_netlist.tcl
	FLOW_DIR=flow ODB=$(BUILD)/llr_top/5_place_detail.odb PARTITION_LEF=$(BUILD)/llr_channel/views/llr_channel.lef \
	  NETLIST=$(SIM_CHECKS)/llr_top.placed.v openroad -no_init -no_splash -threads 3 -exit scripts/scan_shift_netlist.tcl
