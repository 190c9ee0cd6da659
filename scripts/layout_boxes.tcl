# Instance boxes of a block for its layout picture
#
# Usage: ODB=build/BLOCK/STAGE.odb BOXES=OUT.tsv openroad -exit -no_init scripts/layout_boxes.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(BOXES) w]

# Write the die, then each instance but fill and taps with its master's kind
set die [$block getDieArea]
puts $stream "die\tdie\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]] ||
      [string match {TAPCELL*} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $stream "$kind\t[$inst getName]\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $stream
puts "layout_boxes: [llength [$block getInsts]] instances written to $::env(BOXES)"
