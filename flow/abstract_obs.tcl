# The abstract's obstruction on each layer becomes the whole outline.
#
# write_abstract_lef -bloat_occupied_layers blocks only the box of each
# layer's shapes in the database. That box stops short of the outline where
# the database has nothing near the edge, and the GDS's fill, which the
# database does not hold, lies in that band: the partition's abstract left a
# band 2.795 um wide along its channel edge and 0.8 um along its die edge open
# on every layer, where the top may route, and R61's top broke the metal fill
# spacing rules (MnFil.c) in that band, at the partition's fill. With the whole
# outline blocked, a block is joined only at its pins, which all lie on its
# outline inside the old box.
proc block_whole_outline {lef} {
  set input [open $lef]
  set text [read $input]
  close $input
  if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "$lef has no SIZE"
  }
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
    error "$lef has no OBS section"
  }
  set layers [regexp -all -inline {LAYER\s+(\S+)\s*;} [string range $text {*}$body]]
  if {[llength $layers] == 0} {
    error "$lef has an OBS section without layers"
  }
  set section "\n  OBS\n"
  foreach {- layer} $layers {
    append section "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
  }
  append section "  END\n"
  set text [string replace $text {*}$whole $section]
  set output [open $lef w]
  puts -nonewline $output $text
  close $output
  puts "abstract $lef: [expr {[llength $layers] / 2}] layers blocked over the whole $width x $height um outline"
}
