# Global routing and repair

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/6_cts.odb $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
source $rc_script
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $repair_dont_use

# Route with room left on the crowded lower layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pair $::env(LAYER_ADJUSTMENTS) {
  lassign [split $pair =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir $::env(BUILD_DIR)/reports
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on the routed parasitics, with the constraints read after them, so that the port budgets count
# from the register whose clock arrival is nearest the mean on these parasitics, as at sign-off (see the ECO)
set before [instance_names]
estimate_parasitics -global_routing
read_constraints func
set_propagated_clock [all_clocks]
global_route -start_incremental
# Slew is repaired with a margin, since the extracted wires come out slower than the global route's: run P8
# had 3 register inputs at 332.6 ps after routing against the limit of 320.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
# Setup repair keeps every buffer: on run P8 it removed a hold buffer that shift mode needs (u_ring,
# shift hold -73.6 ps at sign-off), since the functional mode it reads doesn't see that path's hold.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
# Hold is repaired here unless HOLD_CORNERS names corners for sessions of their own
if {$::env(REPAIR_HOLD) && $::env(HOLD_CORNERS) eq ""} {
  allow_hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
}
join_regions $before
global_connect
legalize
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Fill the rows ahead of the detailed route, decoupling capacitance first
# Each gap takes the implant of its neighbours, so every flavour's fill is offered.
set fill {}
foreach tag $vt_tags {
  lappend fill {*}[string map [list _R _$tag] $filler_cells]
}
filler_placement $fill
global_connect
check_placement -verbose

# Report on the routed parasitics
estimate_parasitics -global_routing
set ::env(TIMING_REPORT) groute_timing
source $flow_dir/report_timing.tcl
report_clock_skew -digits 1 > $report_dir/groute_skew.txt

save_stage $::env(BUILD_DIR)/7_route_global.odb
