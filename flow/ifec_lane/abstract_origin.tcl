# The abstract writer gives the die's upper corner as the size and no origin, which suits a die
# that starts at 0, 0 only. The strip revision's die starts 5.67 um up in the base's frame, so the
# origin is written and the size becomes the die's own: geometry keeps the base's coordinates and
# the top keeps the partitions' north edges. A die at 0, 0 is left as written.
proc abstract_origin {block lef} {
  set die [$block getDieArea]
  if {[$die xMin] == 0 && [$die yMin] == 0} {
    return "origin 0 0"
  }
  set origin [format "ORIGIN %s %s ;" [expr {0.0 - [ord::dbu_to_microns [$die xMin]]}] [expr {0.0 - [ord::dbu_to_microns [$die yMin]]}]]
  set size [format "SIZE %s BY %s ;" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set count [regsub -line {^(\s*)SIZE [0-9.]+ BY [0-9.]+ ;$} $text "\\1$origin\n\\1$size" text]
  if {$count != 1} {
    error "abstract: $count SIZE lines in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  return "$origin $size"
}
