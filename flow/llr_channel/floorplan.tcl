# Channel partition floorplan

source [file dirname [info script]]/../openroad.tcl

read_views SS
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cell area, each plain flop counted as the scan flop it becomes
proc placed_area {master} {
  global db
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

set cell_area 0.0
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_area($lane) 0.0
}
foreach inst [$block getInsts] {
  set area [placed_area [$inst getMaster]]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^g_lane\[(\d)\]\.u_lane/} [plain_name $inst] -> lane]} {
    set lane_area($lane) [expr {$lane_area($lane) + $area}]
  }
}

# Find the transmit FIFO's read side: its tx_clk flops and the last levels of logic that feed only them
# The slot read multiplexer stays outside: its 1,024 inputs could not all enter a region beside the lanes.
set tx_read_insts {}
foreach cell [all_registers -cells -clock tx_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match u_tx_fifo/* [plain_name $inst]]} {
    lappend tx_read_insts $inst
  }
}
set frontier $tx_read_insts
set depth 0
while {[llength $frontier] && $depth < $::env(TX_READ_DEPTH)} {
  incr depth
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [[$source getMaster] isSequential]} continue
        if {![string match u_tx_fifo/* [plain_name $source]] || $source in $tx_read_insts} continue
        set feeds_read_side_only 1
        foreach load [[$driver getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $tx_read_insts} {
            set feeds_read_side_only 0
          }
        }
        if {!$feeds_read_side_only} continue
        lappend tx_read_insts $source
        lappend next $source
      }
    }
  }
  set frontier $next
}
# And the inverters and buffers between those registers and the phy_tx_data pins
# Outside the fence they were placed above it, 65 um from the registers and pins that they join.
set output_cells 0
foreach bterm [$block getBTerms] {
  if {![string match phy_tx_data* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $tx_read_insts || [[$driver getMaster] isSequential]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    lappend tx_read_insts $driver
    incr output_cells
    set net [[lindex $inputs 0] getNet]
  }
}
puts "Put $output_cells output inverters and buffers into the transmit read side"
set tx_read_area 0.0
foreach inst $tx_read_insts {
  set tx_read_area [expr {$tx_read_area + [placed_area [$inst getMaster]]}]
}
puts [format "Cell area %.1f um2, lanes %.1f um2 each at most, transmit read side %.1f um2 in %d cells" \
  $cell_area [tcl::mathfunc::max {*}[lmap lane [array names lane_area] {set lane_area($lane)}]] \
  $tx_read_area [llength $tx_read_insts]]

# Size the core at the starting utilization
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] $site_width]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_script
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Size the lane fences as one row on the south edge, and the transmit read region beside them
# The transmit region is at least as wide as its 131 pins at one pin per M5 track.
set gap $::env(FENCE_GAP)
set lane_budget [expr {[tcl::mathfunc::max {*}[lmap lane [array names lane_area] {set lane_area($lane)}]] \
  / ($::env(LANE_UTILIZATION) / 100.0)}]
set tx_budget [expr {$tx_read_area / ($::env(TX_READ_UTILIZATION) / 100.0)}]
set tx_width [expr {ceil(((128 + 3) * 0.048 + 2 * $margin) / $site_width) * $site_width}]
set lane_width [snap [expr {($core_width - $tx_width) / 8.0 - $gap}] $site_width]
set row_depth [expr {ceil($lane_budget / $lane_width / $row_height) * $row_height}]
set tx_left [expr {$margin + 8 * ($lane_width + $gap)}]
set tx_width [expr {$margin + $core_width - $tx_left}]
# The transmit region takes the lane row's full depth, so that no pocket is left beside lane 7 for the
# read multiplexer, whose inputs would crowd into it.
set tx_depth $row_depth
if {$row_depth > 0.7 * $core_height || $tx_budget > $tx_width * $tx_depth} {
  error "the lane row takes [format %.1f $row_depth] um and the transmit region [format %.1f $tx_depth] um of a [format %.1f $core_height] um core"
}
puts [format "Lane fences %.3f x %.3f um, transmit read region %.3f x %.3f um" \
  $lane_width $row_depth $tx_width $tx_depth]

# Fence each lane
for {set lane 0} {$lane < 8} {incr lane} {
  set left [expr {$margin + $lane * ($lane_width + $gap)}]
  set box($lane) [list $left $margin [expr {$left + $lane_width}] [expr {$margin + $row_depth}]]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box($lane) {dbu $value}]
  set group [odb::dbGroup_create $region lane_$lane]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "g_lane\[$lane\].u_lane/" [plain_name $inst]] == 0} {
      $region addInst $inst
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    error "lane $lane has no cells under g_lane\[$lane\].u_lane"
  }

  # Take in the lane clock's other registers, such as its reset synchronizer
  foreach cell [all_registers -cells -clock rx_clk_$lane] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
      $group addInst $inst
    }
  }
}

# Keep the transmit read side beside the lanes
set box(tx) [list $tx_left $margin [expr {$margin + $core_width}] [expr {$margin + $tx_depth}]]
set region [odb::dbRegion_create $block tx_read]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $box(tx) {dbu $value}]
set group [odb::dbGroup_create $region tx_read]
foreach inst $tx_read_insts {
  $region addInst $inst
  $group addInst $inst
}
foreach cell [all_registers -cells -clock tx_clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getRegion] eq "NULL"} {
    $region addInst $inst
    $group addInst $inst
  }
}

# Pins: lanes and transmit on the south edge, scheduler buses on the north, ring west to east
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc edge_span {edge left right} {
  return [format "%s:%.3f-%.3f" $edge $left $right]
}
for {set lane 0} {$lane < 8} {incr lane} {
  lassign $box($lane) left
  set right [lindex $box($lane) 2]
  set pins [concat rx_clk_$lane [bus_bits phy_rx_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]]
  set_io_pin_constraint -pin_names $pins -region [edge_span bottom $left $right]
}
set_io_pin_constraint -pin_names [concat tx_clk tx_rst_n rx_rst_n [bus_bits phy_tx_data 0 127]] \
  -region [edge_span bottom $tx_left [expr {$margin + $core_width}]]
set north_pins [concat core_clk scan_clk core_rst_n txq_valid txq_replay txq_ready txq_replay_ready \
  [bus_bits txq_data 0 127] bank_valid [bus_bits bank_data 0 127] \
  replay_valid [bus_bits replay_first 0 7] [bus_bits replay_last 0 7] \
  rxq_valid rxq_duplicate [bus_bits rxq_data 0 127] acked_valid [bus_bits acked_seq 0 7] link_up \
  errlog_valid [bus_bits errlog_tag 0 4] [bus_bits errlog_beat 0 1] [bus_bits errlog_address 0 37]]
set_io_pin_constraint -pin_names $north_pins -region top:*
# Keep scan_clk on the track beside core_clk
# The top feeds both from one rib through matched clock gates, so the two pins must be adjacent, on one layer.
set_io_pin_constraint -pin_names {core_clk scan_clk} -group -order
set west_pins [concat ring_clk ring_rst_n [bus_bits ring_in_data 0 7] ring_in_valid \
  scan_mode scan_en [bus_bits scan_in 0 1]]
set_io_pin_constraint -pin_names $west_pins -region left:*
set east_pins [concat [bus_bits ring_out_data 0 7] ring_out_valid [bus_bits scan_out 0 1]]
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance $margin -min_distance 1 -min_distance_in_tracks

# Every pin must have found its edge
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}

# Check that scan_clk landed on the next track beside core_clk
proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_box core_clk] core_layer core_x core_y
lassign [pin_box scan_clk] scan_layer scan_x scan_y
set pitch [[[ord::get_db_tech] findLayer $core_layer] getPitch]
set apart [expr {abs($core_x - $scan_x) + abs($core_y - $scan_y)}]
if {$core_layer ne $scan_layer || $apart != $pitch} {
  error [format "scan_clk is on %s at (%.3f, %.3f), core_clk on %s at (%.3f, %.3f): not on adjacent tracks" \
    $scan_layer [micron $scan_x] [micron $scan_y] $core_layer [micron $core_x] [micron $core_y]]
}
puts [format "core_clk at (%.3f, %.3f) and scan_clk at (%.3f, %.3f) on %s" \
  [micron $core_x] [micron $core_y] [micron $scan_x] [micron $scan_y] $core_layer]

# Fence the errlog input registers at their pins
# Placed by their fanout in the ring node, 23 um west of the pins, they missed setup by 43.8 ps at SS on
# 25 inputs (run P9): the wire and the hold buffer on it took the input's budget. The registers' own
# fanout has the whole core period instead.
set pin_registers {}
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {![string match errlog_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  lappend pin_xs [micron $x]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && $inst ni $pin_registers} {
      lappend pin_registers $inst
    }
  }
}
set pin_area 0.0
foreach inst $pin_registers {
  set pin_area [expr {$pin_area + [placed_area [$inst getMaster]]}]
}
set width [expr {max($::env(PIN_REGISTER_WIDTH), [tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs])}]
set center [expr {([tcl::mathfunc::max {*}$pin_xs] + [tcl::mathfunc::min {*}$pin_xs]) / 2}]
set left [snap [expr {max($margin, $center - $width / 2)}] $site_width]
set right [expr {min($margin + $core_width, $left + $width)}]
set depth [expr {ceil($pin_area / ($::env(PIN_REGISTER_UTILIZATION) / 100.0) / ($right - $left) / $row_height) * $row_height}]
set top [expr {$margin + $core_height}]
set region [odb::dbRegion_create $block errlog_input]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $left] [dbu [expr {$top - $depth}]] [dbu $right] [dbu $top]
set group [odb::dbGroup_create $region errlog_input]
foreach inst $pin_registers {
  $region addInst $inst
  $group addInst $inst
}
puts [format "Errlog input fence %.3f x %.3f um at x %.3f, %d registers of %.1f um2" \
  [expr {$right - $left}] $depth $left [llength $pin_registers] $pin_area]

# Taps and scan flops
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
source $flow_dir/scan_swap.tcl

save_stage $::env(BUILD_DIR)/2_floorplan.odb
