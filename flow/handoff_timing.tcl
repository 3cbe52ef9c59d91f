# Hand-off timing model

source flow/settings.tcl
set handoff_dir $build_dir/handoff
set start [clock milliseconds]

# Read the corner
# The corner arrives in PNR_ARGS as SS, TT or FF. Each corner gets a session of its own, because
# with several corners loaded every model takes the slow corner's clock-to-output.
set corner_of_tag {SS slow TT typical FF fast}
set tag ""
if {[info exists ::env(PNR_ARGS)]} {
  set tag [string trim $::env(PNR_ARGS)]
}
if {![dict exists $corner_of_tag $tag]} {
  error "handoff: no corner SS, TT or FF in '$tag'"
}
set corner [dict get $corner_of_tag $tag]
puts "handoff: timing model at $tag ($corner)"

# Copy the functional constraints without input drivers
# A driving cell on the clock ports would be counted into every arc of the model, so the model is
# timed from ideal input edges and the chip adds its own drivers.
set source [open constraints/func.sdc]
set constraint_lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $constraint_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string match {*\\} $line]} {
      error "handoff: a set_driving_cell line of constraints/func.sdc goes on to the next line"
    }
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "handoff: constraints/func.sdc has no set_driving_cell line to leave out"
}
file mkdir $handoff_dir/model_$tag
set model_constraints $handoff_dir/model_$tag/func.sdc
set copy [open $model_constraints w]
puts $copy "# Copy of constraints/func.sdc without set_driving_cell, written by flow/handoff_timing.tcl"
puts -nonewline $copy [join $kept \n]
close $copy

# Load the final design at this corner
read_corner_libraries [list $corner]
read_db $build_dir/finish/$top.odb
set_layer_resistance
set ::clock_tree_built 1
read_sdc $model_constraints
read_spef $handoff_dir/$top.spef

# Report the slack that the model stands for
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Write the model
write_timing_model -library_name ${top}_$tag -cell_name $top $handoff_dir/${top}_$tag.lib
puts [format "handoff: timing model %s in %.1f s" $handoff_dir/${top}_$tag.lib [expr {([clock milliseconds] - $start) / 1000.0}]]
