# Jet enable ECO, finish

source flow/settings.tcl
set stage_dir $build_dir/eco1/finish
file mkdir $stage_dir

# Read the spliced layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/eco1/splice/$top.def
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

# Check the wires and antennas
drt::check_drc -output_file $stage_dir/finish_drc.rpt
set source [open $stage_dir/finish_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source
puts "eco1: $violations router DRC violations in the finished layout"
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

# Write the final design
set fill_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAPx|FILLER)} $master]} {
    lappend fill_cells $master
  }
}
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [lsort -unique $fill_cells] $stage_dir/$top.v

# Make a run-time copy of the layout technology
# KLayout reads LEF paths in the technology file relative to the DEF, so the copy names them in full.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $text $lef_entries text
regsub {<base-path>.*</base-path>} $text "<base-path>[file normalize $platform_dir/KLayout]</base-path>" text
set technology [open $stage_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

# Merge the cell layouts into the routed DEF
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $stage_dir/$top.def] \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $stage_dir/$top.gds] -rd tech_file=[file normalize $stage_dir/klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "eco1: wrote $stage_dir/$top.gds"
