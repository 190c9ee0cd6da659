# Repair, detailed placement and placed timing

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/4_place_global.odb
read_constraints func
source $rc_script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $repair_dont_use

# Repair slew, capacitance and long wires
set before [instance_names]
estimate_parasitics -placement
buffer_every_port BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_$::env(CLOCK_VT)

# One tie cell beside each load, where TIE_SEPARATION is set
# Synthesis leaves one tie cell per module. At the top its low output ran across the die to the test
# enables of the partitions' clock gates, with 0.49 ns of slew at sign-off (run T15), and repair_design
# leaves constant nets alone.
if {[info exists ::env(TIE_SEPARATION)] && $::env(TIE_SEPARATION) ne ""} {
  foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $port
  }
}

# Repair scan_mode's net too, which its case analysis hides from repair_design: unbuffered, it crossed the
# top with 3 ns of slew at the reset synchronizers and clock muxes
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_last_gasp -max_utilization 80
}

# Put each new buffer that serves only one fenced region into that region
join_regions $before
global_connect

# Legalize
legalize
optimize_mirroring
check_placement -verbose

# Timing at the slow corner with ideal clocks and placement parasitics
estimate_parasitics -placement
set ::env(TIMING_REPORT) placed_timing
source $flow_dir/report_timing.tcl

save_stage $::env(BUILD_DIR)/5_place_detail.odb
