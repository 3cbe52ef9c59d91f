# Jet enable ECO, DRC windows over the changed wires

source flow/settings.tcl
set window_file $build_dir/eco1/drc_windows.tsv

# Read the finished ECO layout
read_db $build_dir/eco1/finish/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {10 * $dbu}]

# Take every 10 um tile that a changed net's wire touches
# The tiles are those of the 21 fixed windows' grid. A tile of the top row is cut at the die's edge,
# and a tile in the notch is left out.
set listing [open $build_dir/eco1/connect/changed_nets.txt]
set names [split [string trim [read $listing]] \n]
close $listing
set tiles [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    for {set i [expr {[$shape xMin] / $pitch}]} {$i <= [$shape xMax] / $pitch} {incr i} {
      for {set j [expr {[$shape yMin] / $pitch}]} {$j <= [$shape yMax] / $pitch} {incr j} {
        dict set tiles "$i $j" 1
      }
    }
  }
}

# Cut the tiles to the die
set die [$block getDieArea]
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set output [open $window_file w]
puts $output "# written by eco/drc_windows.tcl from $build_dir/eco1/finish/$top.odb"
puts $output "left\tbottom\tright\ttop"
set count 0
foreach tile [lsort -dictionary [dict keys $tiles]] {
  lassign $tile i j
  set left [expr {$i * $pitch}]
  set bottom [expr {$j * $pitch}]
  set right [expr {min($left + $pitch, [$die xMax])}]
  set top_edge [expr {min($bottom + $pitch, [$die yMax])}]
  if {$left < $notch_x && $bottom < $notch_y} {
    continue
  }
  puts $output [format "%g\t%g\t%g\t%g" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top_edge) / $dbu}]]
  incr count
}
close $output
puts "drc_windows: $count windows of 10 um over the [llength $names] changed nets, in $window_file"
