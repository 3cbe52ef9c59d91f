# Jet enable ECO, routing of the changed nets

source flow/settings.tcl
set stage_dir $build_dir/eco1/route
file mkdir $stage_dir

# Read the connected layout as DEF
# This session is a scratch copy. Only the changed nets' wiring leaves it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/eco1/connect/$top.def
set block [ord::get_db_block]

# Drop the notch obstructions that reading the DEF adds
# The DEF reader turns the die's notch into an obstruction on M3 and M4, which the layout read from the
# database does not have. Left in, it makes the tower pins on the notch's edges read as shorts.
set die_box [$block getDieArea]
set inner_corner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set inner_corner [list $x $y]
  }
}
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in {M3 M4} && [$box xMin] == [$die_box xMin] && [$box yMin] == [$die_box yMin]
      && [list [$box xMax] [$box yMax]] eq $inner_corner} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
if {$dropped != 2} {
  error "eco1: $dropped notch obstructions found after reading the DEF, 2 expected"
}

set changed {}
set listing [open $build_dir/eco1/connect/changed_nets.txt]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: changed net $name is not in the layout"
  }
  lappend changed $net
}
close $listing

# Hold every other net
# An incremental route moves neighbours and clock trunks too, so each unchanged net becomes a special
# net with its shapes as special wires, which the router keeps as they are.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set origin [$shape getViaXY]
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special_wire [$shape getTechVia] [lindex $origin 0] [lindex $origin 1] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getVia] [lindex $origin 0] [lindex $origin 1] NONE
        }
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco1: $held nets held with $held_shapes shapes, [llength $changed] nets to route"

# Route the changed nets
set_thread_count 8
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Write the scratch layout
write_def $stage_dir/scratch.def
