# Timing ECO on the routed database

source [file dirname [info script]]/openroad.tcl
foreach name {ECO_ROUTE_ITERATIONS ECO_CORNERS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

open_stage $::env(BUILD_DIR)/8_route_detail.odb $::env(ECO_CORNERS)
set ::clock_tree_built 1
read_constraints func
source $rc_script
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
allow_hold_cells
set report_dir $::env(BUILD_DIR)/reports

# Time the routed wires, extracted in a session of their own
read_parasitics $::env(BUILD_DIR)/8_route_detail.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, on the extracted parasitics
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
# Setup repair keeps every buffer, hold buffers of the shift mode among them (see the global route stage)
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
if {$::env(REPAIR_HOLD)} {
  repair_hold_rounds
}
join_regions $before

# Find the new and resized cells
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "The repair added or resized $changed cells"

# Take the wires off nets, so that the router routes them again from their guides
proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Legalize only those, so that no routed cell moves, then route the changed nets and fill again
# A cell resized within its footprint, such as a Vt swap, is held too, since it needs no other place.
if {$changed} {
  remove_fillers
  set held {}
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    set old_width [[[ord::get_db] findMaster [dict get $before $name]] getWidth]
    if {$old_width == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Legalize the free cells outside the fences and in each fence apart, as the earlier stages do
  # With the fences' groups in place, the legalizer stopped on a held lane register (DPL-0017 at
  # g_lane[4].u_lane/g_slot[14].stored_word[4], run P10).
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
  set free [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  set outside [lmap inst $free {expr {[$inst getRegion] eq "NULL" ? $inst : [continue]}}]
  if {[llength $outside]} {
    legalize_part $outside [lmap fence $fences {lrange $fence 1 end}]
  }
  foreach fence $fences {
    set region [lindex $fence 0]
    set members [lmap inst $free {expr {[$inst getRegion] eq $region ? $inst : [continue]}}]
    if {![llength $members]} continue
    legalize_part $members [uncovered [$core xMin] [$core yMin] [$core xMax] [$core yMax] [list [lrange $fence 1 end]]]
  }
  foreach entry $groups {
    lassign $entry region name insts
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set wrong [keep_fences $fences 0]
  if {[llength $wrong]} {
    error "the ECO left [llength $wrong] cells on the wrong side of a fence: [lrange $wrong 0 5]"
  }
  global_connect

  # Clear every net of a new, resized or moved cell where ECO_CLEAR_CHANGED is set
  # Kept, their old wires end beside pins that are no longer there.
  if {[info exists ::env(ECO_CLEAR_CHANGED)] && $::env(ECO_CLEAR_CHANGED)} {
    set stale {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
          [dict get $places $name] eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set stale [$net getName] $net
        }
      }
    }
    puts "Cleared the wires of [clear_wires [dict values $stale]] nets of new, resized or moved cells"
  }
  global_route -end_incremental

  # Route, and route again without the wires of every net whose pin the router found no access to
  # The router stops with DRT-1231 on nets that the ECO did not touch (run P9: the D input of
  # g_lane[2].u_lane/g_slot[0].stored_word[11]); their old wires block the pin.
  set rerouted 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      set iterations [expr {$rerouted ? $::env(ROUTE_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
      detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
    puts "ECO route attempt $attempt, violations by iteration: [join $counts {, }]"
    if {!$failed} {
      if {![llength $counts]} {
        error "the ECO route reported no count of violations"
      }
      if {[lindex $counts end] == 0} break
      # An ECO route that leaves violations after ECO_ROUTE_ITERATIONS is done again from the global route's
      # guides with every signal wire taken away (run P7's ECO route went from 4,125 violations to 572 in
      # ten iterations of about four minutes, and was stopped there).
      if {!$rerouted} {
        puts "The ECO route left [lindex $counts end] violations; routing every signal net again from its guides"
        set nets {}
        foreach net [[ord::get_db_block] getNets] {
          if {![$net isSpecial]} { lappend nets $net }
        }
        clear_wires $nets
        set rerouted 1
        continue
      }
      # Keep the routed database as it was when the second route leaves violations too
      puts "The ECO route left [lindex $counts end] violations, so the routed database is kept without the ECO"
      # The copy keeps its source's time, which would leave the stage older than its inputs for make
      file copy -force $::env(BUILD_DIR)/8_route_detail.odb $::env(BUILD_DIR)/9_route_eco.odb
      file mtime $::env(BUILD_DIR)/9_route_eco.odb [clock seconds]
      exit
    }
    set nets {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      set iterm [[ord::get_db_block] findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin_name, which is on no net: $message"
      }
      puts "No access point at $pin_name, on [[$iterm getNet] getName]"
      lappend nets [$iterm getNet]
    }
    if {$attempt >= 5 || ![llength $nets]} {
      error $message
    }
    puts "Cleared the wires of [clear_wires [lsort -unique $nets]] nets that DRT-1231 named; routing again"
  }
  set fill {}
  foreach tag $vt_tags {
    lappend fill {*}[string map [list _R _$tag] $filler_cells]
  }
  filler_placement $fill
  global_connect
} else {
  global_route -end_incremental
}
check_placement -verbose

save_stage $::env(BUILD_DIR)/9_route_eco.odb
