# Stages of one block

export BLOCK
include flow/$(BLOCK).mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 4
export BUILD_DIR = build/$(BLOCK)
export SDC_DIR = constraints
export TMPDIR = /tmp

B := $(BUILD_DIR)
LOG := $(B)/logs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export RTL_FILES

COMMON := flow/setup.tcl
SESSION := $(COMMON) flow/openroad.tcl
# The stages time the functional mode only; the checks read both modes.
FUNC_SDC := constraints/$(BLOCK).func.sdc
SHIFT_SDC := $(SDC_DIR)/$(BLOCK).shift.sdc

# Hardened partition views read by the top
ifneq ($(PARTITION),)
# PARTITION_VIEW_SOURCE names an earlier stage of the partition, so that the top can start before the
# partition is routed; its views then come from that stage with estimated wires.
PARTITION_VIEW_SOURCE ?= final
PARTITION_DIR := build/$(PARTITION)/$(if $(filter final,$(PARTITION_VIEW_SOURCE)),views,views_$(PARTITION_VIEW_SOURCE))
# The shift views serve the shift mode's sessions (shift_lib_ kinds), the others every other session.
PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION).lef \
  $(PARTITION_DIR)/$(PARTITION)_slow.lib $(PARTITION_DIR)/$(PARTITION)_typical.lib $(PARTITION_DIR)/$(PARTITION)_fast.lib \
  $(PARTITION_DIR)/$(PARTITION)_shift_slow.lib $(PARTITION_DIR)/$(PARTITION)_shift_fast.lib
export BLOCK_VIEWS = lef=$(PARTITION_DIR)/$(PARTITION).lef \
  lib_SS=$(PARTITION_DIR)/$(PARTITION)_slow.lib lib_TT=$(PARTITION_DIR)/$(PARTITION)_typical.lib \
  lib_FF=$(PARTITION_DIR)/$(PARTITION)_fast.lib \
  shift_lib_SS=$(PARTITION_DIR)/$(PARTITION)_shift_slow.lib shift_lib_FF=$(PARTITION_DIR)/$(PARTITION)_shift_fast.lib
endif

OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)

# The values of one stage's settings, so that a changed setting redoes only its own stage onwards
settings = '$(foreach name,$($(1)_SETTINGS),$(name)=$($(name)))'

# Run one tool into its log, and show the log's end when it fails
define run
	@mkdir -p $(LOG) $(B)/reports
	@echo "[$(BLOCK)] $(1) started"
	@$(2) > $(LOG)/$(1).log 2>&1 || { tail -30 $(LOG)/$(1).log; echo "[$(BLOCK)] $(1) failed, log $(LOG)/$(1).log"; exit 1; }
	@echo "[$(BLOCK)] $(1) done"
endef

.PHONY: synth floorplan pdn place_global place_detail place cts route_global route_detail route_eco route_fix vt_swap slew_fix final views views-early check check-floorplan FORCE
.DELETE_ON_ERROR:

synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
place_global: $(B)/4_place_global.odb
place_detail: $(B)/5_place_detail.odb
place: place_detail
cts: $(B)/6_cts.odb
route_global: $(B)/7_route_global.odb
route_detail: $(B)/8_route_detail.odb
route_eco: $(B)/9_route_eco.odb
route_fix: $(B)/9_route_fix.odb
vt_swap: $(B)/9_vt_swap.odb
slew_fix: $(B)/9_slew_fix.odb
final: $(B)/final.gds
views: $(B)/views/$(BLOCK).lef
views-early: $(B)/views_$(VIEW_SOURCE)/$(BLOCK).lef

# Synthesis
# Each stage depends on a hash of its inputs' content, so a touched but unchanged file redoes nothing.
$(B)/1_synth.inputs: $(RTL_FILES) FORCE
	@flow/input_hash $@ $(call settings,SYNTH) flow/synth.tcl $(COMMON) $(RTL_FILES)
$(B)/synth.v: $(B)/1_synth.inputs
	$(call run,1_synth,OUTPUT=$@ yosys -c flow/synth.tcl)
	@cat $(B)/reports/synth_cells.txt
	@grep "Chip area for top module" $(B)/reports/synth_stat.txt | tail -1

# Floorplan, pins, fences, taps and scan flops
$(B)/2_floorplan.inputs: $(B)/synth.v $(PARTITION_VIEWS) FORCE
	@flow/input_hash $@ $(call settings,FLOORPLAN) flow/$(BLOCK)/floorplan.tcl flow/scan_swap.tcl $(SESSION) $(FUNC_SDC) $(B)/synth.v $(PARTITION_VIEWS)
$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	$(call run,2_floorplan,$(OPENROAD) flow/$(BLOCK)/floorplan.tcl)

# Power grid
$(B)/3_pdn.inputs: $(B)/2_floorplan.odb FORCE
	@flow/input_hash $@ $(call settings,PDN) flow/$(BLOCK)/pdn.tcl $(SESSION) $(B)/2_floorplan.odb
$(B)/3_pdn.odb: $(B)/3_pdn.inputs
	$(call run,3_pdn,$(OPENROAD) flow/$(BLOCK)/pdn.tcl)

# Global placement and scan stitching
$(B)/4_place_global.inputs: $(B)/3_pdn.odb FORCE
	@flow/input_hash $@ $(call settings,PLACE_GLOBAL) flow/place_global.tcl flow/scan_stitch.tcl $(SESSION) $(FUNC_SDC) $(B)/3_pdn.odb $(PARTITION_VIEWS)
$(B)/4_place_global.odb: $(B)/4_place_global.inputs
	$(call run,4_place_global,$(OPENROAD) flow/place_global.tcl)

# Repair, detailed placement and placed timing
$(B)/5_place_detail.inputs: $(B)/4_place_global.odb FORCE
	@flow/input_hash $@ $(call settings,PLACE_DETAIL) flow/place_detail.tcl flow/report_timing.tcl $(SESSION) $(FUNC_SDC) $(B)/4_place_global.odb $(PARTITION_VIEWS)
$(B)/5_place_detail.odb: $(B)/5_place_detail.inputs
	$(call run,5_place_detail,$(OPENROAD) flow/place_detail.tcl)
	@cat $(B)/reports/placed_timing.summary.txt

# Clock trees, repair and legalization
$(B)/6_cts.inputs: $(B)/5_place_detail.odb FORCE
	@flow/input_hash $@ $(call settings,CTS) flow/cts.tcl flow/fishbone.tcl flow/cts_repair.tcl flow/hold_corner.tcl flow/shift_hold.tcl flow/report_timing.tcl $(SESSION) $(FUNC_SDC) $(SDC_DIR)/$(BLOCK).shift.sdc $(B)/5_place_detail.odb $(PARTITION_VIEWS)
$(B)/6_cts.odb: $(B)/6_cts.inputs
	$(call run,6_1_tree,$(OPENROAD) flow/cts.tcl)
	$(call run,6_2_repair,$(OPENROAD) flow/cts_repair.tcl)
	@for corner in $(HOLD_CORNERS); do \
	  echo "[$(BLOCK)] 6_2_hold_$$corner started"; \
	  HOLD_CORNER=$$corner $(OPENROAD) flow/hold_corner.tcl > $(LOG)/6_2_hold_$$corner.log 2>&1 || \
	    { tail -30 $(LOG)/6_2_hold_$$corner.log; echo "[$(BLOCK)] 6_2_hold_$$corner failed"; exit 1; }; \
	  echo "[$(BLOCK)] 6_2_hold_$$corner done"; \
	done
	$(call run,6_3_shift_hold,$(OPENROAD) flow/shift_hold.tcl)
	@cat $(B)/reports/cts_timing.summary.txt

# Global routing and repair on its parasitics
$(B)/7_route_global.inputs: $(B)/6_cts.odb FORCE
	@flow/input_hash $@ $(call settings,ROUTE_GLOBAL) flow/route_global.tcl flow/report_timing.tcl $(SESSION) $(FUNC_SDC) $(B)/6_cts.odb $(PARTITION_VIEWS)
$(B)/7_route_global.odb: $(B)/7_route_global.inputs
	$(call run,7_route_global,$(OPENROAD) flow/route_global.tcl)
	@cat $(B)/reports/groute_timing.summary.txt

# Detailed routing and fill
$(B)/8_route_detail.inputs: $(B)/7_route_global.odb FORCE
	@flow/input_hash $@ $(call settings,ROUTE_DETAIL) flow/route_detail.tcl $(SESSION) $(B)/7_route_global.odb
$(B)/8_route_detail.odb: $(B)/8_route_detail.inputs
	$(call run,8_route_detail,$(OPENROAD) flow/route_detail.tcl)

# Timing ECO on the extracted routing
$(B)/9_route_eco.inputs: $(B)/8_route_detail.odb FORCE
	@flow/input_hash $@ $(call settings,ROUTE_ECO) flow/route_eco.tcl flow/extract.tcl flow/shift_hold.tcl $(SESSION) $(FUNC_SDC) $(SHIFT_SDC) $(B)/8_route_detail.odb $(PARTITION_VIEWS)
$(B)/9_route_eco.odb: $(B)/9_route_eco.inputs
	$(call run,9_1_extract,STAGE=8_route_detail $(OPENROAD) flow/extract.tcl)
	$(call run,9_2_eco_shift_hold,SHIFT_HOLD_STAGE=eco $(OPENROAD) flow/shift_hold.tcl)
	$(call run,9_3_route_eco,$(OPENROAD) flow/route_eco.tcl)

# Routing fix where ROUTE_FIX_ROUNDS is above 0: the nets around the ECO route's last markers routed again,
# in rounds; otherwise the ECO's database as it is. A session that finds a net blocking a pin lists it and
# stops, and the stage starts again from the ECO's database, up to three times.
$(B)/9_route_fix.inputs: $(B)/9_route_eco.odb FORCE
	@flow/input_hash $@ $(call settings,ROUTE_FIX) flow/route_fix.tcl $(SESSION) $(B)/9_route_eco.odb $(PARTITION_VIEWS)
$(B)/9_route_fix.odb: $(B)/9_route_fix.inputs
ifneq ($(ROUTE_FIX_ROUNDS),0)
	@mkdir -p $(LOG) $(B)/reports
	@rm -f $(B)/9_route_fix.blocked
	@for start in 1 2 3; do \
	  echo "[$(BLOCK)] 9_3_route_fix started ($$start)"; \
	  if $(OPENROAD) flow/route_fix.tcl > $(LOG)/9_3_route_fix.log 2>&1; then \
	    echo "[$(BLOCK)] 9_3_route_fix done"; exit 0; \
	  fi; \
	  cp $(LOG)/9_3_route_fix.log $(LOG)/9_3_route_fix_$$start.log; \
	  grep -q "ROUTE_FIX_BLOCKED" $(LOG)/9_3_route_fix.log || break; \
	done; \
	tail -30 $(LOG)/9_3_route_fix.log; echo "[$(BLOCK)] 9_3_route_fix failed, log $(LOG)/9_3_route_fix.log"; exit 1
else
	cp $(B)/9_route_eco.odb $@
endif

# Threshold-voltage ECO on the extraction of the routed database, where VT_SWAP is 1: faster flavours of the
# cells on setup paths and slew pins, with no cell moved and no wire changed; otherwise the database as it is
$(B)/9_vt_swap.inputs: $(B)/9_route_fix.odb FORCE
	@flow/input_hash $@ $(call settings,VT_SWAP) flow/vt_swap.tcl flow/extract.tcl $(SESSION) $(FUNC_SDC) $(SHIFT_SDC) $(B)/9_route_fix.odb $(PARTITION_VIEWS)
$(B)/9_vt_swap.odb: $(B)/9_vt_swap.inputs
ifeq ($(VT_SWAP),1)
	$(call run,9_4_extract,STAGE=9_route_fix $(OPENROAD) flow/extract.tcl)
	$(call run,9_4_vt_swap_func,VT_SWAP_MODE=func $(OPENROAD) flow/vt_swap.tcl)
	$(call run,9_4_vt_swap_shift,VT_SWAP_MODE=shift $(OPENROAD) flow/vt_swap.tcl)
else
	cp $(B)/9_route_fix.odb $@
endif

# Slew repair on the extraction of the swapped database where SLEW_FIX is 1: the new and resized cells'
# nets routed again; otherwise the database as it is
$(B)/9_slew_fix.inputs: $(B)/9_vt_swap.odb FORCE
	@flow/input_hash $@ $(call settings,SLEW_FIX) flow/slew_fix.tcl flow/extract.tcl $(SESSION) $(FUNC_SDC) $(B)/9_vt_swap.odb $(PARTITION_VIEWS)
$(B)/9_slew_fix.odb: $(B)/9_slew_fix.inputs
ifeq ($(SLEW_FIX),1)
	$(call run,9_5_extract,STAGE=9_vt_swap $(OPENROAD) flow/extract.tcl)
	$(call run,9_5_slew_fix,$(OPENROAD) flow/slew_fix.tcl)
else
	cp $(B)/9_vt_swap.odb $@
endif

# Extraction, netlist, DEF and GDS
$(B)/final.inputs: $(B)/9_slew_fix.odb FORCE
	@flow/input_hash $@ flow/final.tcl flow/report_timing.tcl flow/stream_gds.sh $(SESSION) $(FUNC_SDC) $(B)/9_slew_fix.odb $(PARTITION_VIEWS) $(PARTITION_GDS)
$(B)/final.odb: $(B)/final.inputs
	$(call run,9_final,$(OPENROAD) flow/final.tcl)
	@cat $(B)/reports/final_timing.summary.txt
$(B)/final.gds: $(B)/final.odb
	$(call run,9_stream,flow/stream_gds.sh)

# Abstract and timing views of the routed block, one session per mode and corner
# The shift mode is timed at the slow and fast corners only.
$(B)/views.inputs: $(B)/final.odb FORCE
	@flow/input_hash $@ $(call settings,VIEWS) flow/abstract.tcl $(SESSION) $(FUNC_SDC) $(SHIFT_SDC) $(B)/final.odb $(B)/final.spef
$(B)/views/$(BLOCK).lef: $(B)/views.inputs
	$(call run,views_slow,MODE=func CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run,views_typical,MODE=func CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run,views_fast,MODE=func CORNER=FF $(OPENROAD) flow/abstract.tcl)
	$(call run,views_shift_slow,MODE=shift CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run,views_shift_fast,MODE=shift CORNER=FF $(OPENROAD) flow/abstract.tcl)

# Views of an earlier stage, VIEW_SOURCE, for a top that starts early
$(B)/views_$(VIEW_SOURCE).inputs: $(B)/$(VIEW_SOURCE).odb FORCE
	@flow/input_hash $@ $(call settings,VIEWS) flow/abstract.tcl $(SESSION) $(FUNC_SDC) $(SHIFT_SDC) $(B)/$(VIEW_SOURCE).odb
$(B)/views_$(VIEW_SOURCE)/$(BLOCK).lef: $(B)/views_$(VIEW_SOURCE).inputs
	$(call run,views_$(VIEW_SOURCE)_slow,MODE=func CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl)
	$(call run,views_$(VIEW_SOURCE)_typical,MODE=func CORNER=TT VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl)
	$(call run,views_$(VIEW_SOURCE)_fast,MODE=func CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl)
	$(call run,views_$(VIEW_SOURCE)_shift_slow,MODE=shift CORNER=SS VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl)
	$(call run,views_$(VIEW_SOURCE)_shift_fast,MODE=shift CORNER=FF VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl)

# Design checks on a stage database, in both modes
CHECK_STAGE ?= 4_place_global
check: $(B)/$(CHECK_STAGE).odb
	$(call run,check_design_func,MODE=func STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_design.tcl)
	$(call run,check_design_shift,MODE=shift STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_design.tcl)
	@cat $(B)/reports/check_design.func.txt $(B)/reports/check_design.shift.txt

# Floorplan and scan targets on the floorplan and a placed database
check-floorplan: $(B)/2_floorplan.odb $(B)/$(CHECK_STAGE).odb
	$(call run,check_floorplan,PLACED_ODB=$(B)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(pass|FAIL) " $(LOG)/check_floorplan.log

FORCE:
