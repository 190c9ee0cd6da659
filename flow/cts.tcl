# Clock trees

source [file dirname [info script]]/openroad.tcl

# Give each fenced region its own leaf on every clock net whose sinks lie in more than one region
# A leaf whose registers lie in two lane regions joins neither, stays above the fences and drives its
# registers from up to 51 um away: clock pin slew up to 97.5 ps at TT on 91 pins (run P8, limit 60 ps).
# Each region's sinks move to a copy of the leaf buffer, fed from the leaf's own input and placed among
# them, so that the repair session puts it into that region. A buffer behind the leaf instead put one more
# level on those registers, the latest of core_clk (354.2 ps at SS against a mean of 327.5, run P9).
# Sinks outside every region stay on the leaf, and a leaf left without sinks is removed. A net that no
# buffer drives gets a CLOCK_SPLIT_BUFFER behind its driver.
proc split_region_sinks {} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
  }
  set added 0
  set removed 0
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
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    set copy [expr {[regexp {^BUFx} [[$leaf getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"}]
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
      if {$copy} {
        set buffer [odb::dbInst_create $block [$leaf getMaster] region_split_$added]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf_net [odb::dbNet_create $block region_split_net_$added]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $leaf_net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $leaf_net
        }
      } else {
        set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $::env(CLOCK_SPLIT_BUFFER) \
          -location [list [micron $x] [micron $y]] -buffer_name region_split_$added
      }
      incr added
    }
    # Remove a leaf whose sinks have all moved
    if {$copy && [llength [$net getITerms]] == 1} {
      $input disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Split $added clock sink groups into their fenced regions, $removed leaves left empty and removed"
}

# Swap every cell of one kind for another master
proc swap_masters {pattern master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "Swapped $swapped cells $pattern for $master_name"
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

# Strengthen the clock gates and clock muxes
# The RTL's ICGx1 (RVT) drives the tree below each gate with 61 ps of slew, and with the mux (AO22x2, RVT)
# kept the gated branches about 60 ps later than the registers' own, which the tree builder then padded
# with two delay buffers on core_clk (run P9).
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  swap_masters */u_icg $::env(CLOCK_GATE_CELL)
}
if {[info exists ::env(CLOCK_MUX_CELL)] && $::env(CLOCK_MUX_CELL) ne ""} {
  swap_masters *u_clock_mux_*/u_mux $::env(CLOCK_MUX_CELL)
}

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

# Buffer the wire from a clock port to its tree's root where CLOCK_PORT_REPAIR is 1
# The builder places a tree's root buffer among its sinks and leaves the wire from the port to it unbuffered.
# In run T30 ring_clk's root buffer stood 283 um from its pin on the west edge, and sign-off read 352.6 ps
# of slew at its input at SS (limit 320 ps); on T30's tree the placement estimate read 534.1 ps there, and
# 45.8 ps once repair_clock_nets had put 4 buffers on the two long port wires.
if {[info exists ::env(CLOCK_PORT_REPAIR)] && $::env(CLOCK_PORT_REPAIR)} {
  repair_clock_nets
}

# Take the tree builder's delay buffers off the clocks named in CLOCK_UNPADDED
# The builder pads the registers' branch against its estimate of the gated branches. On core_clk that was
# one buffer after the gates and muxes were strengthened, and without it the registers spread over
# 34.1 ps at SS instead of 44.1 (a trial on the placed database of this change).
if {[info exists ::env(CLOCK_UNPADDED)]} {
  foreach clock $::env(CLOCK_UNPADDED) {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^delaybuf_\\d+_(.*/)?$clock\$" [plain_name $inst]]} {
        lappend names [$inst getName]
      }
    }
    # remove_buffers without names would strip every buffer, the trees too
    if {[llength $names]} {
      remove_buffers {*}$names
    }
    puts "Removed [llength $names] delay buffers from the tree of $clock"
  }
}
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
