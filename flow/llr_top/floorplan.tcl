# Top level floorplan

source [file dirname [info script]]/../openroad.tcl

read_views SS
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]

# Grids: partitions and macros sit on a 0.432 um grid in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks)
set x_grid 0.432
set y_grid 2.16
proc up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Sizes of the partition and the macros
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name"
  }
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}
lassign [master_size $::env(PARTITION)] partition_width partition_height
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
lassign [master_size fakeregfile_32x46] table_width table_height

# Measure the top's own cells, each plain flop counted as the scan flop it becomes
proc placed_area {master} {
  global db
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set column_area 0.0
set scheduler_area 0.0
set other_area 0.0
set scheduler_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set area [placed_area [$inst getMaster]]
  set name [plain_name $inst]
  if {[regexp {^g_column\[\d\]\.u_sched_port/} $name]} {
    set scheduler_area [expr {$scheduler_area + $area}]
    lappend scheduler_insts $inst
  } elseif {[regexp {^g_column\[\d\]\.} $name]} {
    set column_area [expr {$column_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
puts [format "Top cells: %.1f um2 in the columns, %.1f um2 of scheduler ports, %.1f um2 elsewhere" \
  $column_area $scheduler_area $other_area]

# Die: eight partitions along the south edge, a macro column north of each, the scheduler strip on top
set gap $::env(PARTITION_GAP)
set side $::env(DIE_SIDE_MARGIN)
set south $::env(PARTITION_SOUTH_MARGIN)
set column_gap $::env(COLUMN_GAP)
set pitch [up [expr {$partition_width + $gap}] $x_grid]
set die_width [up [expr {2 * $side + 7 * $pitch + $partition_width}] $x_grid]
set column_bottom [up [expr {$south + $partition_height + $column_gap}] $y_grid]
set column_height [expr {max($bank_height, 2 * $buffer_height + $table_height)}]
set strip_bottom [up [expr {$column_bottom + $column_height + $column_gap}] $y_grid]
set strip_height [up [expr {max(10 * 0.27, $scheduler_area / ($::env(SCHEDULER_UTILIZATION) / 100.0) / ($die_width - 2 * $side))}] 0.27]
set die_height [up [expr {$strip_bottom + $strip_height + 1.08}] $y_grid]
set margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $tracks_script
puts [format "Die %.3f x %.3f um (%.2f:1), partition pitch %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $pitch [expr {$pitch - $partition_width}]]

# Column logic must fit beside its macros
set macro_area [expr {$bank_width * $bank_height + 2 * $buffer_width * $buffer_height + $table_width * $table_height}]
set column_free [expr {$partition_width * $column_height - $macro_area}]
set column_fill [expr {100.0 * $column_area / 8 / $column_free}]
puts [format "Each column holds %.1f um2 of logic in %.1f um2 beside its macros (%.1f%%)" \
  [expr {$column_area / 8}] $column_free $column_fill]
if {$column_fill > $::env(COLUMN_UTILIZATION)} {
  error "the column logic needs more than $::env(COLUMN_UTILIZATION)% of the free column area"
}

# Place the partitions and each channel's macros
# The bank is mirrored so that its pins face the logic channel, and the response buffers and the tag
# table are stacked on the channel's other side with their pins facing it.
proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}
set halo $::env(MACRO_HALO)
set macros {}
for {set channel 0} {$channel < 8} {incr channel} {
  set left [up [expr {$side + $channel * $pitch}] $x_grid]
  set partition_left($channel) $left
  lappend macros [place_fixed u_channel_$channel $left $south R0]

  set column "g_column\\\[$channel\\\]"
  set bank_left $left
  set stack_left [up [expr {$bank_left + $bank_width + $::env(LOGIC_CHANNEL)}] $x_grid]
  lappend macros [place_fixed "$column.u_replay_bank/u_ram/u_macro" $bank_left $column_bottom MY]
  lappend macros [place_fixed "$column.u_read_order/u_response_low/u_macro" $stack_left $column_bottom R0]
  set y [up [expr {$column_bottom + $buffer_height}] 0.048]
  lappend macros [place_fixed "$column.u_read_order/u_response_high/u_macro" $stack_left $y R0]
  set y [up [expr {$y + $buffer_height}] 0.048]
  lappend macros [place_fixed "$column.u_read_order/u_tag_table/u_macro" $stack_left $y R0]
}

# Keep cells a halo away from every macro and partition
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

# Scheduler ports in a strip along the north edge
# The die is sized for the strip at SCHEDULER_UTILIZATION, and the strip takes every row from the macros'
# halo to the core's top edge: at 4.86 um deep, legalization pushed its cells up to 26 um along it, and
# run T14 missed setup by 171.9 ps on a port register whose output inverter landed that far away.
# With SCHEDULER_FENCE set, the strip is a region without a placement group: the placers don't see it,
# and the flow's own legalization keeps its members in and every other cell out.
set strip_bottom [expr {[up [expr {$column_bottom + $column_height + $halo - $margin}] 0.27] + $margin}]
set strip_top [expr {$die_height - $margin}]
if {$::env(SCHEDULER_FENCE)} {
  set region [odb::dbRegion_create $block scheduler]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $side] [dbu $strip_bottom] [dbu [expr {$die_width - $side}]] [dbu $strip_top]
  foreach inst $scheduler_insts {
    $region addInst $inst
  }
}
puts [format "Scheduler strip %.3f um deep from y %.3f, %.0f%% filled by its ports" [expr {$strip_top - $strip_bottom}] \
  $strip_bottom [expr {100.0 * $scheduler_area / ($strip_top - $strip_bottom) / ($die_width - 2 * $side)}]]

# Chip fabric: block one third of the M7 tracks in evenly spaced vertical stripes
set m7 [[$db getTech] findLayer M7]
set stripes 0
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $::env(FABRIC_PERIOD)}]} {
  set right [expr {min($x + $::env(FABRIC_WIDTH), $die_width)}]
  odb::dbObstruction_create $block $m7 [dbu $x] 0 [dbu $right] [dbu $die_height]
  incr stripes
}
puts "Blocked $stripes M7 stripes for the chip fabric"

# PHY and reset pins straight below the partition pins that they feed
proc partition_pin_x {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getInst] getName] ne "" } {
      set box [$iterm getBBox]
      if {[$box yMin] < [dbu [expr {$::south + 1.0}]]} {
        return [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return ""
}
set below 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_rx_data|phy_tx_data|rx_clk_|tx_clk_|rx_rst_n_|tx_rst_n_)} $name]} continue
  set x [partition_pin_x $bterm]
  if {$x eq ""} {
    error "$name reaches no partition pin on a south edge"
  }
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x 0.12] -pin_size {0.024 0.24} \
    -force_to_die_boundary
  incr below
}
puts "Placed $below PHY pins under their partition pins"

# Scheduler pins above their column, the rest by interface
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
for {set channel 0} {$channel < 8} {incr channel} {
  set pins [concat sched_tx_valid\[$channel\] sched_tx_ready\[$channel\] sched_rx_valid\[$channel\] \
    sched_rx_ready\[$channel\] sched_tag_free_valid\[$channel\] sched_link_up\[$channel\] \
    [bus_bits sched_tx_data [expr {128 * $channel}] [expr {128 * $channel + 127}]] \
    [bus_bits sched_rx_data [expr {128 * $channel}] [expr {128 * $channel + 127}]] \
    [bus_bits sched_tag_free_tag [expr {5 * $channel}] [expr {5 * $channel + 4}]]]
  set_io_pin_constraint -pin_names $pins \
    -region [format "top:%.3f-%.3f" $partition_left($channel) [expr {$partition_left($channel) + $partition_width}]]
}
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region [format "top:%.3f-%.3f" [expr {$die_width / 2 - $gap}] [expr {$die_width / 2 + $gap}]]
set_io_pin_constraint -pin_names [concat ring_clk ring_rst_n [bus_bits ring_in_data 0 7] ring_in_valid \
  scan_clk scan_mode scan_en [bus_bits scan_in 0 17] [bus_bits scan_out 0 17]] -region left:*
set_io_pin_constraint -pin_names [concat [bus_bits ring_out_data 0 7] ring_out_valid] -region right:*
# Pins stand PIN_SPACING_TRACKS tracks apart, which spreads each column's 267 scheduler pins over 51 of
# its 59 um. Packed one track apart, the placer put them into about 25 um, and two columns' clusters met
# at the middle of the north edge, where global routing needed 29 extra passes to clear its overflow and
# took 35 minutes (run T13).
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance $side -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] pins not placed: [lrange $unplaced 0 9]"
}

# Taps and scan flops
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
source $flow_dir/scan_swap.tcl

save_stage $::env(BUILD_DIR)/2_floorplan.odb
