# Global placement

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/3_pdn.odb
read_constraints func
source $rc_script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $repair_dont_use

# Place for wire length and timing
set before [instance_names]
set stash [expr {$::env(GLOBAL_PLACE_REGIONS) ? {} : [stash_regions]}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
restore_regions $stash
join_regions $before

# Stitch the chains by the placed locations
source $flow_dir/scan_stitch.tcl
global_connect

save_stage $::env(BUILD_DIR)/4_place_global.odb
