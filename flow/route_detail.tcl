# Detailed routing

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/7_route_global.odb
set report_dir $::env(BUILD_DIR)/reports

# Route the guides of the global route
# The markers are written every fourth pass too, so that a route that stalls shows where before it ends
# (run T16 stood at 338 violations after 12 passes, with no marker report until its last).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
guard_partition_pins
detailed_route \
  -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 4 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Check antennas; the kit has no diode cell, so a violation is reported only
check_antennas -report_file $report_dir/antenna.rpt

save_stage $::env(BUILD_DIR)/8_route_detail.odb
