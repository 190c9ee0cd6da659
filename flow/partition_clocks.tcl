# Clock feed of the hardened partitions

source [file dirname [info script]]/openroad.tcl

# Feed the detached partition clock pins from a tree of their own, started beside the driver of their
# net, then delay whichever side is earlier so that the partitions' registers, at the pin arrival plus
# the views' mean internal latency, see the mean arrival of the top's own registers.
proc feed_partition_clocks {detached} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster $::env(PARTITION_FEED_BUFFER)]
  set delay_buffer [$db findMaster $::env(PARTITION_DELAY_BUFFER)]
  set feeds {}
  foreach entry $detached {
    lassign $entry iterm net
    dict lappend feeds [$net getName] $iterm
  }
  dict for {net_name iterms} $feeds {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set feed [odb::dbNet_create $block partition_$net_name]
    $feed setSigType CLOCK
    set root [odb::dbInst_create $block $buffer partition_root_$net_name]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $feed
    foreach iterm $iterms {
      $iterm connect $feed
    }
    clock_tree_synthesis -clk_nets [$feed getName] -root_buf $::env(PARTITION_FEED_BUFFER) \
      -buf_list [list $::env(PARTITION_DELAY_BUFFER) $::env(PARTITION_FEED_BUFFER)] -dont_use_dummy_load \
      -apply_ndr none -no_insertion_delay

    # Pad the earlier side one buffer at a time, beside the shared driver
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # Balance by the first pin named in PARTITION_CLOCK_PINS; the others share its net
    set pin_name [lindex $::env(PARTITION_CLOCK_PINS) 0]
    set balanced [lmap iterm $iterms {expr {[[$iterm getMTerm] getName] eq $pin_name ? $iterm : [continue]}}]
    set internal [partition_internal_latency $pin_name]
    for {set step 0} {$step < 40} {incr step} {
      set registers [mean_register_arrival $pin_name]
      set pins [mean_pin_arrival $balanced]
      set offset [expr {$pins + $internal - $registers}]
      puts [format "Partition registers %.1f ps (pins %.1f, inside %.1f), top registers %.1f ps" \
        [expr {$pins + $internal}] $pins $internal $registers]
      if {abs($offset) < $::env(PARTITION_BALANCE_PS)} break
      if {$offset < 0} {
        set loads [list [$root findITerm A]]
      } else {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] || [[$load getMTerm] getIoType] eq "INPUT"} {
            if {[$load getInst] ne $root} { lappend loads $load }
          }
        }
      }
      set pins_arg [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
      insert_buffer -net [get_nets $net_name] -load_pins $pins_arg -buffer_cell $::env(PARTITION_DELAY_BUFFER) \
        -location [list [micron $x] [micron $y]] -buffer_name partition_balance_$step
      estimate_parasitics -placement
    }
  }
}

# Delay the early branches of a clock's register tree, round by round, until the latest register behind
# every clock net at the slow corner lies within CLOCK_LEAF_TOLERANCE_PS of the target: the arrival that
# CLOCK_LEAF_PERCENTILE of the registers reach before the first round. The tolerance is about one buffer's
# delay, so that no buffer overshoots the target. The tree builder balances the branches behind clock gates
# coarsely: at the top they spread from 696 to 875 ps (a trial on the placed database of run T5).
# Each round puts one buffer after the driver of each highest net whose whole fanout is early, taking all of
# the net's loads, so that a whole branch moves with one buffer.
proc balance_register_tree {clock} {
  set block [ord::get_db_block]
  set buffer $::env(CLOCK_LEAF_BUFFER)
  set tolerance [expr {$::env(CLOCK_LEAF_TOLERANCE_PS) * 1e-12}]
  set added 0
  for {set round 0} {$round < $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
      error "no register is clocked by $clock"
    }
    # Latest arrival of the registers on each net, then up through the tree's buffers and gates
    set latest {}
    set times {}
    dict for {pin corners} [dict get $all $clock] {
      set time [expr {[tcl::mathop::+ {*}[dict values $corners]] / [dict size $corners]}]
      lappend times $time
      set net [[sta::sta_to_db_pin $pin] getNet]
      set name [$net getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $time} {
        dict set latest $name $time
      }
    }
    set parent {}
    set frontier [dict keys $latest]
    while {[llength $frontier]} {
      set next {}
      foreach name $frontier {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        # Climb through single-output tree cells: buffers, inverters and clock gates
        if {[[$inst getMaster] isBlock]} continue
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set input [[$iterm getNet] getName]
          }
        }
        if {$input eq ""} continue
        dict set parent $name $input
        set time [dict get $latest $name]
        if {![dict exists $latest $input]} {
          dict set latest $input $time
          lappend next $input
        } elseif {[dict get $latest $input] < $time} {
          dict set latest $input $time
          lappend next $input
        }
      }
      set frontier [lsort -unique $next]
    }
    # The target is set once: a buffer can overshoot a gap narrower than its delay, and a target taken
    # again each round then creeps up after the overshoots.
    set times [lsort -real $times]
    if {$round == 0} {
      set target [lindex $times [expr {min([llength $times] - 1, int([llength $times] * $::env(CLOCK_LEAF_PERCENTILE) / 100.0))}]]
    }
    set early {}
    dict for {name time} $latest {
      if {$time >= $target - $tolerance} continue
      if {[dict exists $parent $name] && [dict get $latest [dict get $parent $name]] < $target - $tolerance} continue
      lappend early $name
    }
    puts [format "Round %d: %s registers from %.1f to %.1f ps, target %.1f ps, %d early nets" $round $clock \
      [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] [expr {$target * 1e12}] [llength $early]]
    if {![llength $early]} break
    foreach name $early {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      lassign [[$driver getInst] getLocation] x y
      set loads {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $buffer \
        -location [list [micron $x] [micron $y]] -buffer_name tree_delay_$round
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Added $added delay buffers to the tree of $clock"
}

# Mean internal latency in ps of a partition's clock pin at the slow corner, from its view's clock tree paths
proc partition_internal_latency {pin_name} {
  set view [lindex [extra_views lib_SS] 0]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"$pin_name\"\\) \\{(.*?)\n    \\}" $text -> body]} {
    error "$view has no pin $pin_name"
  }
  set times {}
  foreach {match value} [regexp -all -inline {_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-\d.]+)"\)} $body] {
    lappend times $value
  }
  if {[llength $times] != 2} {
    error "$view gives [llength $times] clock tree paths for $pin_name, not two"
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Mean arrival in ps of the rising edge at the top's own register clock pins of a clock
proc mean_register_arrival {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner time} $corners {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

proc mean_pin_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    lappend times [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

open_stage $::env(BUILD_DIR)/6_1_tree.odb
read_constraints func
source $rc_script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Reconnect the detached pins, each to a feed of its old net
set block [ord::get_db_block]
set file [open $::env(BUILD_DIR)/6_1_tree.partition_clocks]
set detached {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line inst_name pin_name net_name
  lappend detached [list [[$block findInst $inst_name] findITerm $pin_name] [$block findNet $net_name]]
}
close $file
set before [instance_names]
if {$::env(CLOCK_LEAF_BALANCE) ne ""} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach clock $::env(CLOCK_LEAF_BALANCE) {
    balance_register_tree $clock
  }
}
if {[llength $detached]} {
  feed_partition_clocks $detached
} else {
  puts "No partition clock pins to feed"
}

# Add the new cells to the tree's own, for the repair session to put into their regions
set list [open $::env(BUILD_DIR)/6_1_tree.cells a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list
save_stage $::env(BUILD_DIR)/6_1_tree.odb
