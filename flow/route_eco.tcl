# Timing ECO on the routed database

source [file dirname [info script]]/openroad.tcl
foreach name {PARTITION_EDGE_VIA_BAND ECO_ROUTE ECO_ROUTE_ITERATIONS ECO_FULL_ROUTE_ITERATIONS ECO_SPREAD_MARKERS ECO_SPREAD_PADDING ECO_CORNERS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS} {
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

# Movable standard cells within margin microns of a marker of a router's report
proc cells_beside_markers {report margin} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] \
      [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
  }
  if {[regexp -all {violation type} $text] != [llength $boxes]} {
    error "$report: [regexp -all {violation type} $text] markers, but [llength $boxes] boxes read"
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      lappend cells $inst
      break
    }
  }
  return $cells
}

# Obstruct the cut layer above each hardened partition's highest obstructed layer in a band of depth
# microns inside its north and south edges, where its pins stand on every track. A via there lands in the
# abstract's obstruction beside a pin, so it is never legal; run T30's detailed route kept three such
# M5 shorts from its fourth pass to its last, each an M6 wire run in under the partition's edge and a V5
# down onto an M5 stub below the pin. The top's supply vias over the partitions lie more than a micron
# inside the edges. Returns the number of obstructions made.
proc guard_partition_edges {depth} {
  set block [ord::get_db_block]
  set margin [dbu $depth]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    set top NULL
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      if {$top eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        set top $layer
      }
    }
    if {$top eq "NULL"} {
      error "guard_partition_edges: [$inst getName] has no routing obstruction"
    }
    set cut [$top getUpperLayer]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $cut [$box xMin] [expr {[$box yMax] - $margin}] [$box xMax] [$box yMax]
    odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $margin}]
    incr made 2
  }
  puts "Guarded the partitions' pin edges with $made obstructions, $depth um deep"
  return $made
}

# Locations of every placed instance
proc instance_locations {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

# Pad the cells beside the markers of a router's report and legalize, which spreads them, then take the
# wires off the nets of every cell that moved and route those nets globally again; returns those nets
proc spread_marker_cells {report padding} {
  set names [lmap inst [cells_beside_markers $report 1.0] {plain_name $inst}]
  set before [instance_locations]
  global_route -start_incremental
  set_placement_padding -instances $names -left $padding -right $padding
  detailed_placement -max_displacement {10 2}
  set_placement_padding -instances $names -left 0 -right 0
  set moved 0
  set nets {}
  dict for {name location} [instance_locations] {
    if {[dict get $before $name] eq $location} continue
    incr moved
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  puts "Spread [llength $names] cells beside the markers, which moved $moved cells; [dict size $nets] nets to route again"
  return [dict values $nets]
}

# Delay the clock of each register on a port path of the clock that arrives earlier than the mean of them
# all by more than limit picoseconds at a loaded corner, by buffers of the cell named at its clock pin, at
# most three a register; returns the number of buffers put in. Hardened partitions and SRAMs count as no
# registers here. The arrival of a rising edge is taken midway between its early and late arrival, at
# each corner. scan_en and scan_mode are left out of the
# ports, since the functional mode holds them by case analysis and the flow's sessions leave them free, and
# so is scan_clk, which the functional mode's clock muxes hold off the registers' clock pins.
proc clock_pin_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner source]} continue
      if {$source ne $clock} continue
      dict lappend found $corner [$path arrival]
    }
    $paths finish
  }
  return [dict map {corner times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}
  }]
}
proc port_register_clock_pins {clock} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $port] ni {scan_en scan_mode scan_clk}} {
      lappend ports $port
    }
  }
  set instances {}
  foreach inst [concat [get_fanout -from $ports -endpoints_only -only_cells -flat] \
      [get_fanin -to $ports -startpoints_only -only_cells -flat]] {
    dict set instances [get_full_name $inst] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[dict exists $instances [regsub {/[^/]+$} [get_full_name $pin] {}]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc delay_early_port_registers {clock limit cell} {
  set pins [port_register_clock_pins $clock]
  if {![llength $pins]} {
    error "no register of $clock is on a port path"
  }
  set buffer_cell [lindex [get_lib_cells */$cell] 0]
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    # The search brings the arrivals up to date after the buffers of the round before
    worst_slack -max
    set arrivals {}
    foreach pin $pins {
      dict set arrivals $pin [clock_pin_arrivals $pin $clock]
    }
    set early {}
    set corners {}
    dict for {pin times} $arrivals {
      dict for {corner time} $times {
        dict lappend corners $corner $time
      }
    }
    if {![dict size $corners]} {
      error "no clock edge of $clock reaches its port registers"
    }
    dict for {corner times} $corners {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s at %s: %d port registers, arrivals %.1f to %.1f ps, mean %.1f ps" $clock $corner \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
      dict for {pin times} $arrivals {
        if {[dict exists $times $corner] && $mean - [dict get $times $corner] > $limit} {
          puts [format "  %s arrives at %.1f ps" [get_full_name $pin] [dict get $times $corner]]
          dict set early $pin 1
        }
      }
    }
    if {![dict size $early]} break
    foreach pin [dict keys $early] {
      set db_pin [sta::sta_to_db_pin $pin]
      lassign [$db_pin getAvgXY] found x y
      set name port_skew_$::port_skew_buffers
      incr ::port_skew_buffers
      insert_buffer -net [get_nets [[$db_pin getNet] getName]] -load_pins [list $pin] -buffer_cell $buffer_cell \
        -location [list [micron $x] [micron $y]] -buffer_name $name
      incr inserted
    }
  }
  return $inserted
}
set ::port_skew_buffers 0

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
# Delay the port registers whose clock arrives early where ECO_PORT_SKEW_PS is set
# Release run R1's sign-off read g_column[6].u_sched_port/response_taken at 363.0 ps at SS against a mean
# of 412.3 ps over 1,643 port registers, 49.3 ps early against sign-off's limit of 44.4 ps.
if {[info exists ::env(ECO_PORT_SKEW_PS)]} {
  puts "Put [delay_early_port_registers core_clk $::env(ECO_PORT_SKEW_PS) $::env(ECO_PORT_SKEW_CELL)]\
    buffers at early port registers' clock pins"
}
# Repair slew and capacitance on the extracted wires where ECO_REPAIR_DESIGN is set
# Run T8's routed top, which had no ECO, missed the slew limit on 81 pins, up to 399.0 ps at SS, where
# detailed routing detoured from the global route.
# Its margin, ECO_SLEW_MARGIN_PCT, allows for the route that follows, which takes every signal net again.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -max_utilization $::env(MAX_UTILIZATION)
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
  if {$::env(PARTITION_EDGE_VIA_BAND) > 0} {
    guard_partition_edges $::env(PARTITION_EDGE_VIA_BAND)
  }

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
  set spread 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      set iterations [expr {$rerouted && !$spread ? $::env(ECO_FULL_ROUTE_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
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
      # Spread the cells at the last markers once, and route the nets of every cell that moved again
      # Release run R4's route from free pins stood at one marker from its 30th pass to its 40th, an M3
      # spacing to the landing of a supply via stack in column 7's scheduler port, where R1 kept 3 shorts.
      # Taking the wires of the nets at and beside the marker, with the cells in place, made it 86 markers
      # and then 215. Padding the cells beside the markers spreads them, so that fewer pins stand by the stack.
      if {!$spread && [lindex $counts end] <= $::env(ECO_SPREAD_MARKERS)} {
        puts "The ECO route left [lindex $counts end] violations; spreading the cells beside them"
        spread_marker_cells $report_dir/eco_drc.rpt $::env(ECO_SPREAD_PADDING)
        set unguided [nets_without_guides]
        if {[llength $unguided]} {
          error "[llength $unguided] nets have no guide after spreading the cells at the markers"
        }
        set spread 1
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
