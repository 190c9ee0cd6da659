# core_clk fishbone of the top

# The trunk runs from the clock mux at the port down to the spine, which lies along the partitions' north
# edge and reaches one rib point above each partition through a tree of equal-length taps. Each rib feeds
# its partition's clock pins and, through a column root buffer, the column above it, whose tree the tree
# builder makes. Returns the column nets.
proc build_fishbone {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster $::env(FISHBONE_BUFFER)]
  set mux [$block findInst $::env(FISHBONE_MUX)]
  if {$mux eq "NULL"} {
    error "no clock mux $::env(FISHBONE_MUX)"
  }
  set mux_output [$mux findITerm Y]
  set root_net [$mux_output getNet]

  # Partitions from west to east, with their clock pins' sinks on the root net
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lassign [[$inst findITerm [lindex $::env(FISHBONE_PARTITION_PINS) 0]] getAvgXY] found x y
      lappend partitions [list $x $y $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set spine_y [expr {[lindex $partitions 0 1] + [dbu $::env(FISHBONE_SPINE_OFFSET)]}]

  # Port buffer at the port, mux and trunk buffer FISHBONE_MUX_DROP below it
  # Beside the port, in the scheduler strip, they overflowed global routing there (run T11, 13 overflows).
  set port [$block findBTerm $::env(FISHBONE_PORT)]
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_y [expr {min($port_y, [[$block getCoreArea] yMax] - [dbu 0.27])}]
  set port_buffer [[[$mux findITerm B1] getNet] getFirstOutput]
  if {$port_buffer ne "NULL"} {
    [$port_buffer getInst] setLocation $port_x [expr {$port_y - [dbu 0.54]}]
  }
  set port_y [expr {$port_y - [dbu $::env(FISHBONE_MUX_DROP)]}]
  $mux setLocation $port_x [expr {$port_y - [dbu 1.08]}]
  # Each net is named apart from its driver, since a Verilog netlist keeps nets and instances in one name
  # space: with equal names, flat timing found 64 clock nets without parasitics (run T10).
  set trunk_net [odb::dbNet_create $block fishbone_trunk_clock]
  $trunk_net setSigType CLOCK
  set trunk [place_clock_buffer $buffer fishbone_trunk_buffer $port_x [expr {$port_y - [dbu 1.62]}]]
  [$trunk findITerm Y] connect $trunk_net

  # Rib points above each partition's first clock pin, and the taps between them, level by level
  set points [lmap entry $partitions {list [lindex $entry 0] $spine_y}]
  set levels [list $points]
  while {[llength $points] > 1} {
    set points [lmap {a b} $points {list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] $spine_y}]
    lappend levels $points
  }

  # Buffers from the spine's root down to the last taps, each of which drives the two ribs beside it
  # A buffer at each rib as well cost about 27 ps at SS between the port and the partitions' pins.
  set above [list [list $trunk $trunk_net]]
  for {set level [expr {[llength $levels] - 1}]} {$level >= 1} {incr level -1} {
    set row {}
    set index 0
    foreach point [lindex $levels $level] {
      lassign $point x y
      set parent [lindex $above [expr {$index / 2}]]
      set name fishbone_tap_${level}_$index
      set inst [place_clock_buffer $buffer $name $x $y]
      [$inst findITerm A] connect [lindex $parent 1]
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      lappend row [list $inst $net]
      incr index
    }
    set above $row
  }
  set ribs {}
  foreach point [lindex $levels 0] index [lsearch -all [lindex $levels 0] *] {
    lappend ribs [list {*}$point [lindex $above [expr {$index / 2}] 1]]
  }

  # Every sink of the root net: partition clock gates or pins to their rib, the rest to a column
  set column_sinks {}
  set rib_sinks {}
  set gates {}
  foreach entry $partitions index [lsearch -all $partitions *] {
    set partition [lindex $entry 2]
    foreach pin_name $::env(FISHBONE_PARTITION_PINS) {
      set pin [$partition findITerm $pin_name]
      set net [$pin getNet]
      if {$net eq $root_net} {
        dict lappend rib_sinks $index $pin
        continue
      }
      set gate [[$net getFirstOutput] getInst]
      lassign [$pin getAvgXY] found x y
      $gate setLocation $x [expr {$y + [dbu 0.27]}]
      $gate swapMaster [$db findMaster $::env(FISHBONE_GATE)]
      dict lappend gates $index $gate
    }
  }
  set rib_xs [lmap entry $partitions {lindex $entry 0}]
  set on_ribs [concat {*}[dict values $rib_sinks]]
  foreach iterm [$root_net getITerms] {
    if {$iterm eq $mux_output || $iterm in $on_ribs} continue
    set inst [$iterm getInst]
    set gate_of ""
    dict for {index list} $gates {
      if {$inst in $list} { set gate_of $index }
    }
    if {$gate_of ne ""} {
      dict lappend rib_sinks $gate_of $iterm
      continue
    }
    if {[regexp {^g_column\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
      dict lappend column_sinks $column $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best 0
    foreach rib_x $rib_xs index [lsearch -all $rib_xs *] {
      if {abs($rib_x - $x) < abs([lindex $rib_xs $best] - $x)} { set best $index }
    }
    dict lappend column_sinks $best $iterm
  }

  # Rewire: the mux feeds the trunk alone, each rib its partition and its column's root buffer
  foreach iterm [$root_net getITerms] {
    if {$iterm ne $mux_output} { $iterm disconnect }
  }
  [$trunk findITerm A] connect $root_net
  set column_nets {}
  foreach rib $ribs index [lsearch -all $ribs *] {
    lassign $rib x y rib_net
    foreach iterm [expr {[dict exists $rib_sinks $index] ? [dict get $rib_sinks $index] : {}}] {
      $iterm connect $rib_net
    }
    # The column's root buffer sits at the middle of its sinks, where its tree starts
    set column_root [place_clock_buffer $buffer fishbone_column_$index {*}[centroid \
      [expr {[dict exists $column_sinks $index] ? [dict get $column_sinks $index] : {}}] $x $y]]
    [$column_root findITerm A] connect $rib_net
    set column_net [odb::dbNet_create $block fishbone_column_${index}_clock]
    $column_net setSigType CLOCK
    [$column_root findITerm Y] connect $column_net
    foreach iterm [expr {[dict exists $column_sinks $index] ? [dict get $column_sinks $index] : {}}] {
      $iterm connect $column_net
    }
    lappend column_nets $column_net
    puts [format "Rib %d at %.1f um on %s: %d partition sinks, %d column sinks" $index [micron $x] \
      [$rib_net getName] [llength [expr {[dict exists $rib_sinks $index] ? [dict get $rib_sinks $index] : {}}]] \
      [expr {[llength [$column_net getITerms]] - 1}]]
  }

  # Keep repair off the trunk and the taps
  # The partitions' gates stay free, since repair must buffer their enables, which span the die.
  foreach inst [$block getInsts] {
    if {[string match fishbone_t* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
  return $column_nets
}

# Mean location of some pins, or the fallback point for none
proc centroid {iterms x y} {
  if {![llength $iterms]} {
    return [list $x $y]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc place_clock_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets of the other clocks that have more than one sink, each from its port
# The builder skips a net that a buffer already drives, so a port buffer in front of such a net is taken
# out and the builder's root buffer at the port stands in for it. Left to repair as a data net, the
# partitions' ring_clk pins were reached from 215 to 545 ps in a trial on run T9's placement.
proc other_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_property $source full_name]]
      if {$port eq "NULL" || [$port getName] eq $::env(FISHBONE_PORT)} continue
      set net [$port getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUFx} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set out [[$buffer findITerm Y] getNet]
        if {[llength [$out getITerms]] <= 2} continue
        foreach iterm [$out getITerms] {
          if {[$iterm getInst] eq $buffer} continue
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      } elseif {[llength $loads] <= 1} {
        continue
      }
      lappend nets $net
    }
  }
  return $nets
}

# Nets that need a tree below the column nets: the outputs of the clock gates, buffers, inverters and
# AO22 muxes on the way to the registers
proc gated_clock_nets {roots} {
  set found {}
  set frontier $roots
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {![string match ICG* $name] && ![regexp {^(BUF|INV|CKINV|AO22)x} $name]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] && [[$output getMTerm] getIoType] ne "OUTPUT"} continue
          set out_net [$output getNet]
          if {$out_net eq "NULL" || [dict exists $found [$out_net getName]]} continue
          dict set found [$out_net getName] $out_net
          lappend next $out_net
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# Move each clock gate of a column up its tree until its registers meet the column's ungated ones
# The tree builder, given the nets one by one, puts a gate at a leaf like any register, so the gate's own
# tree comes on top: in a trial on run T9's placement the gated registers of a column arrived 60 to 80 ps
# after the ungated ones. Each gate takes its clock from the ancestor net whose arrival is earlier by
# that difference, within FISHBONE_GATE_TOLERANCE_PS.
proc lift_clock_gates {column_nets} {
  set block [ord::get_db_block]
  set tolerance $::env(FISHBONE_GATE_TOLERANCE_PS)
  # Measure the clock alone: a free scan_mode brings data arrivals through the clock mux.
  set_case_analysis 0 [get_ports scan_mode]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set lifted 0
  foreach column_net $column_nets {
    set ungated {}
    set gates {}
    foreach net [tree_nets $column_net] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          lappend gates [list $inst $net]
        } elseif {[$master isSequential] && ![$master isBlock]} {
          lappend ungated [pin_arrival $iterm]
        }
      }
    }
    if {![llength $ungated]} continue
    set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    foreach entry $gates {
      lassign $entry gate net
      set clock_pin [$gate findITerm CLK]
      set times {}
      foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
        lappend times [pin_arrival $register]
      }
      if {![llength $times]} continue
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      if {$late < $tolerance} continue
      # Walk up through the tree's buffers to the net that arrives early enough, no higher than the column net
      set wanted [expr {[pin_arrival $clock_pin] - $late}]
      set best $net
      set up $net
      while {$up ne $column_net} {
        set driver [$up getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} break
        set up [[[$driver getInst] findITerm A] getNet]
        set best $up
        if {[pin_arrival [[$driver getInst] findITerm A]] <= $wanted + $tolerance} break
      }
      # Estimate again after each move
      # A moved pin leaves its nets without estimated wires, so the gates judged after it look early: in
      # run T19 the rx and capture gates of seven columns read 11 to 15 ps late once the skid gate on their
      # leaf net had moved, so they stayed there, and the final estimate put them 47 to 54 ps late.
      if {$best ne $net} {
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_parasitics -placement
        incr lifted
      }
    }
  }
  unset_case_analysis [get_ports scan_mode]
  estimate_parasitics -placement
  puts "Lifted $lifted clock gates up their column trees"
}

# Nets of a tree below a net, through buffers
proc tree_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Register clock pins below a gated net, through buffers
proc gated_registers {net} {
  set registers {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
