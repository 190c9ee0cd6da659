# Design checks on a stage database

source [file dirname [info script]]/openroad.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
open_stage $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]
set report [open $::env(BUILD_DIR)/reports/check_design.$mode.txt w]
set failures 0
proc result {name count {detail ""}} {
  global report failures
  set verdict [expr {$count ? "FAIL" : "pass"}]
  set line [format "%-4s %-28s %6d %s" $verdict $name $count $detail]
  puts $report $line
  puts $line
  if {$count} {
    incr failures
  }
}
puts $report "Design checks of $::env(DESIGN) at $stage, mode $mode"

# Constraints: read_constraints stops on any warning, such as a name that matches nothing
# scan_en is held in the functional mode, as sign-off holds it. In shift it stays free, since OpenSTA passes
# no clock edge through a clock gate whose SE is held at 1.
if {[catch {read_constraints $mode [expr {$mode eq "shift"}]} message]} {
  result constraints 1 $message
} else {
  result constraints 0
}

# Unconstrained endpoints
# check_setup also lists endpoints reached only through a set_max_delay from an unclocked port, such as a
# reset into a synchronizer, so an endpoint counts as unconstrained only when no timed path reaches it.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set log [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $log "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pins]} {
    set pins [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set timed [expr {[llength $pins] ? [llength [find_timing_paths -to $pins -path_delay max]] : 0}]
  if {!$timed} {
    lappend unconstrained $name
  }
}
result unconstrained_endpoints [llength $unconstrained] [join [lrange $unconstrained 0 4] " "]

# Macros and partitions: fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend bad "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result macro_placement [llength $bad] [join [lrange $bad 0 4] "; "]

# Supply pins on their nets, and each supply net in one piece
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [llength $open] [join [lrange $open 0 4] " "]
# Before legalization the cells are off their rows, so only the grid itself is checked then.
set grid_args [expr {[string match *place_detail* $stage] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net {*}$grid_args} message]
  result grid_$net $failed [expr {$failed ? $message : ""}]
}

close $report
if {$failures} {
  error "$failures design checks failed, see [file tail $::env(BUILD_DIR)]/reports/check_design.$mode.txt"
}
