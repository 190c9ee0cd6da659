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
    set pin_name [[[lindex $iterms 0] getMTerm] getName]
    set internal [partition_internal_latency $pin_name]
    for {set step 0} {$step < 40} {incr step} {
      set registers [mean_register_arrival $pin_name]
      set pins [mean_pin_arrival $iterms]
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
if {![llength $detached]} {
  puts "No partition clock pins to feed"
  exit
}
set before [instance_names]
feed_partition_clocks $detached

# Add the new cells to the tree's own, for the repair session to put into their regions
set list [open $::env(BUILD_DIR)/6_1_tree.cells a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list
save_stage $::env(BUILD_DIR)/6_1_tree.odb
