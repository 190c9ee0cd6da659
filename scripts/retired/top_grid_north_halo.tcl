# Retired: the top grid's M6 cut over the partitions' north halos
#
# Not used by the build or by CI. Commit 6e3af1f ran this block in flow/llr_top/pdn.tcl after pdngen, with
# the partitions' macro grid halo at PARTITION_NORTH_PIN_EDGE_HALO = 2.0 um on their north side, in run T31:
# the core M5 straps then started 2.0 um above each partition's north edge and the M6 pair 1.0 to 1.7 um
# above it was cut over each partition's width. T31's routes kept the shorts at the partitions' north pins
# all the same, and its sign-off read a static drop of 5.2% in the rows of that band; commit e929189 took
# the grid back, and the routing fix's M6 band cleared the shorts (run T32). To run it again, source it in
# the grid stage's session after pdngen, with $block set and PARTITION and PARTITION_NORTH_PIN_EDGE_HALO in
# the environment.

# Leave the core M6 straps out over each partition's width within its north halo
# The macro grid's halo trims only the layers that the partition's abstract obstructs, so the M6 pair that
# runs 1.0 to 1.7 um above the north edge stays whole, and with it the V6 cuts to the M7 straps above it.
# The pair's pieces in the channels between the partitions stay, with their cuts.
set north_halo [dbu $::env(PARTITION_NORTH_PIN_EDGE_HALO)]
set spans {}
set north_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax] [$box yMax] [expr {[$box yMax] + $north_halo}]]
  }
}
set m6 [[ord::get_db_tech] findLayer M6]
set cut_wires 0
set cut_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set inside 0
      foreach span $spans {
        lassign $span left right bottom top
        if {[$wire yMin] >= $bottom && [$wire yMax] <= $top && [$wire xMin] < $right && [$wire xMax] > $left} {
          set inside 1
        }
      }
      if {!$inside} continue
      if {[$wire isVia]} {
        # A cut to or from M6 wholly inside a span lands on the strap that goes
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} continue
        foreach span $spans {
          lassign $span left right bottom top
          if {[$wire xMin] >= $left && [$wire xMax] <= $right && [$wire yMin] >= $bottom && [$wire yMax] <= $top} {
            odb::dbSBox_destroy $wire
            incr cut_vias
            break
          }
        }
        continue
      }
      if {[$wire getTechLayer] ne $m6} continue
      # Keep the pieces outside every span
      set pieces [list [list [$wire xMin] [$wire xMax]]]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right bottom top
        if {[$wire yMin] < $bottom || [$wire yMax] > $top} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece x0 x1
          if {$x1 <= $left || $x0 >= $right} {
            lappend kept $piece
            continue
          }
          if {$x0 < $left} { lappend kept [list $x0 $left] }
          if {$x1 > $right} { lappend kept [list $right $x1] }
        }
        set pieces $kept
      }
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      set shape [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      foreach piece $pieces {
        lassign $piece x0 x1
        odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 $shape
      }
      incr cut_wires
    }
  }
}
puts "Cut $cut_wires core M6 straps over the partitions' north halos, with $cut_vias cuts on them"
if {$cut_wires == 0} {
  error "no core M6 strap within $::env(PARTITION_NORTH_PIN_EDGE_HALO) um above a partition's north edge"
}

