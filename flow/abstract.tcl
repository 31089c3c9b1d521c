# LEF abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Write the abstract
# write_abstract_lef gives the die's bounding box as SIZE and blocks each used layer over all of it,
# the notch too. The blockages are written again below as the rectangles of the L.
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.full

# Cut the outline into rectangles, one horizontal slab at a time
set block [ord::get_db_block]
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points [list [$point getX] [$point getY]]
}
set count [llength $points]
set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set rectangles {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set middle [expr {($bottom + $top) / 2.0}]
  set crossings {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend rectangles [lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]
  }
}
puts "bru: outline as [llength $rectangles] rectangles: $rectangles"

# Replace each whole-box blockage by the rectangles
lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {ord::dbu_to_microns $value}] width height
set input [open $lef.full r]
set output [open $lef w]
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;} $line -> indent x y] && $x == $width && $y == $height} {
    foreach rectangle $rectangles {
      puts $output "${indent}RECT [join $rectangle { }] ;"
    }
    incr replaced
  } else {
    puts $output $line
  }
}
close $input
close $output
file delete $lef.full
puts "bru: $replaced blockages cut to the outline in $lef"
if {$replaced == 0} {
  error "no whole-box blockage found in the abstract"
}
