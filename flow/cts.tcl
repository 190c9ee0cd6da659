# Clock trees

source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/5_place_detail.odb
read_constraints func
source $rc_script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $repair_dont_use

# Estimate clock wires on the clock layers
# The platform takes 51 ohm/um for every clock wire, which would size the trees for a resistance that the
# upper layers don't have.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Take the macros' clock pins off the trees for now
# The tree builder puts SRAMs on one macro tree of their own, clocked well ahead of the registers that face
# them. They are hung on the register tree after it is built instead.
set before [instance_names]
set macro_clocks [detach_macro_clocks]

# Build one tree per clock net, each clock its own skew group
# The tree's nets get no wide spacing rule: the partition has over a thousand short gated clock nets, whose
# doubled spacing crowded the lane regions in global routing.
set clock_buffers [lmap drive $::env(CLOCK_BUFFER_DRIVES) {string cat BUFx$drive _ASAP7_75t_$::env(CLOCK_VT)}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -dont_use_dummy_load -apply_ndr none
attach_macro_clocks $macro_clocks

# Keep the new cells apart, for the repair session to put into their regions
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set list [open $::env(BUILD_DIR)/6_1_tree.cells w]
puts $list [join $new_cells \n]
close $list
save_stage $::env(BUILD_DIR)/6_1_tree.odb
