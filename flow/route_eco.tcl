# Timing ECO on the routed database

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/8_route_detail.odb
set ::clock_tree_built 1
read_constraints func
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set report_dir $::env(BUILD_DIR)/reports

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, on the extracted parasitics
# Only new and resized cells move: the others are held while the new ones are legalized.
set before [instance_names]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -setup -skip_last_gasp -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
join_regions $before
global_connect
legalize
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set fill {}
foreach tag $vt_tags {
  lappend fill {*}[string map [list _R _$tag] $filler_cells]
}
filler_placement $fill
global_connect
check_placement -verbose

save_stage $::env(BUILD_DIR)/9_route_eco.odb
