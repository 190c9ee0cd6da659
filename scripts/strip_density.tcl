# Local fill of a fenced region, in bins, and the cells in one box
# Usage: ODB=build/llr_top/7_route_global.odb [REGION=scheduler | ROWS="y0 y1"] [BIN="4.0 2.16"] [BOX="x0 y0 x1 y1"]
#        openroad -exit -no_init -threads 1 scripts/strip_density.tcl
# Each placed cell other than a filler or decap counts whole in the bin of its centre, so a full bin can
# read a little over 100%. Prints the fullest bin of each column's cells, the count of bins 90% full or
# more, and with BOX the number of such cells that touch the box (um). ROWS takes the rows from y0 to y1
# (um) in place of a region, for a floorplan without the strip's fence.

foreach name {ODB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set region_name [expr {[info exists ::env(REGION)] ? $::env(REGION) : "scheduler"}]
lassign [expr {[info exists ::env(BIN)] ? $::env(BIN) : "4.0 2.16"}] bin_width bin_height

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $::env(ODB)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(ROWS)]} {
  set region_name "rows $::env(ROWS)"
  lassign [lmap value $::env(ROWS) {expr {round($value * $dbu)}}] y_low y_high
} else {
  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "no region $region_name in $::env(ODB)"
  }
  set box [lindex [$region getBoundaries] 0]
  set y_low [$box yMin]
  set y_high [$box yMax]
}
set width [expr {round($bin_width * $dbu)}]
set height [expr {round($bin_height * $dbu)}]

proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP)} [$master getName]]}]
}

array set area {}
array set column {}
set cells 0
foreach inst [$block getInsts] {
  if {![counted $inst] || [$inst getPlacementStatus] eq "NONE"} continue
  set b [$inst getBBox]
  if {[$b yMax] <= $y_low || [$b yMin] >= $y_high} continue
  set key "[expr {([$b xMin] + [$b xMax]) / 2 / $width}],[expr {(([$b yMin] + [$b yMax]) / 2 - $y_low) / $height}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + double([$b getDX]) * [$b getDY]}]
  if {[regexp {^g_column\[(\d)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    set column($key) $index
  }
  incr cells
}
if {!$cells} {
  error "no placed cells in region $region_name"
}

set full 0
array set fullest {}
foreach key [array names area] {
  set fill [expr {100.0 * $area($key) / (double($width) * $height)}]
  if {$fill >= 90.0} {
    incr full
  }
  set owner [expr {[info exists column($key)] ? $column($key) : "none"}]
  if {![info exists fullest($owner)] || $fill > [lindex $fullest($owner) 0]} {
    lassign [split $key ,] bx by
    set fullest($owner) [list $fill [expr {$bx * $bin_width}] [expr {($y_low + $by * $height) / double($dbu)}]]
  }
}
puts [format "Region %s, %d cells in %d bins of %.2f by %.2f um; %d bins 90%% full or more" \
  $region_name $cells [array size area] $bin_width $bin_height $full]
foreach owner [lsort [array names fullest]] {
  lassign $fullest($owner) fill x y
  puts [format "column %s: fullest bin %.0f%% at x %.1f um, y %.2f um" $owner $fill $x $y]
}

if {[info exists ::env(BOX)]} {
  lassign $::env(BOX) x0 y0 x1 y1
  set count 0
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set b [$inst getBBox]
    if {[$b xMax] < $x0 * $dbu || [$b xMin] > $x1 * $dbu || [$b yMax] < $y0 * $dbu || [$b yMin] > $y1 * $dbu} continue
    incr count
  }
  puts "Cells touching the box $::env(BOX): $count"
}
