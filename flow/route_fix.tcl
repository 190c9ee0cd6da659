# Routing fix on the ECO's routed database: route the nets around its last markers again
#
# The ECO's route from free pins can keep a few markers that no later pass of the same route removes. At
# the top, run T30's kept four M5 shorts at partition pins, where the partitions' pins stand on every M5
# track and the router brought a pin's net in under the partition's edge, and one end-of-line keep-out at
# a register file pin. Each round takes the wires off every signal net with a wire point within a window
# around each marker, and off the nets that the markers name, and routes those nets again with every
# other wire in place. The window grows with each round. Clock nets keep their wires. A database whose
# ECO route left no marker passes through unchanged.

source [file dirname [info script]]/openroad.tcl
foreach name {ROUTE_FIX_ROUNDS ROUTE_FIX_HALF_WIDTH ROUTE_FIX_RISE ROUTE_FIX_ITERATIONS} {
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

set markers [read_markers $report_dir/eco_drc.rpt]
puts "The ECO's route left [llength $markers] markers"
set block [ord::get_db_block]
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
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_FIX_ITERATIONS) -verbose 1
  set log [utl::teeStringEnd]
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
file copy -force [expr {$round > 1 ? $report : "$report_dir/eco_drc.rpt"}] $report_dir/route_fix.rpt

save_stage $::env(BUILD_DIR)/9_route_fix.odb
