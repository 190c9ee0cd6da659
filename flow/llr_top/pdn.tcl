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
# The partitions' bus pins leave their north edge on M4 and M5. Run T15's detailed route stopped at 654
# violations, every one at that edge and 404 of them against a supply strap: an M6 strap lay 0.09 um
# above the edge, across the die, and the core M5 straps began there. The M6 straps therefore stand
# half a pitch either side of the edge, and the partitions' grid below keeps the core straps a halo
# away from it.
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    set partition_top [expr {max($partition_top, [micron [[$inst getBBox] yMax]])}]
  }
}
if {$partition_top == 0} {
  error "no instance of $::env(PARTITION) to keep the M6 straps clear of"
}
set core_bottom [micron [[$block getCoreArea] yMin]]
set m6_width 0.288
set m6_offset [expr {fmod($partition_top - $core_bottom + $::env(M6_STRAP_PITCH) / 2.0 - $m6_width / 2.0, \
  $::env(M6_STRAP_PITCH))}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) \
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
  -halo [list 0 0 0 $::env(PARTITION_PIN_EDGE_HALO)]
add_pdn_connect -grid partitions -layers {M5 M6}

# SRAMs and register files: M5 straps over their M4 supply pins
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_M5_PITCH) -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage $::env(BUILD_DIR)/3_pdn.odb
