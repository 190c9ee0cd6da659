# M7 reservation for the chip fabric

source [file dirname [info script]]/../flow/setup.tcl

# Read the fabric settings of the top
set settings_file $::env(SETTINGS)
if {![file readable $settings_file]} {
  error "missing settings $settings_file"
}
set stream [open $settings_file]
set text [read $stream]
close $stream
foreach name {FABRIC_PERIOD FABRIC_WIDTH} {
  if {![regexp -line "^\\s*export\\s+$name\\s*=\\s*(\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
    error "$settings_file has no number for $name"
  }
  set setting($name) $value
}

# Read the routed database
set odb_file $::env(TOP_ODB)
if {![file readable $odb_file]} {
  error "missing database $odb_file"
}
puts "Reading $odb_file"
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]
set tech [$db getTech]
set m7 [$tech findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Lay out the stripes as the floorplan blocks them, from the die's west edge at every period
set stripes {}
for {set x 0.0} {$x < [$die dx] / double($dbu)} {set x [expr {$x + $setting(FABRIC_PERIOD)}]} {
  set left [expr {[$die xMin] + round($x * $dbu)}]
  set right [expr {min($left + round($setting(FABRIC_WIDTH) * $dbu), [$die xMax])}]
  lappend stripes [list $left $right]
}
puts [format "%d fabric stripes of %.2f um every %.2f um over a die %.3f um wide" \
  [llength $stripes] $setting(FABRIC_WIDTH) $setting(FABRIC_PERIOD) [expr {[$die dx] / double($dbu)}]]

proc in_stripe {left right} {
  global stripes
  foreach stripe $stripes {
    if {$left < [lindex $stripe 1] && $right > [lindex $stripe 0]} {
      return 1
    }
  }
  return 0
}

# Count the reserved M7 tracks, those whose whole wire fits in a stripe
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  error "no M7 tracks in $odb_file"
}
set half_width [expr {[$m7 getWidth] / 2}]
set tracks 0
set reserved 0
foreach x [$grid getGridX] {
  if {$x < [$die xMin] || $x > [$die xMax]} continue
  incr tracks
  foreach stripe $stripes {
    if {$x - $half_width >= [lindex $stripe 0] && $x + $half_width <= [lindex $stripe 1]} {
      incr reserved
      break
    }
  }
}
if {!$tracks} {
  error "no M7 tracks over the die"
}
set share [expr {double($reserved) / $tracks}]
set share_ok [expr {3 * $reserved >= $tracks}]
puts [format "%s reserved share %d of %d M7 tracks, %.4f (at least 1/3)" [expr {$share_ok ? "pass" : "FAIL"}] $reserved $tracks $share]

# Look for signal wires and vias on M7 in the stripes
set intrusions {}
set m7_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$shape getTechLayer] eq $m7}]
      }
      if {!$on_m7} continue
      incr m7_shapes
      if {[in_stripe [$shape xMin] [$shape xMax]]} {
        lappend intrusions "signal [$net getName] at [format {%.3f %.3f} [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]"
      }
    }
  }
}

# Look for supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
      }
      if {!$on_m7} continue
      incr m7_shapes
      if {[in_stripe [$sbox xMin] [$sbox xMax]]} {
        lappend intrusions "supply [$net getName] at [format {%.3f %.3f} [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}]]"
      }
    }
  }
}

# Look for pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      incr m7_shapes
      if {[in_stripe [$box xMin] [$box xMax]]} {
        lappend intrusions "pin [$bterm getName]"
      }
    }
  }
}

# Look for cells and macros with M7 shapes of their own, judged by their outline
set m7_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        lappend m7_masters $master
        break
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $m7_masters} continue
  set box [$inst getBBox]
  if {[in_stripe [$box xMin] [$box xMax]]} {
    lappend intrusions "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

puts "[expr {[llength $intrusions] ? "FAIL" : "pass"}] [llength $intrusions] of $m7_shapes M7 wires, vias, pins and cells of the block in the stripes"
foreach intrusion [lrange $intrusions 0 9] {
  puts "  $intrusion"
}

if {!$share_ok || [llength $intrusions]} {
  puts [format "FAIL check-m7 reserved share %.4f, %d shapes in the stripes" $share [llength $intrusions]]
  exit 1
}
puts [format "pass check-m7 reserved share %.4f, no shape of the block in the stripes" $share]
