# OpenROAD session procedures

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(FLOW_THREADS)

# Read the physical views, then the timing views of one corner
proc read_views {{corners SS}} {
  global tech_lef cell_lefs macro_lefs cell_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lef [extra_views lef] {
    read_lef $lef
  }
  read_timing_views $corners
}

# With several corners, each gets its own Liberty, so that repair sees hold at the fast corner and setup
# at the slow one in the same pass. The macros have one view, read for every corner. A session that sets
# ::view_mode to shift reads the hardened blocks' shift views, whose only clock is scan_clk.
proc read_timing_views {corners} {
  global cell_libs macro_libs
  # The kit's Liberty has timing groups on output pins, reported once per flavour
  suppress_message STA 1212
  set ::timing_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $cell_libs($corner) $macro_libs] {
      read_liberty {*}$option $lib
    }
    set kind [expr {[info exists ::view_mode] && $::view_mode eq "shift" ? "shift_lib_$corner" : "lib_$corner"}]
    foreach lib [extra_views $kind] {
      read_liberty {*}$option $lib
    }
  }
}

# Parasitics of a routed stage for every corner that the session has
# One extraction serves every corner, since the kit gives one set of extraction rules.
proc read_parasitics {spef} {
  if {[llength $::timing_corners] > 1} {
    foreach corner $::timing_corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Views of hardened blocks, from BLOCK_VIEWS as kind=path pairs
proc extra_views {kind} {
  set found {}
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach pair $::env(BLOCK_VIEWS) {
      lassign [split $pair =] name path
      if {$name eq $kind} { lappend found $path }
    }
  }
  return $found
}

proc open_stage {odb {corners SS}} {
  read_views $corners
  read_db $odb
}

proc save_stage {odb} {
  write_db $odb
  puts "Saved [file tail $odb]"
}

# Constraints of a mode, failing on any warning such as a name that matches nothing
# By default scan_en is left free, so that repair buffers it and times both inputs of every scan flop.
# The design checks hold it as the mode has it, as sign-off does. The top's scan_mode is always left free,
# since it enables the clock gates in front of the partitions' clock pins.
proc read_constraints {mode {scan_en_free 1}} {
  set sdc $::env(SDC_DIR)/$::env(DESIGN).$mode.sdc
  set ::scan_en_free $scan_en_free
  set ::scan_mode_free 1
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Hold repair may use the kit's hold buffers named in HOLD_CELLS, which give several buffers' delay in one
# cell; the platform's dont-use list bars them. A session allows them only for its hold repair, after slew
# and setup repair: allowed from the start, repair_design took HB1xp67 as a wire repeater 61 times and setup
# repair 10 times in run T21's top, where one such repeater drove 437.0 ps of slew (wire21411) and two in a
# row cost 277 ps on the worst setup path (g_column[6].u_replay_bank, -18.2 ps at SS).
proc allow_hold_cells {} {
  foreach name $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells ${name}_ASAP7_75t_*]
  }
}

# Put a hold buffer right at each endpoint within the hold margin, at most count of them a path group,
# leaving out the endpoints whose names match a pattern in skip; returns the number put in
# A buffer at its endpoint leaves the wire before it as it was routed and adds a wire of its own of next
# to no length, so that a session that times the routed extraction sees nearly all of its effect.
proc buffer_hold_endpoints {margin prefix {skip {}} {count 50}} {
  set cell [lindex [get_lib_cells [lindex $::env(HOLD_CELLS) 0]_ASAP7_75t_R] 0]
  # Inserting a buffer retimes the design and frees the paths found, so the endpoints are read first
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count $count \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set matched 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend pins $pin
    }
  }
  set inserted 0
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    lassign [$db_pin getAvgXY] found x y
    while {[[ord::get_db_block] findInst ${prefix}_$::hold_buffers] ne "NULL"} {
      incr ::hold_buffers
    }
    insert_buffer -net [get_nets [[$db_pin getNet] getName]] -load_pins [list $pin] -buffer_cell $cell \
      -location [list [micron $x] [micron $y]] -buffer_name ${prefix}_$::hold_buffers
    incr ::hold_buffers
    incr inserted
  }
  return $inserted
}
set ::hold_buffers 0

# Run a hold repair with the kept (dont_touch) cells free, and keep them again after it
# The hold repair buffers before the loads on a failing path that it may touch, and stops with RSZ-3009
# where there are none: in the routed top's shift mode at core_rst_n, whose one load is a shift hold
# buffer kept from the tree stage, and at a register output whose path runs through another (run T22).
# The hold repair adds buffers and resizes few cells (one in run T22's shift session); setup repair,
# which resizes freely, runs with the kept cells kept.
proc repair_hold_with_kept_cells {body} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  uplevel 1 $body
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "Repaired hold with [llength $kept] kept cells free, and kept them again"
}

# Keep vias off the hardened partitions' pins from the routing layer above
# The pins are 84 nm deep, and a via from the layer above lands on such a pin with its enclosure 1 nm past
# the pin's inner edge, in the abstract's obstruction: run T21's top kept three such shorts at M5 pins on
# the partitions' north edge through every pass of its routes. Each pin gets an obstruction of its own size
# on the layer above, so that wires reach it on its own layer. Cells of other orientations than R0 are not
# handled.
proc guard_partition_pins {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set made 0
  # An earlier session's guards are in the database already
  set guarded {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set guarded [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    if {[$inst getOrient] ne "R0"} {
      error "guard_partition_pins: [$inst getName] is placed [$inst getOrient], only R0 is handled"
    }
    lassign [$inst getLocation] x0 y0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
          if {$above eq "NULL"} continue
          set rect [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
            [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
          if {[dict exists $guarded [$above getName] $rect]} continue
          odb::dbObstruction_create $block $above {*}$rect
          dict set guarded [$above getName] $rect 1
          incr made
        }
      }
    }
  }
  puts "Guarded partition pins with $made obstructions on the layers above them"
}

# Repair hold in rounds until a round inserts nothing more
# One call of the repair stops with misses left (RSZ-0064): at the top it put three HB2xp67 on each ring
# input into the first partition, which needs about 600 ps there, and stopped (run T6, after the tree).
proc repair_hold_rounds {{setup_margin 0} {hold_margin {}}} {
  if {$hold_margin eq ""} {
    set hold_margin $::env(HOLD_MARGIN_PS)
  }
  for {set round 1} {$round <= 6} {incr round} {
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
      -max_utilization $::env(MAX_UTILIZATION)
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    puts "Hold repair round $round added $added cells"
    if {$added == 0 || [sta::worst_slack_cmd min] >= 0} break
  }
}

# Instance name without the escapes that the netlist reader puts before brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db] getDbuPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db] getDbuPerMicron])}]
}

# Snap a length in microns down onto a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Put each cell made since 'known' into the fenced region that all its loads share
# Repair and placement buffers join no region, and would otherwise be legalized outside the fence they serve.
# An output's port buffer, whose only load is the port, follows its driver instead: left outside, 840
# of the 1,096 scheduler output buffers were legalized into the rows beside the scheduler strip, and global
# routing overflowed there (run T6).
# A new cell follows its loads only, never its driver: a clock tree's branch buffer that fed one lane
# region's leaves and, through a sibling, unfenced registers 50 um away was once pulled into the lane's
# fence through its driver (run P7: core_clk leaves 100 ps late at FF). New cells that feed each other,
# such as the levels of a clock tree, are decided in rounds from the leaves up, and a cell waits while
# any of its loads is undecided.
proc join_regions {known} {
  set block [ord::get_db_block]
  set joined 0
  set decided {}
  set pending {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]] && [$inst getRegion] eq "NULL"} {
      lappend pending $inst
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set waiting {}
    foreach inst $pending {
      set regions [load_regions $inst $known $decided]
      if {"?" in $regions} {
        lappend waiting $inst
        continue
      }
      set changed 1
      if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
        set region [$block findRegion [lindex $regions 0]]
        $region addInst $inst
        foreach group [$region getGroups] {
          $group addInst $inst
        }
        incr joined
      } else {
        dict set decided [$inst getName] 1
      }
    }
    set pending $waiting
  }
  puts "Moved $joined new cells into their fenced regions, [llength $pending] left undecided outside them"
}

# Regions of the loads that a cell drives: "" for a load outside every region, "?" for a new cell not yet
# decided. A cell that drives only ports, such as an output's port buffer, takes its drivers' regions.
proc load_regions {inst known decided} {
  set loads [neighbour_regions $inst $known $decided output]
  if {[llength $loads]} {
    return $loads
  }
  return [neighbour_regions $inst $known $decided input]
}

# Regions of the cells on one side of a cell, ports left out
proc neighbour_regions {inst known decided side} {
  set regions {}
  foreach iterm [$inst getITerms] {
    set output [expr {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {$output != ($side eq "output")} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set other_output [expr {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "OUTPUT"}]
      if {$neighbour eq $inst || $other_output == $output} continue
      set region [$neighbour getRegion]
      set name [$neighbour getName]
      if {$region ne "NULL"} {
        lappend regions [$region getName]
      } elseif {[dict exists $known $name] || [dict exists $decided $name]} {
        lappend regions ""
      } else {
        lappend regions "?"
      }
    }
  }
  return [lsort -unique $regions]
}

# Members of a region, found from the instances
# A region's own member list lost most of its instances once thousands were added, so it isn't used.
proc region_members {region} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] eq $region} {
      lappend members $inst
    }
  }
  return $members
}

# Legalize with the fences kept by hand
# The detailed placer scatters the members of a fence (moving them rows away and raising wire length by
# a third), so each side is legalized on its own with the groups taken away: first the other cells with
# blockages over the fences, then the members with blockages over everything else.
proc legalize {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  set groups {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
      lappend groups [list $region [$group getName] [$group getInsts]]
      odb::dbGroup_destroy $group
    }
  }
  keep_fences $fences

  # Cells outside the fences, with the members held
  set others {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getRegion] eq "NULL"} {
      lappend others $inst
    }
  }
  set fence_boxes [lmap fence $fences {lrange $fence 1 end}]
  legalize_part $others $fence_boxes

  # Each fence's members, with every other cell held
  foreach fence $fences {
    lassign $fence region left bottom right top
    set outside [uncovered [$core xMin] [$core yMin] [$core xMax] [$core yMax] [list [lrange $fence 1 end]]]
    legalize_part [region_members $region] $outside
  }

  foreach entry $groups {
    lassign $entry region name insts
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
  set wrong [keep_fences $fences 0]
  if {[llength $wrong]} {
    error "legalization left [llength $wrong] cells on the wrong side of a fence: [lrange $wrong 0 5]"
  }
}

proc legalize_part {movable boxes} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  set blockages [lmap box $boxes {odb::dbBlockage_create $block {*}$box}]
  detailed_placement -max_displacement {60 60}
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Rectangles of the core outside every box, in vertical slabs
proc uncovered {left bottom right top boxes} {
  set edges [list $left $right]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box box_left box_bottom box_right box_top
      if {$box_left <= $x0 && $box_right >= $x1} {
        lappend covered [list $box_bottom $box_top]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $x0 $y $x1 $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $x0 $y $x1 $top]
    }
  }
  return $free
}

# Clamp members into their fence and move other cells out of it, returning those that were out of place
proc keep_fences {fences {move 1}} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set own [$inst getRegion]
    foreach fence $fences {
      lassign $fence region left bottom right top
      if {$own eq $region} {
        set inside_x [expr {min(max($x, $left), $right - $width)}]
        set inside_y [expr {min(max($y, $bottom), $top - $height)}]
        if {$inside_x != $x || $inside_y != $y} {
          if {$move} { $inst setLocation $inside_x $inside_y }
          lappend moved "[plain_name $inst] outside [$region getName]"
        }
      } elseif {$x + $width > $left && $x < $right && $y + $height > $bottom && $y < $top} {
        # Leave through the nearer of the fence's lower and upper edges that stays in the core
        set core [[ord::get_db_block] getCoreArea]
        set below [expr {$bottom - $height}]
        set exit_y [expr {$below >= [$core yMin] && $y - $below < $top - $y ? $below : $top}]
        if {$move} { $inst setLocation $x $exit_y }
        lappend moved "[plain_name $inst] inside [$region getName]"
      }
    }
  }
  return $moved
}

# Take regions out of the database and put them back
# Global placement counts every fixed macro against each region's own area, so a top with macros gets a
# negative region utilization and diverges. There the regions are left out of global placement and
# enforced by the legalization that follows. A region without a group is invisible to the placers anyway.
proc stash_regions {} {
  set stash {}
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend stash [list [$region getName] [$region getRegionType] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [region_members $region] [llength [$region getGroups]]]
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  return $stash
}

proc restore_regions {stash} {
  set block [ord::get_db_block]
  foreach entry $stash {
    lassign $entry name type box insts grouped
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    foreach inst $insts {
      $region addInst $inst
    }
    if {$grouped} {
      set group [odb::dbGroup_create $region $name]
      foreach inst $insts {
        $group addInst $inst
      }
    }
  }
}

# Disconnect the clock pins of the SRAM macros, returning {iterm net} pairs
# Hardened partitions stay on the tree, since their views give the tree's insertion delay inside them.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match -nocase clk [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] macro clock pins"
  return $detached
}

# Clock each macro from a buffer of its own beside its clock pins, a sibling of the nearest leaf buffer
# of the tree that its old net fed, so that the macro sees about the registers' insertion delay.
# Hung on the nearest leaf net itself, up to five macro pins joined one leaf of 20 registers, 35 um
# from the farthest, and the top's clock pin slew reached 185.0 ps at TT on 267 pins (run T7,
# clknet_leaf_63_core_clock_regs; limit 60 ps).
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set by_inst {}
  foreach entry $detached {
    lassign $entry iterm root
    dict lappend by_inst [[$iterm getInst] getName] $entry
  }
  set added 0
  dict for {name entries} $by_inst {
    set root [lindex $entries 0 1]
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $entries]}]
    set y [expr {$sum_y / [llength $entries]}]
    set best ""
    set best_distance Inf
    foreach leaf [tree_leaf_nets $root] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      foreach entry $entries { [lindex $entry 0] connect $root }
      puts "Clocked [plain_name [$block findInst $name]] from its old net [$root getName]"
      continue
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set input [$leaf_driver findITerm A]
    if {![regexp {^BUFx} [[$leaf_driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      foreach entry $entries { [lindex $entry 0] connect $best }
      puts "Clocked [plain_name [$block findInst $name]] from [$best getName], [format %.1f [micron $best_distance]] um away"
      continue
    }
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clock_buffer_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries { [lindex $entry 0] connect $net }
    incr added
    puts "Clocked [plain_name [$block findInst $name]] from a buffer on [$parent getName], beside [$best getName] [format %.1f [micron $best_distance]] um away"
  }
}

# Nets below a clock net, through buffers and inverters, that drive sequential cells
proc tree_leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set loads_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          set loads_register 1
        } elseif {[regexp {^(BUF|INV|CKINV)x} [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$loads_register && $net ne $root} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Put a buffer at every port that switches
# buffer_ports leaves out clock inputs and inputs held by case analysis; those get one by insert_buffer,
# clock inputs a clock buffer, so that no port pin drives a long wire into the block. A port whose net has
# no other pin, or that a tie cell drives, never switches and keeps none. Ports wired straight to a
# hardened partition's pin get one too (sign-off's electrical check wants a buffer at every port): the
# top's floorplan leaves a strip of rows between the die edge and the partitions for them, since in a
# strip of about 1 um global routing overflowed (run T5).
proc buffer_every_port {data_buffer clock_buffer} {
  set block [ord::get_db_block]
  buffer_ports -inputs -outputs -buffer_cell $data_buffer

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_property $source full_name] 1
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] == 1 && [regexp {^BUFx} [lindex $masters 0]]} continue
    if {[$bterm getIoType] eq "OUTPUT" && [lsearch -regexp $masters {^TIE}] >= 0} continue
    set cell [expr {[dict exists $clock_ports [$bterm getName]] ? $clock_buffer : $data_buffer}]
    # Start inside the core, where legalization moves a cell that sits in a fence it doesn't belong to
    lassign [$bterm getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2.0])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 0.27])}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location [list [micron $x] [micron $y]] \
      -buffer_name port_buffer_$added
    incr added
  }
  puts "Inserted $added port buffers that buffer_ports left out"
  spread_port_buffers
}

# Move each port buffer halfway from its pin towards the cells on its other side
# Placed at their pins, the bus buffers filled the last rows along the partition's north edge, and global
# routing overflowed there.
proc spread_port_buffers {} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUFx} [[$buffer getMaster] getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$buffer getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net || [$other getSigType] ni {SIGNAL CLOCK}} continue
      # Pin positions, since a partition's origin lies far from its pins
      foreach neighbour [$other getITerms] {
        if {[$neighbour getInst] eq $buffer} continue
        lassign [$neighbour getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} continue
    lassign [$buffer getLocation] x y
    $buffer setLocation [expr {round(($x + $sum_x / $count) / 2)}] [expr {round(($y + $sum_y / $count) / 2)}]
    incr moved
  }
  puts "Moved $moved port buffers towards their cells"
}
