# Clock trees

source [file dirname [info script]]/openroad.tcl

# Give each fenced region its own buffer on every clock net whose sinks lie in more than one region
# A leaf whose registers lie in two lane regions joins neither, stays above the fences and drives its
# registers from up to 51 um away: clock pin slew up to 97.5 ps at TT on 91 pins (run P8, limit 60 ps).
# The new buffer takes the net's sinks in one region and sits among them, so that the repair session puts
# it into that region; sinks outside every region stay on the net.
proc split_region_sinks {} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
  set added 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set region [[$iterm getInst] getRegion]
      dict lappend groups [expr {$region eq "NULL" ? "" : [$region getName]}] $iterm
    }
    if {[dict size $groups] < 2} continue
    dict for {region iterms} $groups {
      if {$region eq ""} continue
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set y [expr {$sum_y / [llength $iterms]}]
      set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $::env(CLOCK_SPLIT_BUFFER) \
        -location [list [micron $x] [micron $y]] -buffer_name region_split_$added
      incr added
    }
  }
  puts "Split $added clock sink groups into their fenced regions"
}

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

# Build the top's core_clk fishbone, whose columns and gated nets alone get trees from the builder
set fishbone [expr {[info exists ::env(FISHBONE_MUX)] && $::env(FISHBONE_MUX) ne ""}]
set tree_nets {}
if {$fishbone} {
  source $flow_dir/fishbone.tcl
  set column_nets [build_fishbone]
  set tree_nets [concat $column_nets [gated_clock_nets $column_nets] [other_clock_nets]]
  legalize
}

# Build one tree per clock net, each clock its own skew group
# The tree's nets get no wide spacing rule: the partition has over a thousand short gated clock nets, whose
# doubled spacing crowded the lane regions in global routing.
set clock_buffers [lmap drive $::env(CLOCK_BUFFER_DRIVES) {string cat BUFx$drive _ASAP7_75t_$::env(CLOCK_VT)}]
set insertion_delay [expr {$::env(CLOCK_INSERTION_DELAY) ? {} : {-no_insertion_delay}}]
set tree_roots [expr {$fishbone ? [list -clk_nets [join [lmap net $tree_nets {$net getName}] " "]] : {}}]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -dont_use_dummy_load -apply_ndr none \
  {*}$insertion_delay {*}$tree_roots
attach_macro_clocks $macro_clocks
if {$fishbone} {
  lift_clock_gates $column_nets
}
if {$::env(CLOCK_SPLIT_BUFFER) ne ""} {
  split_region_sinks
}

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
