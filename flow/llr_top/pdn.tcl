# Top level power grid

source [file dirname [info script]]/../openroad.tcl

open_stage $::env(BUILD_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and core straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 1.2
# The partitions' bus pins leave their north and south edges on M4 and M5. Run T15's detailed route
# stopped at 654 violations at the north edge, 404 of them against an M6 strap 0.09 um above it and the
# core M5 straps that began there; with that edge cleared, run T17's stopped at 360, 355 of them at the
# south edge, against the core M5 straps that ended 0.1 um below it and an M6 strap just inside it. The
# M6 pitch is therefore the nearest that fits a whole number of times into the partitions' height, with
# each pair of straps centred between the edges, and the partitions' grid below keeps the core straps a
# halo away from both edges.
set partition_top 0
set partition_bottom Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [micron [$box yMax]])}]
    set partition_bottom [expr {min($partition_bottom, [micron [$box yMin]])}]
  }
}
if {$partition_top == 0} {
  error "no instance of $::env(PARTITION) to keep the M6 straps clear of"
}
set core_bottom [micron [[$block getCoreArea] yMin]]
set m6_width 0.288
set m6_spacing 0.096
set height [expr {$partition_top - $partition_bottom}]
set m6_pitch [format %.3f [expr {$height / round($height / $::env(M6_STRAP_PITCH))}]]
# The offset places the centre of a pair's lower strap; the pair's centre falls half a pitch from the edges.
set pair_centre [expr {$partition_bottom + $m6_pitch / 2.0}]
set m6_offset [expr {fmod($pair_centre - ($m6_width + $m6_spacing) / 2.0 - $core_bottom + 100 * $m6_pitch, $m6_pitch)}]
puts [format "M6 straps: pitch %.3f um, offset %.3f um, partitions' edges at %.3f and %.3f um" $m6_pitch $m6_offset \
  $partition_bottom $partition_top]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [format %.3f $m6_offset]

# M7 pairs spread over each open span between the fabric stripes
# The chip feeds every M7 strap where its M8 straps cross it. The outer pairs stand close to the stripes,
# which shortens the M6 path to the register files that lie under a stripe.
set core_left [micron [[$block getCoreArea] xMin]]
set pair_width [expr {2 * 0.544 + 0.096}]
set span [expr {$::env(FABRIC_PERIOD) - $::env(FABRIC_WIDTH) - 2 * $::env(M7_STRIPE_MARGIN) - $pair_width}]
set pairs $::env(M7_PAIRS_PER_SPAN)
for {set index 0} {$index < $pairs} {incr index} {
  set left [expr {$::env(FABRIC_WIDTH) + $::env(M7_STRIPE_MARGIN) + $index * $span / max($pairs - 1, 1)}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $::env(FABRIC_PERIOD) \
    -offset [format %.3f [expr {$left + 0.272 - $core_left}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 straps at the kit's default pitch break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: the top's M6 straps land on their M5 supply pins
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -voltage_domains CORE \
  -halo [list 0 $::env(PARTITION_PIN_EDGE_HALO) 0 $::env(PARTITION_PIN_EDGE_HALO)]
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs and register files: M5 straps over their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_M5_PITCH) -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage $::env(BUILD_DIR)/3_pdn.odb
