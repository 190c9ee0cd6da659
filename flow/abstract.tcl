# Abstract and timing view of the routed partition

source [file dirname [info script]]/openroad.tcl

# Take one corner per session, since with several loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir $::env(BUILD_DIR)/[expr {$source eq "final" ? "views" : "views_$source"}]
file mkdir $view_dir

# Time the layout with both modes' clocks, on extracted wires once routed
open_stage $::env(BUILD_DIR)/$source.odb $corner
set ::clock_tree_built 1
read_constraints view
set_propagated_clock [all_clocks]
if {$source eq "final"} {
  read_spef $::env(BUILD_DIR)/final.spef
} else {
  source $rc_script
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -global_routing
}

write_timing_model -library_name $::env(DESIGN)_$role -cell_name $::env(DESIGN) $view_dir/$::env(DESIGN)_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
puts "Wrote the $role view of $::env(DESIGN)"
