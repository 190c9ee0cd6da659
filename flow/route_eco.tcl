# Timing ECO on the routed database

source [file dirname [info script]]/openroad.tcl
foreach name {ECO_ROUTE ECO_ROUTE_ITERATIONS ECO_FULL_ROUTE_ITERATIONS ECO_CORNERS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Take away every signal wire, keeping the guides
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}

# Signal nets of two pins or more, partition and port pins included, without a global route guide or a wire
proc routed_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
proc nets_without_guides {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [routed_pin_count $net] < 2} continue
    if {![llength [$net getGuides]] && [llength [$net getITerms]]} {
      lappend found $net
    }
  }
  return $found
}
proc nets_without_wires {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [routed_pin_count $net] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

# Signal nets named by the markers of a router's report
proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "the route's report names $name, which is no net"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The routed database with the shift mode's hold buffers of the session before
open_stage $::env(BUILD_DIR)/9_1_eco_shift.odb $::env(ECO_CORNERS)
set ::clock_tree_built 1
# Time the routed wires, extracted in a session of their own, read ahead of the constraints
# The port budgets count from the register whose clock arrival is nearest the mean when the constraints
# are read, as sign-off's do. With the constraints read first, that register was chosen on cells alone,
# and run T21's ECO repaired the scheduler inputs to +10.0 ps of hold at FF where sign-off, which reads its
# extraction first, read -2.0 ps; this session now reads -2.0 ps on T21's layout too.
read_parasitics $::env(BUILD_DIR)/8_route_detail.spef
read_constraints func
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set report_dir $::env(BUILD_DIR)/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, on the extracted parasitics
# The wires of the shift session's buffers have no parasitics yet.
set before [instance_names]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Repair slew and capacitance on the extracted wires where ECO_REPAIR_DESIGN is set
# Run T8's routed top, which had no ECO, missed the slew limit on 81 pins, up to 399.0 ps at SS, where
# detailed routing detoured from the global route.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -max_utilization $::env(MAX_UTILIZATION)
}
# Setup repair keeps every buffer, hold buffers of the shift mode among them (see the global route stage).
# Both repairs keep a margin for the route that follows: after run T21's ECO, whose route took every
# signal net again, sign-off read setup 18.5 ps and hold 12.0 ps at FF below what the ECO's repair had
# reached on the old wires.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_last_gasp -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
if {$::env(REPAIR_HOLD)} {
  allow_hold_cells
  repair_hold_with_kept_cells {
    repair_hold_rounds 0 $::env(ECO_HOLD_MARGIN_PS)
    # The repair stops on a few endpoints in every round (RSZ-0064): run P10b's sign-off read -0.4 ps at
    # FF on the scan input of g_lane[7].u_lane/read_gray[0], one of the three that its ECO left.
    puts "Mended [buffer_hold_endpoints $::env(ECO_HOLD_MARGIN_PS) hold_mend {} 50] hold endpoints"
  }
}
join_regions $before

# Find the cells that are new or resized since the routed database, the shift session's among them
set routed {}
set stream [open $::env(BUILD_DIR)/9_1_eco_shift.cells]
foreach line [split [string trim [read $stream]] \n] {
  dict set routed {*}[split $line]
}
close $stream
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "The repairs added or resized $changed cells"

# Legalize only those, so that no routed cell moves, then route the changed nets and fill again
if {$changed} {
  remove_fillers
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name]} continue
    if {[dict get $routed $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # The incremental global route may leave a little congestion around the new cells, which the detailed
  # route then resolves: run P15b's ECO stopped there with GRT-0116 after 230 hold buffers, where P15's
  # had routed clean in 6 passes.
  global_route -end_incremental -allow_congestion
  # The incremental route takes only the nets that changed in this session, and gives a net inside one
  # routing cell no guide. The shift session's buffers were made in a session of their own, so a net
  # between two of them that sit side by side got no guide, and the detailed route left it without a
  # wire: 107 such nets in release run R1, which sign-off's parasitics, routing and lvs checks failed on.
  # Taking those nets into the incremental route by reconnecting a pin of each still left all 107 without
  # a guide, so the whole design is routed globally again, as the stage before the detailed route does.
  set unguided [nets_without_guides]
  if {[llength $unguided]} {
    puts "[llength $unguided] nets have no guide after the incremental global route; routing every net globally"
    global_route -allow_congestion
    set unguided [nets_without_guides]
  }
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route guide after the ECO's global route, the first:\
      [lmap net [lrange $unguided 0 4] {$net getName}]"
  }
  guard_partition_pins

  # Route every signal net again from its guides where ECO_ROUTE is full
  # The router finds a pin's access points with the other nets' wires in place and keeps them for the
  # session. Run T19's ECO route stayed at 1,269 violations beside its 1,102 new and resized cells, and
  # stopped with DRT-1231 on a scan enable pin that it had not touched; destroying every wire after that
  # first route still left 1,276 after 17 passes. With the wires gone before the first route, the route
  # starts from free pins, as the stage before it did. The wires go after the incremental global route,
  # which otherwise routes every net again, on one thread (run T21: stopped after 23 minutes).
  set rerouted [expr {$::env(ECO_ROUTE) eq "full"}]
  if {$rerouted} {
    destroy_signal_wires
  }
  set cleanups 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      set iterations [expr {$rerouted && !$cleanups ? $::env(ECO_FULL_ROUTE_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
      detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
    puts "ECO route attempt $attempt, violations by iteration: [join $counts {, }]"
    if {!$failed} {
      if {![llength $counts]} {
        error "the ECO route reported no count of violations"
      }
      if {[lindex $counts end] == 0} break
      # An ECO route that leaves violations after ECO_ROUTE_ITERATIONS is done again from the global route's
      # guides with every signal wire taken away (run P7's ECO route went from 4,125 violations to 572 in
      # ten iterations of about four minutes, and was stopped there).
      if {!$rerouted} {
        puts "The ECO route left [lindex $counts end] violations; routing every signal net again from its guides"
        destroy_signal_wires
        set rerouted 1
        continue
      }
      # Route the nets at the last markers again, twice at most
      # Run T21's detailed route kept 3 shorts for 38 passes, where wires to the partitions' M5 pins on
      # their north edge ran 65 nm past the pin into the abstract's obstruction.
      if {$cleanups < 2} {
        set nets [marker_nets $report_dir/eco_drc.rpt]
        puts "The ECO route left [lindex $counts end] violations; routing their [dict size $nets] nets again"
        foreach net [dict values $nets] {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        incr cleanups
        continue
      }
      # Keep the ECO's route with its markers, which sign-off's routing check then reports
      puts "The ECO route left [lindex $counts end] violations"
      break
    }
    # Route the nets of every pin that the router found no access to again from scratch
    # The router stops with DRT-1231 on nets that the ECO did not touch (run P9: the D input of
    # g_lane[2].u_lane/g_slot[0].stored_word[11]); their old wires block the pin.
    set nets {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [[ord::get_db_block] findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is on no net: $message"
      }
      puts "Routing [[$iterm getNet] getName] again from scratch, for $pin_name"
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {$attempt >= 5 || ![dict size $nets]} {
      error $message
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  # Every net with two pins or more has its wire
  set unrouted [nets_without_wires]
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire after the ECO's route, the first:\
      [lmap net [lrange $unrouted 0 4] {$net getName}]"
  }
  set fill {}
  foreach tag $vt_tags {
    lappend fill {*}[string map [list _R _$tag] $filler_cells]
  }
  filler_placement $fill
  global_connect
} else {
  global_route -end_incremental -allow_congestion
}
check_placement -verbose

save_stage $::env(BUILD_DIR)/9_route_eco.odb
