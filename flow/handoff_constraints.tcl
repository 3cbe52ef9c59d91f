# Hand-off constraints

source flow/settings.tcl
set handoff_dir $build_dir/handoff
set start [clock milliseconds]

# Read the corner
# Each port budget counts from the register nearest the mean clock arrival at the corner, so each
# corner's constraints are written in a session of their own.
set corner_of_tag {SS slow TT typical FF fast}
set tag ""
if {[info exists ::env(PNR_ARGS)]} {
  set tag [string trim $::env(PNR_ARGS)]
}
if {![dict exists $corner_of_tag $tag]} {
  error "handoff: no corner SS, TT or FF in '$tag'"
}
puts "handoff: constraints at $tag ([dict get $corner_of_tag $tag])"

# Load the final design with its wires
read_corner_libraries [list [dict get $corner_of_tag $tag]]
read_db $build_dir/finish/$top.odb
set_layer_resistance
read_spef $handoff_dir/$top.spef

# Write the constraints of each mode
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func shift} {
  set_mode $mode
  write_sdc $handoff_dir/${top}_${mode}_$tag.sdc
}
puts [format "handoff: constraints %s and %s in %.1f s" $handoff_dir/${top}_func_$tag.sdc \
  $handoff_dir/${top}_shift_$tag.sdc [expr {([clock milliseconds] - $start) / 1000.0}]]
