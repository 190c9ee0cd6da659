# Copy of a SPEF without the net that reaches one pin

lassign $argv source target pin
set input [open $source]
set output [open $target w]
set dropped 0
set section {}
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    set section [list $line]
    continue
  }
  if {[llength $section]} {
    lappend section $line
    if {$line ne "*END"} continue
    # Drop the section that connects the pin, keep every other one
    set text [join $section "\n"]
    if {[string first "*I $pin I" $text] >= 0} {
      incr dropped
    } else {
      puts $output $text
    }
    set section {}
    continue
  }
  puts $output $line
}
close $input
close $output
puts "Dropped $dropped net sections reaching $pin from $source into $target"
if {$dropped != 1} {
  exit 1
}
