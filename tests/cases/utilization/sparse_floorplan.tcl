# Partition floorplan with a fifth of its cells taken out

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# Remove every fifth standard cell, which leaves the starting utilization near 46%
set count 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_db $::env(OUTPUT)
puts "Removed $removed of $count cells into $::env(OUTPUT)"
