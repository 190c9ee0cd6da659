# Hold repair at one corner, in a session that loads that corner alone

# With the slow and the fast corner loaded together, the repair judged the setup cost of a hold buffer
# at the fast corner: at the top it put four HB2xp67 on each of 131 scheduler inputs, about 430 ps at SS,
# and setup missed by 228 ps there (run T6, stopped after the clock tree). Loaded alone, each corner's
# repair weighs hold and setup with the same delays.
source [file dirname [info script]]/openroad.tcl

set corner $::env(HOLD_CORNER)
open_stage $::env(BUILD_DIR)/6_2_repair.odb $corner
set ::clock_tree_built 1
read_constraints func
source $rc_script
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
allow_hold_cells
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# At a fast corner a hold buffer's setup cost is judged at that corner, where setup slack overstates the
# slow corner's: a path there takes hold buffers only while it keeps HOLD_SETUP_MARGIN_PS of setup slack.
# At the slow corner it keeps HOLD_SETUP_MARGIN_SS_PS where that is set, for the change from placement
# to routed parasitics.
set margin_ss [expr {[info exists ::env(HOLD_SETUP_MARGIN_SS_PS)] ? $::env(HOLD_SETUP_MARGIN_SS_PS) : 0}]
set before [instance_names]
repair_hold_rounds [expr {$corner eq "SS" ? $margin_ss : $::env(HOLD_SETUP_MARGIN_PS)}]
join_regions $before
global_connect
legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report against the legalized database at the slow corner
if {$corner eq "SS"} {
  set ::env(TIMING_REPORT) cts_timing
  source $flow_dir/report_timing.tcl
}
save_stage $::env(BUILD_DIR)/6_2_repair.odb
