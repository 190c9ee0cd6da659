# Layout and timing checks of the project's own

SHELL := /bin/bash

.PHONY: check-flat-timing check-gray-bus check-slvt check-utilization check-m7 layout-checks \
  placed-check-inputs layout-check-cases layout-check-always

FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR ?= build/sta_checks
CHECK_REPORT_DIR ?= build/llr_top/reports
CHECK_LOG := $(CHECK_DIR)/logs

# Inputs: the routed views, or with LAYOUT_STAGE=placed the placed databases and their estimates
LAYOUT_STAGE ?= final
PLACED_DIR := build/sta_checks/placed
ifeq ($(LAYOUT_STAGE),placed)
PARTITION_NETLIST ?= $(PLACED_DIR)/llr_channel.v
TOP_NETLIST ?= $(PLACED_DIR)/llr_top.v
PARTITION_SPEF ?= $(PLACED_DIR)/llr_channel.spef
TOP_SPEF ?= $(PLACED_DIR)/llr_top.spef
TOP_ODB ?= build/llr_top/5_place_detail.odb
else
PARTITION_NETLIST ?= build/llr_channel/final.v
TOP_NETLIST ?= build/llr_top/final.v
PARTITION_SPEF ?= build/llr_channel/final.spef
TOP_SPEF ?= build/llr_top/final.spef
TOP_ODB ?= build/llr_top/final.odb
endif
FLOORPLAN_ODB ?= build/llr_channel/2_floorplan.odb
TOP_SETTINGS ?= flow/llr_top.mk
FLAT_FUNC_SDC ?= constraints/llr_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/llr_top.shift.sdc

CHECK_STA := sta -no_init -no_splash -exit
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 1
FLAT_INPUTS := FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_SPEF=$(TOP_SPEF) PARTITION_SPEF=$(PARTITION_SPEF)
# The kit's Liberty and the unrelated clock periods give thousands of warnings, which go to the logs only.
CHECK_QUIET := grep --line-buffered -v -E '^Warning (1212|1010|1111|1140):'

layout-checks: check-flat-timing check-gray-bus check-slvt check-utilization check-m7

layout-check-always:

# Flat timing, one OpenSTA session per mode and corner (make -j3 runs three at once)
FLAT_TIMING_PARTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_DIR)/flat_timing.$(mode).$(corner).txt))
$(CHECK_DIR)/flat_timing.%.txt: layout-check-always
	@mkdir -p $(CHECK_LOG)
	@echo "[flat timing $*] started"
	@set -o pipefail; $(FLAT_INPUTS) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) PART_FILE=$@ \
	  SDC=$(if $(filter func.%,$*),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC)) \
	  $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_LOG)/flat_timing.$*.log | $(CHECK_QUIET) | sed -u 's/^/[flat timing $*] /' \
	  || { echo "FAIL check-flat-timing the $* session could not run, log $(CHECK_LOG)/flat_timing.$*.log"; rm -f $@; exit 1; }
check-flat-timing: $(FLAT_TIMING_PARTS)
	@mkdir -p $(CHECK_REPORT_DIR)
	@tclsh scripts/flat_timing_summary.tcl $(CHECK_DIR) $(CHECK_REPORT_DIR)/flat_timing.txt

# Gray pointer buses in the functional mode at both corners
GRAY_BUS_PARTS := $(CHECK_DIR)/gray_bus.slow.txt $(CHECK_DIR)/gray_bus.fast.txt
$(CHECK_DIR)/gray_bus.%.txt: layout-check-always
	@mkdir -p $(CHECK_LOG)
	@echo "[gray bus $*] started"
	@set -o pipefail; $(FLAT_INPUTS) MODE=func CORNER=$* PART_FILE=$@ SDC=$(FLAT_FUNC_SDC) \
	  $(CHECK_STA) scripts/gray_bus.tcl 2>&1 | tee $(CHECK_LOG)/gray_bus.$*.log | $(CHECK_QUIET) | sed -u 's/^/[gray bus $*] /' \
	  || { echo "FAIL check-gray-bus the $* session could not run, log $(CHECK_LOG)/gray_bus.$*.log"; rm -f $@; exit 1; }
check-gray-bus: $(GRAY_BUS_PARTS)
	@mkdir -p $(CHECK_REPORT_DIR)
	@tclsh scripts/gray_bus_summary.tcl $(CHECK_DIR) $(CHECK_REPORT_DIR)/gray_bus.txt

# SLVT share of the netlists
check-slvt:
	@mkdir -p $(CHECK_LOG)
	@set -o pipefail; FLOW_HOME=$(FLOW_HOME) PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  $(CHECK_STA) scripts/slvt_share.tcl 2>&1 | tee $(CHECK_LOG)/slvt_share.log | $(CHECK_QUIET) \
	  || { grep -q -E '^(pass|FAIL) check-slvt' $(CHECK_LOG)/slvt_share.log || echo "FAIL check-slvt could not run, log $(CHECK_LOG)/slvt_share.log"; exit 1; }

# Starting utilization of the partition and the channels between partitions
check-utilization:
	@mkdir -p $(CHECK_LOG)
	@set -o pipefail; FLOW_HOME=$(FLOW_HOME) FLOORPLAN_ODB=$(FLOORPLAN_ODB) TOP_ODB=$(TOP_ODB) PARTITION=llr_channel \
	  $(CHECK_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(CHECK_LOG)/utilization.log | grep -v INFO \
	  || { grep -q -E '^(pass|FAIL) check-utilization' $(CHECK_LOG)/utilization.log || echo "FAIL check-utilization could not run, log $(CHECK_LOG)/utilization.log"; exit 1; }

# M7 tracks left to the chip fabric
check-m7:
	@mkdir -p $(CHECK_LOG)
	@set -o pipefail; FLOW_HOME=$(FLOW_HOME) SETTINGS=$(TOP_SETTINGS) TOP_ODB=$(TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/m7_reservation.tcl 2>&1 | tee $(CHECK_LOG)/m7_reservation.log | grep -v INFO \
	  || { grep -q -E '^(pass|FAIL) check-m7' $(CHECK_LOG)/m7_reservation.log || echo "FAIL check-m7 could not run, log $(CHECK_LOG)/m7_reservation.log"; exit 1; }

# Netlists and estimated parasitics of the placed levels, for LAYOUT_STAGE=placed before routing
# Both levels' flow settings lay their clock wires on M5.
placed-check-inputs: export CLOCK_WIRE_LAYER = M5
placed-check-inputs:
	@mkdir -p $(CHECK_LOG)
	FLOW_HOME=$(FLOW_HOME) SDC_DIR=constraints FLOW_THREADS=1 DESIGN=llr_channel PLACED_ODB=build/llr_channel/5_place_detail.odb \
	  OUTPUT=$(PLACED_DIR)/llr_channel $(CHECK_OPENROAD) scripts/flat_timing_placed.tcl > $(CHECK_LOG)/placed_llr_channel.log 2>&1
	FLOW_HOME=$(FLOW_HOME) SDC_DIR=constraints FLOW_THREADS=1 DESIGN=llr_top PLACED_ODB=build/llr_top/5_place_detail.odb \
	  BLOCK_VIEWS="lef=build/llr_channel/views/llr_channel.lef lib_SS=build/llr_channel/views/llr_channel_slow.lib" \
	  OUTPUT=$(PLACED_DIR)/llr_top $(CHECK_OPENROAD) scripts/flat_timing_placed.tcl > $(CHECK_LOG)/placed_llr_top.log 2>&1

# Each check on its bad input from tests/cases, where it must fail
CASE_DIR := build/sta_checks/cases
CASE_MAKE := $(MAKE) --no-print-directory -f scripts/layout_checks.mk CHECK_DIR=$(CASE_DIR) CHECK_REPORT_DIR=$(CASE_DIR)
CASE_OPENROAD := FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD)
define expect_failure
	@if $(CASE_MAKE) $(1); then echo "FAIL layout-check-cases $(2) passed its bad input"; exit 1; fi
	@echo "Case $(2) failed as it must"
endef
layout-check-cases:
	@mkdir -p $(CASE_DIR)
	$(call expect_failure,check-slvt PARTITION_NETLIST=tests/cases/slvt_share/slvt_heavy.v,slvt_share)
	@FLOORPLAN_ODB=$(FLOORPLAN_ODB) OUTPUT=$(CASE_DIR)/sparse_floorplan.odb $(CASE_OPENROAD) tests/cases/utilization/sparse_floorplan.tcl | tail -1
	$(call expect_failure,check-utilization FLOORPLAN_ODB=$(CASE_DIR)/sparse_floorplan.odb,utilization sparse_floorplan)
	@TOP_ODB=$(TOP_ODB) OUTPUT=$(CASE_DIR)/wide_channel.odb $(CASE_OPENROAD) tests/cases/utilization/wide_channel.tcl | tail -1
	$(call expect_failure,check-utilization TOP_ODB=$(CASE_DIR)/wide_channel.odb,utilization wide_channel)
	$(call expect_failure,check-m7 TOP_SETTINGS=tests/cases/m7_reservation/narrow_fabric.mk,m7_reservation narrow_fabric)
	@TOP_ODB=$(TOP_ODB) OUTPUT=$(CASE_DIR)/m7_intrusion.odb $(CASE_OPENROAD) tests/cases/m7_reservation/intrusion.tcl | tail -1
	$(call expect_failure,check-m7 TOP_ODB=$(CASE_DIR)/m7_intrusion.odb,m7_reservation intrusion)
	$(call expect_failure,check-gray-bus FLAT_FUNC_SDC=tests/cases/gray_bus/slow_pointer_bit.sdc,gray_bus slow_pointer_bit)
	@tclsh tests/cases/flat_timing/drop_net.tcl $(PARTITION_SPEF) $(CASE_DIR)/llr_channel.dropped.spef \
	  'g_lane\[0\].u_lane/u_sync_write_pointer/stage1\[0\]\$$_SDFF_PP0_:D'
	$(call expect_failure,check-flat-timing PARTITION_SPEF=$(CASE_DIR)/llr_channel.dropped.spef,flat_timing dropped_net)
	$(call expect_failure,check-flat-timing FLAT_FUNC_SDC=tests/cases/flat_timing/core_clock_uncertainty.sdc,flat_timing core_clock_uncertainty)
	@for case in renamed_pin moved_pin taller_macro missing_liberty_pin; do \
	  $(PYTHON_EXE) tests/cases/handoff/bad_view.py build/handoff/llr_channel $(CASE_DIR)/handoff_$$case/llr_channel $$case || exit 1; \
	  if $(PYTHON_EXE) scripts/check_views.py --handoff $(CASE_DIR)/handoff_$$case --levels llr_channel; then \
	    echo "FAIL layout-check-cases handoff $$case passed its bad input"; exit 1; fi; \
	  echo "Case handoff $$case failed as it must"; \
	done
	@echo "pass layout-check-cases every check failed on its bad input"
