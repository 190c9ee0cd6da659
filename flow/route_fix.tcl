# Routing fix on the ECO's routed database: route the nets around its last markers again
#
# The ECO's route from free pins can keep a few markers that no later pass of the same route removes. At
# the top, run T30's kept four M5 shorts at partition pins, where the partitions' pins stand on every M5
# track and the router brought a pin's net in under the partition's edge, and one end-of-line keep-out at
# a register file pin. Each round takes the wires off every signal net with a wire point within a window
# around each marker, and off the nets that the markers name, and routes those nets again with every
# other wire in place. The window grows with each round. Clock nets keep their wires. Where
# ROUTE_FIX_EDGE_BAND is above 0, the first open layer over the partitions is closed in a band inside their
# north edges while the fix routes, and the nets with wire there are routed again in the first round too.
# A database whose ECO route left no marker passes through unchanged.

source [file dirname [info script]]/openroad.tcl
foreach name {ROUTE_FIX_ROUNDS ROUTE_FIX_HALF_WIDTH ROUTE_FIX_RISE ROUTE_FIX_ITERATIONS ROUTE_FIX_EDGE_BAND} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

open_stage $::env(BUILD_DIR)/9_route_eco.odb
set report_dir $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The markers of a router's report, as lists of the sources' net names and the box in database units
proc read_markers {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set nets {}
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    lappend markers [list $nets [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  if {[regexp -all {violation type} $text] != [llength $markers]} {
    error "$report: [regexp -all {violation type} $text] markers, but [llength $markers] read"
  }
  return $markers
}

# Whether any point or segment of a net's wire lies in one of the windows
proc wire_in_windows {wire windows} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    set point [$decoder getPoint]
    lassign $point x y
    if {$last eq {}} {
      set last $point
    }
    lassign $last lx ly
    set x0 [expr {min($x, $lx)}]
    set x1 [expr {max($x, $lx)}]
    set y0 [expr {min($y, $ly)}]
    set y1 [expr {max($y, $ly)}]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
        return 1
      }
    }
    set last $point
  }
}

# The layers that a partition's abstract leaves open above its obstructions
proc partition_open_layer {inst} {
  set top NULL
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {$top eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
  }
  if {$top eq "NULL"} {
    error "[$inst getName] has no routing obstruction"
  }
  return [[$top getUpperLayer] getUpperLayer]
}

# Obstruct the lowest open layer in a band this deep inside each partition's north edge, for the routing
# fix only, and take the wires off every signal net that has a segment on that layer in the band
# In run T31's detailed route, three nets of partition pins ran in under the north edge on M6 and dropped
# to the pin through a V5 and an M5 stub in the partition's M5 obstruction (M5 shorts), as four had in
# run T30's ECO route; with M6 closed there, a pin's net can only leave it along M5. The obstructions are
# removed again before the database is saved, so the layout has no shape of them.
proc close_partition_edges {depth} {
  set block [ord::get_db_block]
  set band [dbu $depth]
  set obstructions {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    set layer [partition_open_layer $inst]
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMax] - $band}] \
      [$box xMax] [$box yMax]]
    lappend boxes [list [$layer getName] [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]]
  }
  if {![llength $obstructions]} {
    error "no partition to close the edges of"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach box $boxes {
      lassign $box layer_name x0 y0 x1 y1
      if {[wire_on_layer_in_window $wire $layer_name [list $x0 $y0 $x1 $y1]]} {
        lappend nets $net
        break
      }
    }
  }
  puts "Closed [lindex $boxes 0 0] in a band of $depth um inside the north edges of [llength $obstructions]\
    partitions; [llength $nets] nets have wires there"
  return [list $obstructions $nets]
}

# Whether a segment of a net's wire on one layer lies in a window
proc wire_on_layer_in_window {wire layer_name window} {
  lassign $window wx0 wy0 wx1 wy1
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    set at [$decoder getLayer]
    if {$at ne "NULL"} {
      set layer [$at getName]
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last {}
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$last ne {} && $layer eq $layer_name} {
      lassign $last lx ly
      if {max($x, $lx) > $wx0 && min($x, $lx) < $wx1 && max($y, $ly) > $wy0 && min($y, $ly) < $wy1} {
        return 1
      }
    }
    set last [list $x $y]
  }
}

set markers [read_markers $report_dir/eco_drc.rpt]
puts "The ECO's route left [llength $markers] markers"
set block [ord::get_db_block]
# Nets that an earlier start of the stage found blocking a pin (see the round below)
set blocked_list $::env(BUILD_DIR)/9_route_fix.blocked
set blocked_names {}
if {[file exists $blocked_list]} {
  set stream [open $blocked_list]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      dict set blocked_names $name 1
    }
  }
  close $stream
  puts "Taking [dict size $blocked_names] nets that blocked a pin in an earlier start: [dict keys $blocked_names]"
}
set closed {{} {}}
if {[llength $markers] && $::env(ROUTE_FIX_EDGE_BAND) > 0} {
  set closed [close_partition_edges $::env(ROUTE_FIX_EDGE_BAND)]
}
for {set round 1} {[llength $markers] && $round <= $::env(ROUTE_FIX_ROUNDS)} {incr round} {
  set half [dbu [expr {$::env(ROUTE_FIX_HALF_WIDTH) * $round}]]
  set rise [dbu [expr {$::env(ROUTE_FIX_RISE) * $round}]]
  set windows {}
  set names {}
  foreach marker $markers {
    lassign $marker nets x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $half}] [expr {$y0 - $rise}] [expr {$x1 + $half}] [expr {$y1 + $rise}]]
    foreach name $nets {
      dict set names $name 1
    }
  }
  set taken {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $names [$net getName]] || [dict exists $names [string map {\\ {}} [$net getName]]] ||
        ($round == 1 && ($net in [lindex $closed 1] || [dict exists $blocked_names [$net getName]])) ||
        [wire_in_windows $wire $windows]} {
      lappend taken $net
    }
  }
  foreach net $taken {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Round $round: [llength $markers] markers, windows of [micron $half] by [micron $rise] um,\
    [llength $taken] nets to route again"
  set report $report_dir/route_fix_$round.rpt
  # The router can stop with DRT-1231 on a pin of a net that the round did not take (run T32: the scan
  # enable of g_column[2].u_sched_port/capture_q[113], 4 minutes into the first pass), whose old wire blocks
  # the pin. Routed again in the same session with that net's wire gone too, as the ECO does, T32's round
  # stood at the 175 violations that the stopped pass had left, from the 8 markers it began with. So the
  # session adds the net's name to the stage's list (9_route_fix.blocked) and stops, and the stage starts
  # again from the ECO's database with that net's wire taken off in the first round as well.
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_FIX_ITERATIONS) -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set found 0
    set stream [open $blocked_list a]
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is on no net: $message"
      }
      puts $stream [[$iterm getNet] getName]
      puts "Round $round: [[$iterm getNet] getName] has no access at $pin_name; written to $blocked_list"
      incr found
    }
    close $stream
    if {$found} {
      error "ROUTE_FIX_BLOCKED: $found nets to take in the first round when the stage starts again"
    }
    error $message
  }
  set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
  puts "Round $round, violations by iteration: [join $counts {, }]"
  foreach net $taken {
    if {[$net getWire] eq "NULL"} {
      error "[$net getName] has no wire after round $round"
    }
  }
  set markers [read_markers $report]
}
puts "The routing fix left [llength $markers] markers"
foreach obstruction [lindex $closed 0] {
  odb::dbObstruction_destroy $obstruction
}
file copy -force [expr {$round > 1 ? $report : "$report_dir/eco_drc.rpt"}] $report_dir/route_fix.rpt

save_stage $::env(BUILD_DIR)/9_route_fix.odb
