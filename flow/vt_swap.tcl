# Threshold-voltage ECO on the routed database
#
# After the ECO's route, the last setup and slew misses are mended by swapping cells to a faster flavour of
# the same cell (RVT to LVT or SLVT). The flavours of one cell share their outline and pins, so no cell moves
# and no wire changes: the extraction of the routed database stays valid, and the stage needs no route.
# Release run R2's top missed setup by 38.4 ps behind a 76-load enable whose AO21x1 loads took 151.8 ps, and
# slew on 13 pins up to 373.4 ps, all after the ECO's route, which its repair on the wires before that route
# could not see.
#
# VT_SWAP_MODE=func: swap on the functional mode's setup paths and slew pins, keeping every swapped cell's
#   hold slack at the fast and slow corners above VT_SWAP_HOLD_GUARD_PS, and write the swapped cells.
# VT_SWAP_MODE=shift: time the shift mode through the partitions' shift views and put back every swapped
#   cell whose hold slack there is within the guard.

source [file dirname [info script]]/openroad.tcl
foreach name {VT_SWAP_MODE VT_SWAP_SETUP_MARGIN_PS VT_SWAP_SLEW_PS VT_SWAP_HOLD_GUARD_PS VT_SWAP_HOLD_BUFFERS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(VT_SWAP_MODE)
set guard $::env(VT_SWAP_HOLD_GUARD_PS)
set block_dir $::env(BUILD_DIR)
set report_dir $block_dir/reports
set swap_list $block_dir/9_4_vt_swap.cells
if {$mode eq "shift"} {
  set ::view_mode shift
  set source $block_dir/9_4_vt_swap_func.odb
  set output $block_dir/9_vt_swap.odb
} else {
  set source $block_dir/9_route_fix.odb
  set output $block_dir/9_4_vt_swap_func.odb
}

open_stage $source {SS FF}
set ::clock_tree_built 1
# The extraction comes first, as in the ECO, so that the port budgets count from sign-off's register.
read_parasitics $block_dir/9_route_fix.spef
read_constraints $mode
# The resizer wants the layers' resistance even where every wire is extracted
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use

# The flavours of a cell: the same name with the suffix _R, _L or _SL
proc flavour {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# Instances go by their database names, whose brackets are escaped, so that get_cells finds them as they
# are; the timer's full names are not escaped, and the database finds no instance by them.
proc db_name {sta_cell} {
  return [[sta::sta_to_db_inst $sta_cell] getName]
}

# Smallest hold slack at any pin of an instance, over the corners loaded
proc hold_slack {inst_name} {
  set worst 1e30
  set pins [get_pins -quiet -of_objects [get_cells $inst_name]]
  if {![llength $pins]} {
    error "no pins found for $inst_name"
  }
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_to {inst_name vt} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [flavour [[$inst getMaster] getName]] stem
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */${stem}$vt] 0]
  $inst setDoNotTouch $kept
}

# Cells that the swaps may take
# The shift mode's hold buffers are kept from the repairs, which would remove them. Where
# VT_SWAP_HOLD_BUFFERS is set they may change flavour, since they stay in place and the shift session
# checks their hold.
proc swappable {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  if {![$inst isDoNotTouch]} {
    return 1
  }
  return [expr {$::env(VT_SWAP_HOLD_BUFFERS) && [string match HB* [[$inst getMaster] getName]]}]
}

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc report_state {label} {
  puts "$label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
    setup TNS [format %.1f [total_negative_slack -max]] ps"
}

if {$mode eq "func"} {
  report_state "Before the swaps"
  set before [masters]

  # Slew: the driver of each pin over VT_SWAP_SLEW_PS goes to SLVT, where its hold allows
  # The kit's limit is 320 ps; the stage works to a lower one, since sign-off's extraction differs a little.
  set_max_transition $::env(VT_SWAP_SLEW_PS) [current_design]
  set slew_report $report_dir/vt_swap_slew.txt
  report_check_types -max_slew -violators -digits 1 -no_line_splits > $slew_report
  set stream [open $slew_report]
  set report [read $stream]
  close $stream
  set drivers {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      error "$slew_report: unparsed line: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      # A port has no pin; its driver is outside the block.
      if {[llength [get_ports -quiet $pin_name]]} continue
      error "$slew_report: no pin $pin_name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {[llength $cell]} {
        dict set drivers [db_name $cell] 1
      }
    }
  }
  set slew_swaps 0
  foreach inst_name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![swappable $inst]} continue
    set parts [flavour [[$inst getMaster] getName]]
    if {![llength $parts] || [lindex $parts 1] eq "SL"} continue
    if {[hold_slack $inst_name] <= $guard} continue
    swap_to $inst_name SL
    incr slew_swaps
  }
  puts "Swapped $slew_swaps of [dict size $drivers] drivers of pins over $::env(VT_SWAP_SLEW_PS) ps to SLVT"

  # Setup: each cell on a path within the margin goes one flavour faster a round, where its hold allows
  # The resizer's own flavour swap (repair_timing -sequence vt_swap) crashed in the global router's
  # callback on a routed database, so the swaps are made here with replace_cell.
  set faster {R L L SL}
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max $::env(VT_SWAP_SETUP_MARGIN_PS) \
        -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        set inst_name [db_name $cell]
        set inst [[ord::get_db_block] findInst $inst_name]
        if {![swappable $inst]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set parts [flavour [$master getName]]
        if {![llength $parts] || [lindex $parts 1] eq "SL"} continue
        dict set candidates $inst_name [dict get $faster [lindex $parts 1]]
      }
    }
    set swaps 0
    dict for {inst_name vt} $candidates {
      if {[hold_slack $inst_name] <= $guard} continue
      swap_to $inst_name $vt
      incr swaps
    }
    puts "Setup round $round: swapped $swaps of [dict size $candidates] cells on paths within\
      $::env(VT_SWAP_SETUP_MARGIN_PS) ps"
    if {!$swaps} break
  }
  # Put back each swap that left a pin of its cell within the hold guard
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set was [dict get $before $name]
    if {$was eq [[$inst getMaster] getName]} continue
    if {[hold_slack $name] > $guard} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$was] 0]
    incr restored
  }
  puts "Put back $restored swaps within the hold guard of $guard ps"

  set stream [open $swap_list w]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set was [dict get $before $name]
    set now [[$inst getMaster] getName]
    if {$was ne $now} {
      puts $stream "$name $was $now"
      incr swapped
    }
  }
  close $stream
  puts "Swapped $swapped cells in all"
  report_state "After the swaps"
} else {
  # Shift mode: put back the swaps whose cells now sit within the hold guard
  set stream [open $swap_list]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  report_state "Shift mode with the swaps"
  set restored 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name was now
    if {[hold_slack $name] > $guard} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$was] 0]
    incr restored
  }
  puts "Put back $restored of [llength $lines] swaps within the shift mode's hold guard of $guard ps"
  report_state "Shift mode after"
}
save_stage $output
