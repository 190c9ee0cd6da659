# Hold repair in scan shift, after the functional repair against the trees, and ahead of the routed ECO

# The trees are balanced for the functional clocks, and scan_clk reaches them through the clock muxes, so
# shift has hold misses of its own where a chain passes between trees. This session reads the shift mode
# with scan_en held as shift holds it, so that only the chains' SI paths and the resets are timed, and
# repairs hold alone: the functional D paths, whose setup the previous session repaired, are not touched.
# SHIFT_HOLD_STAGE names the stage: cts (the default) after the tree's hold sessions, on placement
# estimates, or eco on the routed database and its extraction, ahead of the functional ECO, which then
# keeps these buffers and repairs setup around them.
source [file dirname [info script]]/openroad.tcl
set stage [expr {[info exists ::env(SHIFT_HOLD_STAGE)] ? $::env(SHIFT_HOLD_STAGE) : "cts"}]
if {$stage eq "cts"} {
  set source $::env(BUILD_DIR)/6_2_repair.odb
  set target $::env(BUILD_DIR)/6_cts.odb
  set corners $::env(REPAIR_CORNERS)
  set margin $::env(HOLD_MARGIN_PS)
  set repair $::env(REPAIR_SHIFT_HOLD)
} elseif {$stage eq "eco"} {
  set source $::env(BUILD_DIR)/8_route_detail.odb
  set target $::env(BUILD_DIR)/9_1_eco_shift.odb
  set corners $::env(ECO_CORNERS)
  set margin $::env(ECO_HOLD_MARGIN_PS)
  set repair $::env(ECO_SHIFT_HOLD)
} else {
  error "SHIFT_HOLD_STAGE is $stage, not cts or eco"
}
if {!$repair && $stage eq "cts"} {
  file copy -force $source $target
  puts "Shift hold is not repaired at this level"
  exit
}

# The partitions' shift views time their pins against scan_clk. With their functional views this session
# saw 31 endpoints at the top (run T16), and sign-off's shift mode missed hold on 1,789 (run T15).
set ::view_mode shift
open_stage $source $corners
set ::clock_tree_built 1
# The routed database is timed on the extraction of its wires, read ahead of the constraints so that the
# port budgets count from the register that sign-off takes as the mean (see the ECO). There scan_en is
# left free: with it held, OpenSTA passes no clock through the clock gates, and the gated registers' D
# inputs, which the kit's scan flop checks for hold in shift too, went untimed. Sign-off's shift mode
# missed hold there by 14.8 ps at FF on 356 endpoints after run T21's ECO, sched_tx_data into the
# capture_q registers behind their clock gates, where this session had seen no path.
if {$stage eq "eco"} {
  read_parasitics $::env(BUILD_DIR)/8_route_detail.spef
  read_constraints shift 1
} else {
  read_constraints shift 0
}
source $rc_script
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
allow_hold_cells
if {$stage eq "cts"} {
  estimate_parasitics -placement
}
report_worst_slack -min -digits 1

# The ECO legalizes and routes every cell that is new or resized since the routed database, these included:
# list the routed database's cells for it
set before [instance_names]
if {$stage eq "eco"} {
  set stream [open $::env(BUILD_DIR)/9_1_eco_shift.cells w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
  }
  close $stream
  if {!$repair} {
    save_stage $target
    puts "Shift hold is not repaired at this level"
    exit
  }
}
# On the routed database each buffer goes right at its endpoint, since the functional session after this one
# times these buffers' wires without parasitics: in run T22, where the hold repair placed them, one drove
# 15.8 fF of new wire with 373 ps of slew on a sched_tx_data input, which that session did not see, and the
# final layout missed setup there by 279.0 ps. The scan enables, which sign-off holds constant in this
# mode, are left out.
repair_hold_with_kept_cells {
  if {$stage eq "cts"} {
    repair_timing -hold -hold_margin $margin -max_utilization $::env(MAX_UTILIZATION)
  } else {
    for {set round 1} {$round <= 8} {incr round} {
      set inserted [buffer_hold_endpoints $margin shift_hold {*/SE u_channel_*/scan_en} 100000]
      puts "Shift hold round $round put $inserted buffers at their endpoints"
      if {!$inserted} break
    }
    report_worst_slack -min -digits 1
  }
}
join_regions $before

# Keep the shift hold buffers as they are
# The later sessions time the functional mode alone, in which these paths are crossings without a hold
# check. Global route's setup repair resized such HB4xp67 to BUFx4 (SLVT), three of them on the worst
# path, and shift hold missed by 58.9 ps at SS into u_ring/errlog_seen (run P9).
# Their supply pins are connected first, since global_connect skips a cell marked dont_touch (run P10:
# 684 supply pins on no net).
global_connect
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept shift hold buffers from later repair"
# After the tree the buffers are legalized here; the ECO legalizes them with its own cells, holding every
# routed cell in place.
if {$stage eq "cts"} {
  legalize
  check_placement -verbose
  estimate_parasitics -placement
}
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end > $::env(BUILD_DIR)/reports/${stage}_shift_hold.txt

save_stage $target
