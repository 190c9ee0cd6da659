# Slew repair on the routed database, after the threshold-voltage ECO
#
# The ECO repairs slew on the wires of the detailed route and then routes every signal net again, and the
# new wires can take a load's slew past the limit. In run T31 the ECO repaired slew to 240 ps on the old
# wires, and after its route the flow's final report read 336.6 ps at SS on the far loads of
# g_column[7].u_replay_bank/net4232, a BUFx10 on 96 loads (T30's sign-off: 327.8 ps at FF), a slew set by
# the wire. This session reads the extraction of the routed database, splits each net with a pin over the
# slew limit and more than SLEW_FIX_GROUP loads into groups of loads behind a SLEW_FIX_BUFFER each, repairs
# slew with repair_design at SLEW_FIX_MARGIN_PCT below the limit, legalizes the new and resized cells with every other cell held,
# takes the wires off the nets of every cell that changed and routes those nets again with every other
# wire in place.

source [file dirname [info script]]/openroad.tcl
foreach name {SLEW_FIX_MARGIN_PCT SLEW_FIX_GROUP SLEW_FIX_BUFFER SLEW_FIX_ROUTE_ITERATIONS MAX_UTILIZATION} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# Signal nets of two pins or more, partition and port pins included, without a global route guide or a wire
# (as in the ECO script)
proc routed_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
proc signal_nets_without {kind} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [routed_pin_count $net] < 2} continue
    if {$kind eq "guide" && ![llength [$net getGuides]] && [llength [$net getITerms]]} {
      lappend found $net
    } elseif {$kind eq "wire" && [$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

open_stage $::env(BUILD_DIR)/9_vt_swap.odb {SS FF}
set ::clock_tree_built 1
read_parasitics $::env(BUILD_DIR)/9_vt_swap.spef
read_constraints func
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set report_dir $::env(BUILD_DIR)/reports
report_check_types -max_slew -violators > $report_dir/slew_fix_before.txt
puts "Before the repair: [regexp -all {VIOLATED} [read [open $report_dir/slew_fix_before.txt]]] slew violations"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The nets that drive a pin of the slew report
proc nets_over_slew {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$report names $name, which is no pin on a net"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  return $nets
}

# Split a net's loads into groups along its longer side, each behind a buffer at the group's middle
# The repair below sizes and buffers by the driver's slew: on T31's net4232 the BUFx10 drove 14.7 ps at its
# output while the wire took its far loads to 336.6 ps, and repair_design left it as it was.
proc split_loads {net group_size buffer_cell index} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / double($group_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set made 0
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [micron [expr {$sum_x / [llength $group]}]]
    set y [micron [expr {$sum_y / [llength $group]}]]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name slew_fix_${index}_$made
    incr made
  }
  puts "Split the [llength $loads] loads of [$net getName] into $made groups, each behind a $buffer_cell"
  return $made
}

# Repair slew on the extracted wires
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set index 0
dict for {name net} [nets_over_slew $report_dir/slew_fix_before.txt] {
  if {[llength [$net getITerms]] > $::env(SLEW_FIX_GROUP)} {
    split_loads $net $::env(SLEW_FIX_GROUP) $::env(SLEW_FIX_BUFFER) $index
    incr index
  }
}
repair_design -slew_margin $::env(SLEW_FIX_MARGIN_PCT) -max_utilization $::env(MAX_UTILIZATION)
join_regions $before
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "The slew repair added or resized [llength $changed] cells"

if {[llength $changed]} {
  # Legalize only the changed cells, then route their nets again with every other wire in place
  remove_fillers
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement -max_displacement {20 20}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -allow_congestion
  # A net inside one routing cell gets no guide from the incremental route (see the ECO script)
  if {[llength [signal_nets_without guide]]} {
    puts "[llength [signal_nets_without guide]] nets have no guide after the incremental global route;\
      routing every net globally"
    global_route -allow_congestion
  }
  set unguided [signal_nets_without guide]
  if {[llength $unguided]} {
    error "[llength $unguided] nets have no global route guide, the first:\
      [lmap net [lrange $unguided 0 4] {$net getName}]"
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Routing [dict size $nets] nets again"
  guard_partition_pins
  utl::teeStringBegin
  detailed_route -output_drc $report_dir/slew_fix_drc.rpt -droute_end_iter $::env(SLEW_FIX_ROUTE_ITERATIONS) \
    -verbose 1
  set log [utl::teeStringEnd]
  set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
  if {![llength $counts]} {
    error "the slew repair's route reported no count of violations"
  }
  puts "Slew repair route, violations by iteration: [join $counts {, }]"
  set unrouted [signal_nets_without wire]
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire after the slew repair's route, the first:\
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

save_stage $::env(BUILD_DIR)/9_slew_fix.odb
