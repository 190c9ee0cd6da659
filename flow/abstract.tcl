# Abstract and timing view of the routed partition

source [file dirname [info script]]/openroad.tcl

# Take one corner and one mode per session, since with several corners loaded every view gets the slow
# clock-to-output. The functional view has the functional clocks with scan_mode low, the shift view
# scan_clk alone with scan_mode high, so that no clock pin of the view is idle in the mode that reads it.
set corner $::env(CORNER)
set mode $::env(MODE)
set role [dict get {SS slow TT typical FF fast} $corner]
set view_name [expr {$mode eq "func" ? $role : "${mode}_$role"}]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir $::env(BUILD_DIR)/[expr {$source eq "final" ? "views" : "views_$source"}]
file mkdir $view_dir

# Time the layout in one mode, on extracted wires once routed, without the inputs' driving cells
open_stage $::env(BUILD_DIR)/$source.odb $corner
set ::clock_tree_built 1
set ::timing_view 1
# The extraction is read ahead of the constraints, so that the port budgets count from the register that
# sign-off takes as the mean (see the ECO)
if {$source eq "final"} {
  read_spef $::env(BUILD_DIR)/final.spef
  read_constraints $mode
  set_propagated_clock [all_clocks]
} else {
  read_constraints $mode
  set_propagated_clock [all_clocks]
  source $rc_script
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -global_routing
}

write_timing_model -library_name $::env(DESIGN)_$view_name -cell_name $::env(DESIGN) \
  $view_dir/$::env(DESIGN)_$view_name.lib
if {$corner eq "SS" && $mode eq "func"} {
  set lef_file $view_dir/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Open the chip fabric's M7 stripes in the top's obstruction
  # The bloated abstract covers all of M7, and the chip could then route nothing over the block, although
  # the floorplan keeps one third of the M7 tracks free for the fabric.
  if {[info exists ::env(FABRIC_PERIOD)]} {
    set die [[ord::get_db_block] getDieArea]
    set width [ord::dbu_to_microns [$die xMax]]
    set height [ord::dbu_to_microns [$die yMax]]
    set rects {}
    for {set x 0.0} {$x < $width} {set x [expr {$x + $::env(FABRIC_PERIOD)}]} {
      set left [expr {$x + $::env(FABRIC_WIDTH)}]
      set right [expr {min($x + $::env(FABRIC_PERIOD), $width)}]
      if {$left < $right} {
        lappend rects [format "     RECT  %.3f 0 %.3f %s ;" $left $right $height]
      }
    }
    set stream [open $lef_file]
    set text [read $stream]
    close $stream
    set whole [format "    LAYER M7 ;\n     RECT  0 0 %s %s ;\n" $width $height]
    if {[string first $whole $text] < 0} {
      error "no whole-die M7 obstruction in $lef_file"
    }
    set text [string map [list $whole "    LAYER M7 ;\n[join $rects \n]\n"] $text]
    set stream [open $lef_file w]
    puts -nonewline $stream $text
    close $stream
    puts "Left the fabric stripes open on M7, [llength $rects] obstructions between them"
  }
}
puts "Wrote the $view_name view of $::env(DESIGN)"
