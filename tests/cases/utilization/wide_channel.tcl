# Top with its last partition moved east

read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Move u_channel_7 by 2.16 um, which widens the channel west of it beyond 12 um
set partition [$block findInst u_channel_7]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + $step}] $y
$partition setPlacementStatus FIRM
write_db $::env(OUTPUT)
puts "Moved u_channel_7 east by 2.16 um into $::env(OUTPUT)"
