# Abstract and timing view of the placed partition

source [file dirname [info script]]/openroad.tcl

# Take one corner per session, since with several loaded every view gets the slow clock-to-output.
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set view_dir $::env(BUILD_DIR)/views
set trial $view_dir/trial_tree.odb
file mkdir $view_dir

# The clock ports get no driving cell here, since the view would count it into every arc.
set ::timing_view 1

# Build a trial clock tree in the slow session, and reuse it in the others
# A view of the unbuffered clock nets would carry microseconds of insertion delay into the top's timing.
# The trial tree is not kept in the flow's databases.
if {$corner eq "SS"} {
  open_stage $::env(BUILD_DIR)/$::env(ABSTRACT_SOURCE).odb $corner
  read_constraints func
  source $rc_script
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
  write_db $trial
} else {
  open_stage $trial $corner
  read_constraints func
  source $rc_script
  set_wire_rc -clock -layer M5
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$role -cell_name $::env(DESIGN) $view_dir/$::env(DESIGN)_$role.lib
if {$corner eq "SS"} {
  report_clock_skew > $view_dir/trial_tree_skew.txt
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
puts "Wrote the $role view of $::env(DESIGN)"
