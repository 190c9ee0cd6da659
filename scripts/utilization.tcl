# Partition utilization and channels between partitions

source [file dirname [info script]]/../flow/setup.tcl

set target 58.0
set tolerance 1.5
set max_channel 12.0
set failures 0

proc open_database {path} {
  if {![file readable $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

proc area_in {box core} {
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Measure the starting utilization, standard cells over the core less macros and placement blockages
set floorplan_odb $::env(FLOORPLAN_ODB)
puts "Reading $floorplan_odb"
set block [open_database $floorplan_odb]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_in [$inst getBBox] $core]}]
    continue
  }
  set physical 0
  foreach pattern $physical_only_cells {
    if {[string match $pattern [$master getName]]} {
      set physical 1
    }
  }
  if {$physical} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set blocked_area [expr {$blocked_area + [area_in [$blockage getBBox] $core]}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area - $blocked_area}]
if {$cell_area <= 0.0 || $free_area <= 0.0} {
  error "no cells or no free core area in $floorplan_odb"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set to_um2 [expr {1.0 / pow([$block getDbUnitsPerMicron], 2)}]
set ok [expr {abs($utilization - $target) <= $tolerance}]
if {!$ok} {
  incr failures
}
puts [format "%s starting utilization %.2f%%: %.1f um2 of cells in %.1f um2 (core %.1f, macros %.1f, blockages %.1f), target %.0f%% within %.1f" \
  [expr {$ok ? "pass" : "FAIL"}] $utilization [expr {$cell_area * $to_um2}] [expr {$free_area * $to_um2}] \
  [expr {double([$core dx]) * [$core dy] * $to_um2}] [expr {$macro_area * $to_um2}] [expr {$blocked_area * $to_um2}] \
  $target $tolerance]

# Measure the channels between neighbouring partitions in the top's row
set top_odb $::env(TOP_ODB)
puts "Reading $top_odb"
set block [open_database $top_odb]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $partitions] != 8} {
  error "found [llength $partitions] partitions instead of 8"
}
set partitions [lsort -integer -index 0 $partitions]
set widest 0.0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set channel [expr {([lindex $right 0] - [lindex $left 2]) * $to_um}]
  set widest [expr {max($widest, $channel)}]
  set ok [expr {$channel <= $max_channel && $channel >= 0.0 && [lindex $left 1] == [lindex $right 1]}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s channel %s to %s %.3f um, bottoms at %.3f and %.3f um" [expr {$ok ? "pass" : "FAIL"}] \
    [lindex $left 4] [lindex $right 4] $channel [expr {[lindex $left 1] * $to_um}] [expr {[lindex $right 1] * $to_um}]]
}

if {$failures} {
  puts [format "FAIL check-utilization %d faults, utilization %.2f%%, widest channel %.3f um" $failures $utilization $widest]
  exit 1
}
puts [format "pass check-utilization utilization %.2f%%, widest channel %.3f um (limit %.0f um)" $utilization $widest $max_channel]
