# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set strip [expr {16 * 0.27}]

# Group scan flops by clock domain, from the functional constraints
set domains {}
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[info exists domain_of([$inst getName])]} {
      error "[plain_name $inst] is clocked by both $domain_of([$inst getName]) and $clock"
    }
    set domain_of([$inst getName]) $clock
    dict lappend domains $clock $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists domain_of([$inst getName])]} {
    error "scan flop [plain_name $inst] has no functional clock"
  }
}

# Order flops by location in strips that alternate direction, or as a U that leaves and returns to
# the west edge where a block has its scan_in and scan_out pins side by side
# A synchronizer's first stage is always followed by its second, so that no chain ends on it and its
# output feeds only its own synchronizer.
proc sync_units {insts} {
  set first_stage {}
  set stage1 {}
  foreach inst $insts {
    if {[regexp {^(.*/)stage1(\[\d+\])?(\$|$)} [plain_name $inst] -> path bit]} {
      dict set stage1 $path$bit $inst
    }
  }
  foreach inst $insts {
    if {[regexp {^(.*/)stage2(\[\d+\])?(\$|$)} [plain_name $inst] -> path bit] && [dict exists $stage1 $path$bit]} {
      dict set first_stage [$inst getName] [dict get $stage1 $path$bit]
    }
  }
  set firsts [dict values $first_stage]
  set units {}
  foreach inst $insts {
    if {$inst in $firsts} continue
    set members [list $inst]
    if {[dict exists $first_stage [$inst getName]]} {
      set members [list [dict get $first_stage [$inst getName]] $inst]
    }
    lappend units [list {*}[$inst getLocation] $members]
  }
  return $units
}

proc serpentine {units across} {
  global strip
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    if {$across eq "rows"} {
      set band [expr {int([micron $y] / $strip)}]
      set key [expr {$band % 2 ? -$x : $x}]
    } else {
      set band [expr {int([micron $x] / $strip)}]
      set key [expr {$band % 2 ? -$y : $y}]
    }
    lappend keyed [list $band $key $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $unit 2]
  }
  return $ordered
}

proc order_domain {insts} {
  return [serpentine [sync_units $insts] rows]
}

proc order_u_turn {insts} {
  set units [sync_units $insts]
  set heights [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set outbound {}
  set return {}
  foreach unit $units {
    if {[lindex $unit 1] < $middle} {
      lappend outbound $unit
    } else {
      lappend return $unit
    }
  }
  return [list [serpentine $outbound columns] [lreverse [serpentine $return columns]]]
}

# Lay the domains out in chains that start and end on core_clk flops
# The scan ports are then timed against core_clk in the functional mode. A few core flops open each
# chain, the chain's share of the other domains follows, and the rest of its core flops close it.
set others [lsort -dictionary [lsearch -all -inline -not [dict keys $domains] core_clk]]
set core_sequence {}
if {[dict exists $domains core_clk]} {
  set core_sequence [order_domain [dict get $domains core_clk]]
}
set total [array size domain_of]
set target [expr {int(ceil($total / double($chain_count)))}]
set core_index 0

# Take the next core flops, never parting a synchronizer's two stages
proc take_core {count} {
  global core_sequence core_index
  set end [expr {min($core_index + $count, [llength $core_sequence])}]
  if {$end < [llength $core_sequence] && $end > 0 &&
      [regexp {/stage1(\[\d+\])?(\$|$)} [plain_name [lindex $core_sequence [expr {$end - 1}]]]]} {
    incr end
  }
  set taken [lrange $core_sequence $core_index [expr {$end - 1}]]
  set core_index $end
  return [lmap inst $taken {list $inst core_clk}]
}

set head_length 8
set other_index 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [take_core $head_length]
  set share [expr {($chain + 1) * [llength $others] / $chain_count}]
  for {} {$other_index < $share} {incr other_index} {
    set domain [lindex $others $other_index]
    foreach inst [order_domain [dict get $domains $domain]] {
      lappend members [list $inst $domain]
    }
  }
  if {$chain == $chain_count - 1} {
    lappend members {*}[take_core [llength $core_sequence]]
  } else {
    lappend members {*}[take_core [expr {max(0, $target - [llength $members])}]]
  }

  # Turn the chain's core flops into a U, with the other domains at the turn
  if {$::env(SCAN_ORDER) eq "u_turn"} {
    set core_flops {}
    set other_members {}
    foreach member $members {
      if {[lindex $member 1] eq "core_clk"} {
        lappend core_flops [lindex $member 0]
      } else {
        lappend other_members $member
      }
    }
    lassign [order_u_turn $core_flops] outbound return
    set members [concat [lmap inst $outbound {list $inst core_clk}] $other_members [lmap inst $return {list $inst core_clk}]]
  }
  lappend chains $members
}

# Stitch each chain from its scan_in pin to its scan_out pin
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set previous_domain ""
  set previous_inst ""
  set position 0
  foreach member $members {
    lassign $member inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch on the launching clock, transparent while that clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set region [$previous_inst getRegion]
      if {$region ne "NULL"} {
        $region addInst $latch
        foreach group [$region getGroups] {
          $group addInst $latch
        }
      }
      puts $report "$chain $position lockup [$latch getName] $previous_domain"
      incr lockups
      incr position
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain $position [plain_name $inst] $domain"
    set previous_domain $domain
    set previous_inst $inst
    incr position
  }

  # Drive scan_out from the last flop, freeing it from its tie cell
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0} {
    set drivers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength [$old_net getITerms]] == [llength $drivers]} {
      foreach tie $drivers {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $net
  puts [format "Chain %d: %d flops, from scan_in\[%d\] to scan_out\[%d\]" $chain \
    [llength $members] $port $port]
}
close $report
puts "Stitched $total scan flops into $chain_count chains with $lockups lockup latches"
