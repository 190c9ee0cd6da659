# Hold repair in scan shift, after the functional repair against the trees

# The trees are balanced for the functional clocks, and scan_clk reaches them through the clock muxes, so
# shift has hold misses of its own where a chain passes between trees. This session reads the shift mode
# with scan_en held as shift holds it, so that only the chains' SI paths and the resets are timed, and
# repairs hold alone: the functional D paths, whose setup the previous session repaired, are not touched.
source [file dirname [info script]]/openroad.tcl
if {!$::env(REPAIR_SHIFT_HOLD)} {
  file copy -force $::env(BUILD_DIR)/6_2_repair.odb $::env(BUILD_DIR)/6_cts.odb
  puts "Shift hold is not repaired at this level"
  exit
}

# The partitions' shift views time their pins against scan_clk. With their functional views this session
# saw 31 endpoints at the top (run T16), and sign-off's shift mode missed hold on 1,789 (run T15).
set ::view_mode shift
open_stage $::env(BUILD_DIR)/6_2_repair.odb $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints shift 0
source $rc_script
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
allow_hold_cells
estimate_parasitics -placement
report_worst_slack -min -digits 1

set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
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
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end > $::env(BUILD_DIR)/reports/cts_shift_hold.txt

save_stage $::env(BUILD_DIR)/6_cts.odb
