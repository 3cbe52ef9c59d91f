# Hand-off views

source flow/settings.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Report how long a view took
proc report_time {view start} {
  puts [format "handoff: %s in %.1f s" $view [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Load the final design
set start [clock milliseconds]
read_corner_libraries {slow}
read_db $build_dir/finish/$top.odb
set_layer_resistance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_time "design loaded" $start

# Find the notch
# The notch spans from the die's missing corner to the one vertex inside the die's box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner $point
  }
}
set missing {}
foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                     [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]] {
  if {$corner ni $points} {
    lappend missing $corner
  }
}
if {[llength $points] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
  error "handoff: the die is not an L: $points"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch_x0 [expr {min($inner_x, $corner_x)}]
set notch_x1 [expr {max($inner_x, $corner_x)}]
set notch_y0 [expr {min($inner_y, $corner_y)}]
set notch_y1 [expr {max($inner_y, $corner_y)}]

# Cover the L with two boxes
# One spans the full width beside the notch, the other the rest of the notch's height.
if {$notch_y0 == [$die yMin]} {
  set band [list [$die xMin] $notch_y1 [$die xMax] [$die yMax]]
} else {
  set band [list [$die xMin] [$die yMin] [$die xMax] $notch_y0]
}
if {$notch_x0 == [$die xMin]} {
  set side [list $notch_x1 $notch_y0 [$die xMax] $notch_y1]
} else {
  set side [list [$die xMin] $notch_y0 $notch_x0 $notch_y1]
}
set l_boxes {}
foreach box [list $band $side] {
  lassign $box x0 y0 x1 y1
  lappend l_boxes [list [expr {($x0 - [$die xMin]) / double($dbu)}] [expr {($y0 - [$die yMin]) / double($dbu)}] \
                        [expr {($x1 - [$die xMin]) / double($dbu)}] [expr {($y1 - [$die yMin]) / double($dbu)}]]
}

# Write the abstract
# The abstract blocks every layer in use over the whole bounding box, the notch included, so each
# such box is replaced by the two boxes of the L. The notch then stays free for the chip's own cells and wires.
set start [clock milliseconds]
set lef_file $handoff_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set lef [open $lef_file]
set lef_lines [split [read $lef] \n]
close $lef
set size_line [lsearch -inline -regexp $lef_lines {^\s*SIZE\s}]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $size_line -> width height]} {
  error "handoff: no SIZE in $lef_file"
}
set in_obstruction 0
set replaced 0
set reshaped {}
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*)RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> indent x1 y1]
      && $x1 == $width && $y1 == $height} {
    foreach box $l_boxes {
      lappend reshaped "${indent}RECT  [join $box " "] ;"
    }
    incr replaced
  } else {
    lappend reshaped $line
  }
}
if {$replaced == 0} {
  error "handoff: no obstruction over the whole box in $lef_file, so the notch was left as written"
}
set lef [open $lef_file w]
puts -nonewline $lef [join $reshaped \n]
close $lef
puts "handoff: $replaced obstruction layers cut to the L, notch [format %.3f [expr {($notch_x1 - $notch_x0) / double($dbu)}]] x [format %.3f [expr {($notch_y1 - $notch_y0) / double($dbu)}]] um"
report_time "abstract $lef_file" $start

# Write the netlists
# The logic netlist leaves out fillers and taps, which have no timing view. The netlist with supplies keeps every instance.
set start [clock milliseconds]
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_power.v
report_time "netlists $handoff_dir/$top.v and $handoff_dir/${top}_power.v" $start

# Read the parasitics
# Each port budget counts from the register nearest the mean clock arrival, and the nearest one is
# only found with the wires loaded.
set start [clock milliseconds]
read_spef $handoff_dir/$top.spef
report_time "parasitics $handoff_dir/$top.spef read" $start

# Write the constraints of each mode
set start [clock milliseconds]
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func shift} {
  set_mode $mode
  write_sdc $handoff_dir/${top}_$mode.sdc
}
report_time "constraints $handoff_dir/${top}_func.sdc and $handoff_dir/${top}_shift.sdc" $start

# Copy the layout
# The copy keeps the original's date, so it is dated anew, or make would take it for older than its inputs.
set start [clock milliseconds]
file copy -force $build_dir/finish/$top.gds $handoff_dir/$top.gds
file mtime $handoff_dir/$top.gds [clock seconds]
report_time "layout $handoff_dir/$top.gds" $start
