# Floorplan and scan check

source [file dirname [info script]]/../flow/openroad.tcl

# Inputs, which SETTINGS, FLOORPLAN_ODB and PLACED_ODB may point elsewhere
set block_name $::env(BLOCK)
set build build/$block_name
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$block_name.mk"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/2_floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/5_place_detail.odb"}]

# Targets of the specification
set start_utilization 58.0
set utilization_tolerance 1.5
set max_channel 12.0
set outline_ratio 2.5
set outline_tolerance 0.25
set fabric_share [expr {1.0 / 3}]
set chain_count 2
set layer_limit [dict create llr_channel M5 llr_top M7]
set supply_layer [dict create llr_channel M5 llr_top M7]

set failures 0
proc check {name ok {detail ""}} {
  global failures
  puts [format "%-4s %-30s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Read the settings file: 'export NAME = value' lines, with continuations
proc read_settings {path} {
  set text [string map [list "\\\n" " "] [read [set stream [open $path]]]]
  close $stream
  set values {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  return $values
}
set settings [read_settings $settings_file]
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the settings lack $name"
  }
  return [dict get $settings $name]
}
puts "Floorplan check of $block_name: settings $settings_file, floorplan $floorplan_odb, placement $placed_odb"

# Layer order in the technology
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Settings against the targets
set limit [dict get $layer_limit $block_name]
check settings_routing_layer [expr {[setting MAX_ROUTING_LAYER] eq $limit}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], limit $limit"
check settings_supply_layer [expr {[setting SUPPLY_PIN_LAYER] eq [dict get $supply_layer $block_name]}] \
  "SUPPLY_PIN_LAYER [setting SUPPLY_PIN_LAYER]"
check settings_chains [expr {[setting CHAINS] == $chain_count}] "CHAINS [setting CHAINS]"
if {$block_name eq "llr_channel"} {
  check settings_utilization [expr {abs([setting CORE_UTILIZATION] - $start_utilization) < 1e-6}] \
    "CORE_UTILIZATION [setting CORE_UTILIZATION], target $start_utilization"
} else {
  check settings_channel [expr {[setting PARTITION_GAP] <= $max_channel}] "PARTITION_GAP [setting PARTITION_GAP] um"
  set share [expr {double([setting FABRIC_WIDTH]) / [setting FABRIC_PERIOD]}]
  check settings_fabric [expr {abs($share - $fabric_share) < 0.01}] [format "FABRIC_WIDTH / FABRIC_PERIOD %.3f" $share]
}

# Starting utilization, from the floorplan database: cells over the core, taps aside
if {$block_name eq "llr_channel"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $floorplan_odb
  set start_block [[$start_db getChip] getBlock]
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$start_block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  check start_utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
    [format "%.2f%%, target %.0f%% within %.1f points" $utilization $start_utilization $utilization_tolerance]
  odb::dbDatabase_destroy $start_db
}

# The placed database, timed in the functional mode for the clock domains
open_stage $placed_odb
read_constraints func
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Edge of a pin
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}] \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Pin sides per interface, and every pin within the layer limit
set interfaces {
  llr_channel {
    {^(phy_rx_data|rx_clk_|phy_tx_data|tx_clk$|tx_rst_n$|rx_rst_n$)} bottom
    {^(core_clk|scan_clk|core_rst_n|txq_|bank_|replay_|rxq_|acked_|link_up|errlog_)} top
    {^(ring_in_|ring_clk|ring_rst_n|scan_mode|scan_en|scan_in)} left
    {^(ring_out_|scan_out)} right
  }
  llr_top {
    {^(phy_rx_data|rx_clk_|phy_tx_data|tx_clk_|tx_rst_n_|rx_rst_n_)} bottom
    {^(core_clk|core_rst_n|sched_)} top
    {^(ring_in_|ring_clk|ring_rst_n|scan_)} left
    {^ring_out_} right
  }
}
set wrong_side {}
set above_limit {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} [dict get $interfaces $block_name] {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq "" || [pin_side $bterm] ne $expected} {
    lappend wrong_side "$name ([pin_side $bterm], wants $expected)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit]} {
        lappend above_limit $name
      }
    }
  }
}
check pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins on the wrong edge [lrange $wrong_side 0 3]"
check pin_layers [expr {![llength $above_limit]}] "[llength $above_limit] pins above $limit"

# Supply pins on their layer, and no supply wire above the limit
set supply_pins {}
set supply_above {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend supply_above $layer
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
check supply_pin_layer [expr {$supply_pins eq [dict get $supply_layer $block_name]}] "supply pins on [join $supply_pins {, }]"
check supply_wire_layers [expr {![llength $supply_above]}] "[llength $supply_above] supply wires above $limit"

# Chains: trace each from its scan_in pin through SI inputs and lockup latches to its scan_out pin
set domain_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -clock $clock] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
# The next chain element on a net: a scan input or a lockup latch, looked for through the buffers and
# inverters that repair puts on chain nets
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Whether a port is driven from a net through buffers and inverters only
proc drives_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$port getNet] eq $net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}
set lengths {}
set on_chain {}
set chain_faults {}
set first_port [setting SCAN_FIRST_PORT]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set net [$scan_in getNet]
  set length 0
  set previous_domain ""
  set latched 0
  set last ""
  while {$net ne "NULL"} {
    set iterm [next_on_chain $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set domain [expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}]
    if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
      lappend chain_faults "chain $chain changes from $previous_domain to $domain without a lockup latch"
    }
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "[plain_name $inst] is on two chains"
      break
    }
    dict set on_chain [$inst getName] $chain
    set previous_domain $domain
    set latched 0
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$last eq "" || ![drives_port [[$last findITerm QN] getNet] $scan_out]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$port\]"
  } elseif {[regexp {/stage1(\[\d+\])?(\$|$)} [plain_name $last]]} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage [plain_name $last]"
  }
}
set scan_flops 0
set off_chain {}
set reset_on_chain {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain $name
    }
  }
  if {[regexp {(^|/)u_reset_sync_[^/]*/} $name] && [dict exists $on_chain [$inst getName]]} {
    lappend reset_on_chain $name
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check chain_faults [expr {![llength $chain_faults]}] [join [lrange $chain_faults 0 2] "; "]
check chain_coverage [expr {![llength $off_chain]}] "$scan_flops scan flops, [llength $off_chain] on no chain [lrange $off_chain 0 2]"
check chain_balance [expr {$longest - $shortest <= max(2, 0.01 * $longest)}] "lengths [join $lengths {, }]"
check reset_synchronizers [expr {![llength $reset_on_chain]}] "[llength $reset_on_chain] reset synchronizer flops on a chain"

# Regions and keep-outs
proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    return ""
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] [$region getRegionType]]
}
if {$block_name eq "llr_channel"} {
  # Eight lane fences in lane order along the south edge, the transmit read side beside them
  set fence_faults {}
  set previous_right -1
  for {set lane 0} {$lane < 8} {incr lane} {
    set box [region_box lane_$lane]
    if {$box eq ""} {
      lappend fence_faults "no fence lane_$lane"
      continue
    }
    lassign $box left bottom right top type
    if {$type ne "EXCLUSIVE"} { lappend fence_faults "lane_$lane is not a fence" }
    if {abs($bottom - [micron [$core yMin]]) > 1e-3} { lappend fence_faults "lane_$lane is off the south edge" }
    if {$left <= $previous_right} { lappend fence_faults "lane_$lane is out of order or touches its neighbour" }
    set previous_right $right
    set region [[ord::get_db_block] findRegion lane_$lane]
    foreach inst [$block getInsts] {
      if {[string first "g_lane\[$lane\].u_lane/" [plain_name $inst]] != 0 || ![[$inst getMaster] isSequential]} continue
      lassign [$inst getLocation] x y
      if {[$inst getRegion] ne $region || [micron $x] < $left || [micron $x] >= $right || [micron $y] >= $top} {
        lappend fence_faults "[plain_name $inst] is outside its lane fence"
      }
    }
  }
  set box [region_box tx_read]
  if {$box eq "" || abs([lindex $box 1] - [micron [$core yMin]]) > 1e-3 || [lindex $box 0] <= $previous_right} {
    lappend fence_faults "the transmit read region is missing or not on the south edge beside the lanes"
  }
  check lane_fences [expr {![llength $fence_faults]}] [join [lrange $fence_faults 0 2] "; "]
} else {
  # Partitions in one row on the south edge, channels of at most 12 um, outline about 2.5:1
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      set box [$inst getBBox]
      lappend partitions [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]] [$inst getName]]
    }
  }
  set partitions [lsort -real -index 0 $partitions]
  set row_faults {}
  set widest 0.0
  foreach first [lrange $partitions 0 end-1] second [lrange $partitions 1 end] {
    set channel [expr {[lindex $second 0] - [lindex $first 2]}]
    set widest [expr {max($widest, $channel)}]
    if {abs([lindex $first 1] - [lindex $second 1]) > 1e-3} { lappend row_faults "[lindex $second 4] is out of the row" }
  }
  set lowest [lindex [lsort -real -index 1 $partitions] 0 1]
  check partition_row [expr {[llength $partitions] == 8 && ![llength $row_faults] && $lowest < [micron [$core yMin]] + 5.0}] \
    "[llength $partitions] partitions [join $row_faults {; }]"
  check partition_channels [expr {$widest <= $max_channel}] [format "widest channel %.3f um" $widest]
  set ratio [expr {[micron [$die dx]] / [micron [$die dy]]}]
  check outline [expr {abs($ratio - $outline_ratio) <= $outline_tolerance}] [format "%.3f x %.3f um, %.2f:1" [micron [$die dx]] [micron [$die dy]] $ratio]

  # Macros: bank mirrored with its pins facing the channel, the stack upright facing it, all north of their partition
  set macro_faults {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master]} continue
    set name [plain_name $inst]
    set wanted [expr {$master eq "fakeram_256x128" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} { lappend macro_faults "$name is [$inst getOrient], wants $wanted" }
    regexp {^g_column\[(\d)\]} $name -> channel
    set box [$inst getBBox]
    set partition [$block findInst u_channel_$channel]
    set under [$partition getBBox]
    if {[$box xMin] < [$under xMin] || [$box xMax] > [$under xMax] || [$box yMin] < [$under yMax]} {
      lappend macro_faults "$name is not north of u_channel_$channel"
    }
  }
  check macro_orientation [expr {![llength $macro_faults]}] [join [lrange $macro_faults 0 2] "; "]

  # Halos: a placement blockage at least MACRO_HALO wide around every macro and partition, with no cell in it
  set halo [setting MACRO_HALO]
  set halo_faults {}
  set blockages [lmap blockage [$block getBlockages] {set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set want [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
    if {[lsearch -exact $blockages $want] < 0} { lappend halo_faults "[plain_name $inst] has no halo" }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend halo_faults "[plain_name $inst] sits in a halo"
        break
      }
    }
  }
  check macro_halos [expr {![llength $halo_faults]}] "[llength $halo_faults] faults [lrange $halo_faults 0 2]"

  # Chip fabric: a third of M7 in evenly spaced stripes
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [list [micron [$box xMin]] [micron [$box xMax]] [micron [$box yMin]] [micron [$box yMax]]]
    }
  }
  set blocked 0.0
  set spacings {}
  set stripes [lsort -real -index 0 $stripes]
  foreach stripe $stripes {
    lassign $stripe x0 x1 y0 y1
    set blocked [expr {$blocked + $x1 - $x0}]
    if {$y0 > [micron [$die yMin]] || $y1 < [micron [$die yMax]]} { lappend spacings -1 }
  }
  foreach first [lrange $stripes 0 end-1] second [lrange $stripes 1 end] {
    lappend spacings [format %.3f [expr {[lindex $second 0] - [lindex $first 0]}]]
  }
  set share [expr {$blocked / [micron [$die dx]]}]
  check m7_fabric [expr {abs($share - $fabric_share) < 0.02 && [llength [lsort -unique $spacings]] == 1}] \
    [format "%d stripes, %.1f%% of M7 blocked" [llength $stripes] [expr {100 * $share}]]
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "Floorplan check passed"
