# Timing repair against the clock trees

source [file dirname [info script]]/openroad.tcl

# Read the constraints again, so that port budgets count from the trees' mean arrival
open_stage $::env(BUILD_DIR)/6_1_tree.odb $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
read_constraints func
source $rc_script
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup, then hold with a margin for the flat timing of the whole block
set before [instance_names]
foreach name [split [string trim [read [open $::env(BUILD_DIR)/6_1_tree.cells]]] \n] {
  dict unset before $name
}
repair_design
repair_timing -setup -skip_last_gasp -max_utilization $::env(MAX_UTILIZATION)
# Hold is repaired here unless HOLD_CORNERS names corners for sessions of their own
if {$::env(REPAIR_HOLD) && $::env(HOLD_CORNERS) eq ""} {
  allow_hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
}

# Put each new buffer that serves only one fenced region into that region
join_regions $before
global_connect
legalize
check_placement -verbose

# Report against the legalized trees
estimate_parasitics -placement
set ::env(TIMING_REPORT) cts_timing
source $flow_dir/report_timing.tcl
report_clock_skew -digits 1 > $::env(BUILD_DIR)/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $::env(BUILD_DIR)/reports/cts_skew.txt

save_stage $::env(BUILD_DIR)/6_2_repair.odb
