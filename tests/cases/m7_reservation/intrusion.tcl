# Top with a supply strap and a signal wire in the fabric stripes

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set unit [$block getDbUnitsPerMicron]
proc at {microns} {
  global unit
  return [expr {round($microns * $unit)}]
}

# Add an M7 strap on VDD at x 2 um, inside the first stripe
set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $swire $m7 [at 2.0] [at 10.0] [at 2.544] [at 100.0] STRIPE

# Route a new signal net on M7 at x 35 um, inside the second stripe
# A net of the design already has its wire once routed, so the case makes one of its own.
set net [odb::dbNet_create $block m7_intrusion]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [at 35.0] [at 50.0]
$encoder addPoint [at 35.0] [at 60.0]
$encoder end
write_db $::env(OUTPUT)
puts "Wrote $::env(OUTPUT) with an M7 strap and an M7 wire in the stripes"
